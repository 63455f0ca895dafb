===========================================
Release 1.4
===========================================

Release 1.4 is run R8. It carries spare cells, so that a logic change found
after the chip's base masks are made needs new metal and via masks only, and
it has a stage that makes such a change on the released database. The
synthesis, floorplan, pins and power grid of release 1.3 are kept unchanged by
content. The spares are placed after global placement, and the placement and
every later stage ran again. The change stage was rehearsed on the release's
database with one change, run E8, which is not released.

1. Spare cells
==============

The plan is in the specification (section 7.4). Each of 32 clusters holds 22
LVT gates of 13 kinds, two scan flip-flops with their data input tied and
three ties, 864 cells and 99.8 um2 in all, 2.2% of the standard-cell area at
placement. The kinds follow the synthesized netlist, in which inverters and
NOR2 lead (5,912 and 3,863 cells), and a cone on register states maps mostly
to NOR2 and AND2, because the scan flip-flops give only QN: the rehearsal's
first mapping took 13 NOR2 and 11 AND2 of 33 gates, so a cluster holds four
NOR2 and three AND2.

The sites come from a greedy cover of the placed logic on bins of 4 um, each
site covering the bins within 20 um, and the first site at the scan pins. The
first trial placement, without the site at the scan pins, stopped as the
placement stage must on a cell out of reach::

  Error: place.tcl, 71 load_slew1606 at (207.8, 122.0) lies 31.9 um from spare cluster 22, over 30.0 um

The slew buffer sat on the net from the last flop of a chain to the scan_out
gate at the north edge, which are placed only when the chains are stitched,
after the spares. With the site at the scan pins the reach at placement is
26.1 um, to a guidance pipeline register at (227.8, 95.7).

On the final database, scripts/spare_report.tcl takes the reach over 28,707
registers and logic cells, the clock network aside, which a metal-only change
leaves: 34.2 um, to a hold buffer of the last repair at the west edge (hold2912
at (22.3, 121.4)). The last repair put its delay cells on the stream inputs
after the spares were placed. How many other cells lie over 30 um on the final
database was not counted. At TT with the clock running, the spare flip-flops
take 0.073 mW at their clock pins, and the spares leak 0.81 uW in the gates and
0.17 uW in the flip-flops. The buffer report gives the spares their own class:
6 hold buffers sit on scan links into spare flip-flops.

2. Release build R8
===================

R8 ran in a clean clone at commit f22d467, at 8 threads, with the synthesis of
release 1.3 taken from R7's build folder, since its inputs were unchanged by
content. The floorplan, pins, power grid and scan flops ran again because the
flow settings had gained the spare plan; their own scripts were unchanged, and
their results were not compared with R7's. The placement, clock tree, routing,
ECO round, last hold repair, GDS and views all ran again. The stages took the
times below.

.. table:: Stage times of R8 (s)

   ==========  ==========  =====  ========  =======  =====  ==============  =====
   Floorplan   Placement   Tree   Routing   Extract  ECO    Last hold fix   Views
   to scan
   ==========  ==========  =====  ========  =======  =====  ==============  =====
   82          215         710    2,317     19       2,202  4,726           700
   ==========  ==========  =====  ========  =======  =====  ==============  =====

The last hold repair took two rounds: the first left one endpoint under
+10 ps (13 and 105 under 10 and 11.5 ps before it), and the second left none.
The flow's own figures at each stage are given below beside R7's, setup at SS
and hold at FF in ps.

.. table:: Flow figures of R8 against R7

   =====================  ==============  ==============
   Figure                 R7              R8
   =====================  ==============  ==============
   Placement WNS          +105.5          +57.7
   Tree stage WNS, hold   -1.7, +9.1      +23.8, +9.8
   Routed WNS, hold       +51.0, -2.2     +24.6, -13.7
   ECO round WNS, hold    +47.8, +5.1     +22.9, -0.4
   Final WNS, hold        +43.9, +10.9    +30.9, +11.0
   Insertion, skew (SS)   285.4, 66.6     301.6, 67.9
   Cells                  28,949          30,206
   Cell area              4,399.2 um2     4,546.7 um2
   Hold buffers           1,292           1,581
   Clock buffers          531             628
   SLVT share             12.3%           11.8%
   =====================  ==============  ==============

