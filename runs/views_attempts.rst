===========================================
Liberty views: early and late timing, R2
===========================================

The Liberty views of run R2's final database were written again three ways,
each from the same 6_final.odb and the SPEF of the R2 views, with at most two
threads per session. Each set was judged by the views check at SS, TT and FF
and by the abutted pair at SS and FF. In the R2 views the early
clock-to-output was 15.9 ps (SS), 11.7 ps (TT) and 9.3 ps (FF) later than the
macro's own, and the pair read the boundary hold 31.6 ps (SS) and 19.2 ps (FF)
better with the views than flat.

1. Cause
========

write_timing_model in the installed OpenROAD (26Q2, OpenSTA 3.1) takes every
delay arc, the load table of each output and the capacitance of every port
from the late (max) analysis of its scene, and it sets the derates aside while
it characterizes. The OpenSTA source of the releases with scenes holds the
analysis at MinMax::max() in MakeTimingModel and swaps the derating factors
out of the SDC, and the command has no option for either. Only its setup and
hold arcs come from path ends, which see both analyses. A session with derates
on instances or library cells wrote a view identical to the one without.

The early analysis differs from the late one even without derates, because the
kit gives every cell input a capacitance range and the early analysis takes
its lower end. On out_guide[100] at SS, without derates, the two analyses
report::

   Path Type: min
      1.06    0.00    0.00    0.00 ^ clk (in)
             15.82    0.73  293.46 ^ u_output.out_guide[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            403.66   data arrival time
   Path Type: max
      1.35    0.00    0.00    0.00 ^ clk (in)
             17.69    0.91  304.97 ^ u_output.out_guide[100]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                            423.50   data arrival time

The single arc of the R2 view carries the late arrival, so its early figure
was 15.9 ps late. The rest of the boundary optimism came from the setup and
hold arcs. They were written without derates, and the chip's derates reach
only the delay arcs of a view, never the clock and data paths hidden behind a
check arc.

2. Attempts
===========

2.1 Early and late views
------------------------

The late view is written as before. The early view is written in a session
that reads copies of the corner's cell libraries with every rise and fall
capacitance range cut down to its minimum, so that the late analysis there
loads each net as the early analysis does. The chip reads the early view with
``read_liberty -min`` and the late one with ``-max``. OpenSTA takes the hold
arcs of a macro from the -min library, and the early session's own hold arcs
were 11.7 ps short at in_guide[123] (SS), because that session also times the
capture clock with the small capacitances. The early view therefore takes
every input pin from the late view and only its capacitance from the early
session. Judged without derates, as in R2, all four figures agreed within 2.4
ps at every corner, but the pair still read the boundary hold 16.3 ps (SS) and
10.2 ps (FF) better than flat.

2.2 Views without on-chip variation, checked under the chip's derates
---------------------------------------------------------------------

The views of attempt 1 were judged with the flow's derates on both sides, as
the chip times them. The clock-to-output arcs agreed within 2.6 ps, since a 5%
derate on the view's arc equals 5% on every stage behind it. Setup and hold
did not, by up to 27.3 ps and 24.5 ps at SS (in_valid), because the check arcs
hide the 300 ps clock tree whose variation flat timing counts. This attempt
missed.

2.3 Setup and hold arcs with the block's on-chip variation
----------------------------------------------------------

A first form put the derates into the characterization through the libraries'
operating conditions (k_process_cell_rise and _fall of 5%, 10% on the SRAM,
with an early and a late condition). The clock-to-output came within 1.8 ps of
the derated path, but the hold arc of a rising in_eor at SS fell to 172.9 ps,
against 191.6 ps without variation and 211.2 ps flat with derates. OpenSTA
times the capture clock of a hold check in the early analysis and applies the
late derate to it::

   derates      310.99 ^ u_frontend.front_eor$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   conditions   272.82 ^ u_frontend.front_eor$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

One operating condition for each analysis cannot express that, so this form
was dropped. In the form that was kept, the late session measures each setup
and hold arc again after write_timing_model, per input edge, from the slack at
the input with the flow's derates, a zero input delay against the clk pin, no
clock uncertainty and the outputs set false. The early view takes these arcs
with its input pins. The delay arcs stay without variation, so the chip's
derates act on them as before. The views check is now judged with the flow's
derates on both sides, and the abutted check also fails when the boundary
setup or hold with views is more than 10 ps from flat.

3. Results
==========

Each corner's figures are given below as the largest difference of the views
from the macro over the 148 stream ports, in ps, view less macro. A negative
setup or hold difference and a positive early clock-to-output difference are
optimistic for the chip.

.. table:: Views check, R2 final database

   ======  =======================  ============  ============  ============  ============
   Corner  Figure                   R2 views, no  R2 views,     Attempt 1,    Attempt 3,
                                    derates       derates       no derates    derates
   ======  =======================  ============  ============  ============  ============
   SS      Setup                    -0.0          -27.3         -0.0          0.0
   SS      Hold                     0.0           -24.5         0.0           0.0
   SS      Clock to output, late    -2.4          -2.6          -2.4          -2.6
   SS      Clock to output, early   15.9          15.1          -2.2          -2.1
   TT      Setup                    -0.0          -20.7         -0.0          0.0
   TT      Hold                     0.0           -18.7         0.0           0.0
   TT      Clock to output, late    -2.1          -2.2          -2.1          -2.2
   TT      Clock to output, early   11.7          11.1          -1.9          -1.9
   FF      Setup                    0.0           -16.9         0.0           0.0
   FF      Hold                     0.0           -15.4         0.0           0.0
   FF      Clock to output, late    -2.0          -2.1          -2.0          -2.1
   FF      Clock to output, early   9.3           8.8           -2.1          -2.0
   ======  =======================  ============  ============  ============  ============

Attempt 2 is the column of attempt 1's views with derates, which equals the
R2 column with derates except for the early clock-to-output (-2.1, -1.9 and
-2.0 ps). The abutted pair gave the boundary slack below, flat and with each
set of views, with the flow's derates. The views less flat is given in
parentheses, and a positive difference is optimistic.

.. table:: Boundary of two abutted instances, R2 final database

   ======  =====  ======  =================  =================  =================
   Corner  Check  Flat    R2 views           Attempt 1 views    Attempt 3 views
   ======  =====  ======  =================  =================  =================
   SS      Setup  +513.2  +545.9 (+32.7)     +545.9 (+32.7)     +518.6 (+5.4)
   SS      Hold   +140.8  +172.4 (+31.6)     +157.1 (+16.3)     +137.1 (-3.8)
   FF      Setup  +715.9  +735.2 (+19.3)     +735.2 (+19.3)     +718.3 (+2.4)
   FF      Hold   +64.6   +83.8 (+19.2)      +74.8 (+10.2)      +62.6 (-2.0)
   ======  =====  ======  =================  =================  =================

The views check of the kept form reads at SS::

   Figure                    Ports      Macro       View Difference  Port
   Setup                       148       17.4       17.4        0.0  in_guide[51]
   Hold                        148      221.2      221.2        0.0  in_eor
   Clock to output, late       148      474.4      473.1       -2.6  out_guide[116]
   Clock to output, early      148      371.5      371.0       -2.1  out_guide[116]

   views_check: ss views within 10.0 ps of the macro

The views are now kortrijk_spn_<corner>_early.lib and
kortrijk_spn_<corner>_late.lib for ss, tt and ff, written by the views rule in
six sessions (4 min 23 s at 2 threads). With the FF late view's setup raised
by 30 ps the views check failed (30.0 ps at in_depth[11]), and with the FF
early view's hold raised by 300 ps the abutted check failed (-237.4 ps at the
boundary). With the hold raised by 15 ps only, the abutted check failed on the
10 ps bar alone (-17.0 ps against flat, no negative slack).

4. What stays open
==================

- The views check now measures setup and hold the way the views were made, so
  its 0.0 ps shows that the arcs are written and read back correctly. The
  abutted pair, which times real paths through both instances flat, is the
  independent confirmation, at SS and FF only.
- The late clock-to-output of the views is up to 2.6 ps earlier than the
  macro's, which is optimistic for setup at the chip. The check arcs take an
  ideal input slew, so the pair's scan_en setup reads 52.9 ps with views
  against 33.7 ps flat at SS (76.2 ps with the R2 views).
- The check arcs hold the project's derates (5%, 10% on the SRAM). Timed
  without derates the views read up to 27.3 ps of setup and 24.5 ps of hold
  pessimistic at SS, and a chip with other derates needs views written with
  them.
- The runs were made by hand with the commands of the views rule on the R2
  database and its SPEF, without the layout step. make was not used, because
  the views rule keeps its stage record in the flow's build folder. The views
  of the placed database, the pair at TT and the whole bad-input run were not
  run.
- The integration notes, the release list, the README and the pending row of
  the views check still describe the single view per corner and the R2 miss.