The placement and final WNS of the flow's own timing are the scan_en path to
the scan_out gates and the clock gates, which the flow's constraints time in
func at 350 ps and sign-off holds at 0 there. The registers' worst path at
placement is the same in both (+198.7 ps). The spares take 864 cells and 99.8
um2. The hold buffers rose by 289: 161 on the window's and guidance pipeline's
shift paths (903 against 742), 68 at the SRAM inputs (81 against 13), 50 on
scan links (242 against 192), 20 on the stream inputs (169 against 149), 11
shared by several classes and 6 on scan links into spare flops, while the logic
paths took 27 fewer (156 against 183). The buffer report (``make buffer-
report``) gives the classes. The spare flops add 64 sinks to the tree, whose
insertion rose by 16.2 ps to 301.6 ps, under the 320 ps of the block.

The flow's setup figures are its scan_en paths in func, which sign-off does
not time there. In sign-off the worst setup path at SS is the rst_n input,
whose 500 ps budget now passes two delay cells that the last hold repair put
in for its hold (190 ps), at +41.6 ps (R7: one cell, +134.2 ps). The worst
path between registers has +148.1 ps.

3. Rehearsal of a metal-only change, E8
=======================================

The rehearsal applies eco/rehearsal.patch to a copy of the project, written
in the specification's terms: a row ends after its 512th pixel even when
in_eor is low there, and a measured depth of 0xFFFF, the sensor's saturation
code, counts as no measurement. The first is a condition of the sequencer's
row end, the second a condition of the divider's last stage with a new
register in the guidance pipeline, which flags the code one stage ahead. The
patch adds a directed test, tests/eco/kortrijk_spn_eco_tb.sv with two cases
from the changed model, and leaves the locked testbench and cases alone, which
pass on the changed RTL. No locked case has a row without in_eor on its 512th
pixel or a measured depth of 0xFFFF.

The stage found two changed registers (u_sequencer.row_end and
u_divider.quotient_reinject, the divider's last reinject bit) and one new
register (u_guidance_delay.measured_saturated, clocked below u_gate_guide),
and mapped their cones onto 34 spare gates: 13 AND2, 12 NOR2, 5 INV, 2 AOI21,
1 NAND2 and 1 OAI21, proven equal to the changed design by SAT. The gates were
taken from ten clusters, 2 to 9 from each, at most 35.8 um from the mean place
of the registers they read and feed, and the new register from a spare flop
of the same clock gate 40.9 um away. Three gates of the old row end and
reinject logic were freed and got tied inputs. 82 nets were routed, 2,923.5 um
of wire with 3,098 vias, every other net's wiring was compared with the
released database's and found identical (30,636 nets), and the router left no
violation. The step times are in the integration notes (section 10.2). The
unit picture of the changed layout (runs/e8_units.png) draws the 38 cells of
the change, its spares and freed gates, and each changed net as lines from
its driver to its loads, over the units; runs/r8_units.png is the release's,
with the spares in their own colour, and runs/e8_change.txt holds the
stage's log excerpts.

The first routing left one short after 64 router iterations (1,577 s)::

  violation type: Short
          srcs: net:eco_n46 net:spare_23_high
          bbox = (238.8550, 73.0800) - (238.8830, 73.0980) on Layer M2

The output pin of spare_23_nor2_3 lay under the held M2 wire of its
cluster's high tie. The trial E8t on R8's routed database, before the ECO
round and the last hold repair, had routed the same spares clean, so the
tie's wire there is taken to come from the rerouting of those two stages,
which was not traced. The spare is now passed over by a file that goes with
the change (eco/rehearsal.pass_over), and the next nearest NOR2, in cluster
8, routed clean.

.. table:: Changed registers of the rehearsal, extracted, ps

   =====================================  ============  ==========
   Register                               Setup at SS   Hold at FF
   =====================================  ============  ==========
   u_sequencer.row_end                    +340.4        +75.2
   u_divider.quotient_reinject            +732.5        +34.6
   measured_saturated on spare_05_flop_0  +530.2        +128.8
   =====================================  ============  ==========

The flow's timing of the whole block moved from +30.9 to +29.0 ps of setup at
SS and stayed at +11.0 ps of hold at FF. The directed test fails on the
released RTL (2,554 of 3,072 later-row pixels and 378 of 389 saturated pixels
wrong) and passes on the changed RTL and on the netlist of the changed
layout (``make metal-eco-directed``).

4. Sign-off
===========

The views were written by ``make views`` in the R8 run and failed their
manifest on the integration SDC's insertions, as they must after a new tree:
the views give 273.4, 205.8 and 168.1 ps at SS, TT and FF against release
1.3's 257.2, 193.7 and 158.4 ps. With the SDC at the new figures (b3fa46a),
``make views-commit`` wrote the views again and the text views were committed
(c6cf7c0), so that the sign-off run judges them as rebuilt.

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at ba7a721 (R8s) gave
SIGNOFF PASS with 28 checks passed, rebuilt 7 of 7 and clocks 10 of 10, and
recorded the figures in runs/signoff.csv. The release run beside it,
``signoff run signoff/kortrijk_spn.toml --release -j 6`` at d86e2de (R8r),
gave SIGNOFF PASS with 29 checks passed, record 16 of 16. Both ran in the clean
clone, where the lock check has no lock to compare and reads not applicable;
in the working checkout it passed 3 of 3.

.. table:: Sign-off figures of R8s against R7r

   =================================  ==============  ==============
   Figure                             R7r             R8s
   =================================  ==============  ==============
   Setup at SS, func                  +134.2 ps       +41.6 ps
   Hold at FF, func and shift         +10.9 ps        +11.0 ps
   Port skew at SS                    44.9 ps         46.2 ps
   Clock pin slew at TT               52.1 ps         50.0 ps
   Total power at TT                  50.91 mW        51.51 mW
   Clock network                      4.27 mW         4.73 mW
   Registers                          11.99 mW        12.08 mW
   Logic                              6.73 mW         6.78 mW
   Leakage                            0.577 mW        0.579 mW
   IR drop, VDD and VSS               1.05%, 0.92%    1.09%, 0.96%
   Cells, cell area                   28,949, 4,399   30,206, 4,547
   =================================  ==============  ==============

The total rose by 0.60 mW (1.2%), over the 1% aimed at with the spares'
leakage aside (0.001 mW). The clock power report on the final database
(runs/r8_clock_power.txt) puts 0.45 mW of it in the clock network: the
builder's branch levels gained 34 buffers (1.48 mW against 1.23 mW), the
detours doubled to 16 (0.15 mW against 0.07 mW), and by branch the guidance
branch, which holds 26 spare flip-flops more, took 2.14 mW against 1.81 mW
and the free-running branch 0.38 mW against 0.27 mW. The registers
took 0.09 mW, 0.07 mW of it the spare flip-flops' clock pins, and the logic
0.05 mW, most of it the 289 more hold buffers.

Every own check of the make run passed but the pair check with the views
(scripts/abutted_timing.tcl): the scan_en to scan_out path of the east
instance read 10.1 ps (SS) and 10.7 ps (TT) less setup slack with the views
than flat, against the 10 ps allowed, with 8.7 ps at FF; at release 1.3 it
was within 2.6 ps. Every other class lay within 0.4 ps. The bad input of the
scan shift check could not be made in the make run, because the first flop of
chain 0 is now a spare flop whose plain name the script did not match. With
that mended (2aa273c), ``make check-bad-inputs`` rejected all 16 bad inputs.

The pair's path report at TT gave the cause. The path passes the scan_out
gate of chain 5 on a rising edge: flat, the macro takes 97.3 ps from scan_en
to scan_out_east[5] with the derates, and the late view's rise table gave
107.1 ps. The view session measured each edge of a combinational arc with
``find_timing_paths -from scan_en -to PORT -rise_to PORT``; with -to beside
-rise_to, OpenSTA takes the worst path of either edge, so the rise table held
the fall delay, 103.8 ps against 94.2 ps at a 160 ps ramp and 10 fF without
derates, and the early view's fall table the rise delay. The views check did
not see it, because the clock-to-output figure of each scan output lies over
its scan_en arc. The view session now names the endpoint by its edge alone
and stops when a path ends with the other edge, which the old call does
(0e5696f). The views check gives each edge of each scan_en to scan_out arc a
figure of its own (7a61b28): on the views committed at c6cf7c0 it read them
up to 9.2 ps off at TT, on the views written again within 5.6 ps, and a view
with 20 ps added to one rise table failed it (21.0 ps).

``make views`` on R8's final database wrote the views again from the sources
0e5696f (R8w, 721 s, no flow stage ran), ``make views-commit`` found the
integration SDC's insertions unchanged (273.4, 205.8 and 168.1 ps), and only
the scan_en to scan_out tables and each file's first line changed (13bf168).
``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record`` at 6830117 (R8t, in the
clean clone) then gave SIGNOFF PASS with 28 checks passed, rebuilt 7 of 7,
the figures equal to R8s's and runs/signoff.csv unchanged, and every own check
passed and rejected its bad input, the rehearsal's checks included (its
directed test, the change stage's 4 bad inputs, and SIGNOFF PASS of the
change's configuration with 28 checks). The release run beside it,
``signoff run signoff/kortrijk_spn.toml --release -j 6`` at 6830117 (R8q, 21
minutes), gave SIGNOFF PASS with 30 checks passed, record 16 of 16 and the
lock 3 of 3, with the testbench lock at hand in this run. The make run took
53 minutes with no flow stage run. The pair with the views now lies within
1.8 ps of flat on every class at every corner:

.. table:: Pair check with the views, scan_en to scan_out setup, ps

   ======  ========  ==========  ==========  ==========
   Corner  Flat      R8s views   R8t views   Difference
   ======  ========  ==========  ==========  ==========
   SS      26.3      16.2        24.9        -1.4
   TT      105.6     94.9        104.1       -1.6
   FF      149.0     140.3       147.2       -1.8
   ======  ========  ==========  ==========  ==========

The make run then ran the rehearsal's checks. The directed test failed on
the released RTL and passed on the changed RTL and on the netlist of the
changed layout, every check of the stage rejected its bad input (``make
metal-eco-bad-inputs``), and the sign-off run of the change's configuration
(``signoff run signoff/kortrijk_spn_eco.toml --record``, 885 s) gave SIGNOFF
PASS with 28 checks passed, recording its own rows in runs/signoff.csv under
the name kortrijk_spn-eco.

.. table:: Sign-off of the change E8

   =========================  ==========================================
   Item                       Result
   =========================  ==========================================
   frozen                     base_layers, pins, outline and clock_tree
                              kept, 4 of 4
   cells added, removed,      0, 0, 0, 0
   resized, moved
   nets rerouted              85 (82 routed, 3 removed with freed gates)
   setup at SS, func          +40.0 ps (+41.6 ps at R8s)
   hold at FF, func, shift    +11.0 ps
   equiv, rtl                 the changed layout equals the changed
                              synthesis and RTL, the spare flop taken as
                              the new register
   gatesim, bench             the locked bench on the changed RTL,
                              synthesis and layout
   coverage, mutants          100% lines and branches; 29 of 30 and 20 of
                              20 mutants with the directed test
   power                      51.52 mW at TT (51.51 mW at R8s)
   drc, lvs, ir               as R8s; IR drop 1.10%
   =========================  ==========================================

The mutant that survives turns the row end's '~count_sos & ~row_end' into 1.
It differs only when a stripe starts, or a row ends, with the previous pixel
at column 510, which a stream that keeps the stripe rules never does. The
lock check read not applicable in the clean clone, as for R8s.

A second run of the change's configuration without --record, at d86e2de with
the record in place, gave SIGNOFF PASS with 29 checks passed, record 16 of 16,
so the change's figures are judged against their own rows.

5. Open items
=============

- The total power rose 1.2% against release 1.3, 0.45 mW of it in the clock
  network; the aim was 1% with the spares' leakage aside.
- Setup at SS fell to +41.6 ps on the rst_n input, behind two delay cells of
  the last hold repair, which now takes two rounds (4,726 s).
- The reach of the spares on the final database is 34.2 um, to a hold buffer
  of the last repair; the placement figure (26.1 um) is the one that the plan
  holds to 30 um.
- The rehearsal's pass-over file names a spare that the router could not
  reach on this database; the stage finds such a spare only by a failed
  routing (26 minutes). The kinds per cluster were set after the rehearsal's
  first mapping, which had taken 13 NOR2 and 11 AND2.
- The change stage writes no Liberty views, and the views checks were not run
  on the rehearsal's database.
- One mutant of the rehearsal's RTL survives (verification, section 4); it
  shows only on streams that break the stripe rules.
- Not run again in this release: the shifted-clock trial of the pair and the
  SDC comparison, which stand from run R2.
