===========================================
Kortrijk-SPN integration notes
===========================================

Kortrijk-SPN is hardened once and abutted six times in a row, west to east.
Each instance takes the stream on its west edge and gives it to the next
instance on its east edge, with no routing and no retiming between them. The
port behaviour is given in the document *Kortrijk-SPN interface*.

The block has two speed grades (section 11). Release 1.5, recorded in
*Release 1.5*, builds the 1.0 GHz grade as run R10, which is signed off, and
the 1.2 GHz grade as run G4, which is not (section 9). Their views stand in
views/ and views/1g2/. Every figure below is measured on those views or on
the databases they were written from, and names its run: the sign-off runs
R10s, R10r and G4s, the own checks of the make runs R10s and G4s (R10 and G4
checks), and the reports and rehearsals on the same databases. A figure that
names R10 alone is the 1.0 GHz grade's.

1. Placement
============

The macro is 259.2 um wide and 129.6 um high, with its long edges north and
south (*Kortrijk-SPN specification*, section 7.1). The six instances are placed
unmirrored (R0) in one row, each 259.2 um east of the one before it, so that
their die edges touch. The row is 1,555.2 x 129.6 um. The placement of the
instances, relative to the origin (x0, y0) of the first, is given below.

.. table:: Placement of the six instances

   ========  =========  ===============  ===========  ==============================
   Position  Hop count  Origin (um)      Orientation  Stream input from
   ========  =========  ===============  ===========  ==============================
   0         0          x0, y0           R0           The chip
   1         1          x0 + 259.2, y0   R0           Position 0
   2         2          x0 + 518.4, y0   R0           Position 1
   3         3          x0 + 777.6, y0   R0           Position 2
   4         4          x0 + 1036.8, y0  R0           Position 3
   5         5          x0 + 1296.0, y0  R0           Position 4
   ========  =========  ===============  ===========  ==============================

The stream outputs of position 5 go to the chip. Only R0 is allowed. A flip
about the y axis puts the stream inputs on the east edge, and a flip about the
x axis moves the stream pins along their edges and swaps the clock and scan
edges.

Each out_* pin lies at the offset, layer and width of its in_* partner, so the
east edge of one instance meets the west edge of the next. The 148 stream pins
of each edge are on M4 and M6. The other pins are listed below, with the
centre of each pin along its edge. The abstract LEF is the reference for every
shape.

.. table:: Clock, reset, scan and supply pins

   ===========================  ====  =====  ==========================================
   Pin                          Edge  Layer  Position along the edge
   ===========================  ====  =====  ==========================================
   clk                          S     M5     x = 129.564 um
   rst_n                        S     M5     x = 127.548 um
   scan_en                      N     M5     x = 218.316 um
   scan_in[7:0], scan_out[7:0]  N     M5     x = 219.32 to 234.78 um, scan_in[i] and
                                             scan_out[i] alternating from i = 0
   VDD                          top   M9     12 straps 1.6 um wide, left edges at
                                             x = 10.72 + 21.6 k um (k = 0 to 11),
                                             y = 2.151 to 127.449 um
   VSS                          top   M9     12 straps 1.6 um wide, left edges at
                                             x = 7.52 + 21.6 k um (k = 0 to 11),
                                             y = 2.151 to 127.449 um
   ===========================  ====  =====  ==========================================

The instance pitch of 259.2 um is 12 strap pitches of 21.6 um, so the M9
straps of the row keep one pitch across the seams. The M8 straps run the full
width of the die at fixed offsets, so the grids of abutted instances join on
M8.

The chip routes no wire over the block on M1 to M7. The abstract obstructs
those layers over the whole die except a keep-out of one minimum spacing
around each pin shape, so each signal pin is reached on its own layer from
outside the die edge, and the obstructions are the same for every grade. On
M8 and M9 the abstract obstructs only the block's straps. The chip's grid
joins them there, and a chip wire may cross the block on M8 or M9 between
the straps. No wire above M7 other than the grid was present in the block's
extraction, so such a wire is timed by the chip's own flat run.

2. Clock
========

2.1 Frequency and modes
-----------------------

All six instances run from one clock, clk, at 1.0 GHz in the func mode
(scan_en = 0) and at up to 200 MHz in the shift mode (scan_en = 1). The
block's tree starts at its clk pin, with clock gates as its first level, and
reaches every register and SRAM clock pin of the instance.

2.2 Insertion delay
-------------------

The chip's clock tree ends at the six clk pins and must balance against the
insertion delay inside the block, the mean clock arrival at its registers.
That figure is given once, for each grade and corner, in the insertion table
of the integration SDC (kortrijk_spn_insertions, section 6.2). For the
1.0 GHz grade it is measured with the netlist and SPEF of the views of run
R10, and for the 1.2 GHz grade with those of run G4, which are the views in
the views folders.

The Liberty views give the tree as the min_clock_tree_path and
max_clock_tree_path arcs of clk, which a clock tree tool can take as the pin's
insertion delay. These arcs are tables over the transition at clk. Each entry
is the arc's figure under an ideal ramp, moved by the change of the mean
register arrival with that transition, because a slower clk edge delays only
the root of the tree. The sign-off run extracts its own parasitics, so its
clock latency differs from the integration SDC's figures, to which the chip
balances.

Over every sink, SRAM clock pins included, the clock tree check gives the
figures below at SS. The block's limit on insertion is 320 ps, because 30 ps
of the specification's 350 ps are kept for the chip's own tree.

.. table:: Clock tree over every sink at SS (R10 and G4 checks)

   ===================================  ===========  ===========  =========
   Figure                               1.0 GHz      1.2 GHz      Limit
   ===================================  ===========  ===========  =========
   Insertion                            305.2 ps     299.2 ps     320 ps
   Skew                                 64.4 ps      64.4 ps      80 ps
   Lead of the stream input registers   30.4 ps      17.9 ps      35 ps and
                                                                  20 ps,
                                                                  within
                                                                  10 ps
   ===================================  ===========  ===========  =========

The skew is mostly the 147 stream input registers found behind the inputs,
whose lead is taken against the mean of the other port registers. They are
clocked early on purpose, so that the neighbour's output can change right
after the clock.

The block was timed with clk driven by a BUFx2_ASAP7_75t_L, which gives an
edge of 13.4 ps at SS into the pin's 1.39 fF (R10 and G4 views, in an
OpenSTA session with the integration SDC at SS). A slower edge at the pin
adds to the insertion delay.

2.3 Offset between neighbours
-----------------------------

The chip must deliver clk to the six pins with matched arrival. The stream
paths across a seam run from the output register of one instance to the input
register of the next, so a clock offset between the two moves their slack one
for one. The offset is the arrival at the east instance's clk pin less the
arrival at the west instance's. The table gives the offset that the boundary
paths of two abutted instances of each grade allow, which is their slack with
no offset.

.. table:: Allowed clock offset between neighbours (R10 and G4 checks)

   ======================  ===========  ===========  ==========================================
   Offset                  1.0 GHz      1.2 GHz      Set by
   ======================  ===========  ===========  ==========================================
   East instance later     +60.2 ps     +62.8 ps     Boundary hold at FF (front_guide[32] of the
                                                     east instance, front_guide[29] at 1.2 GHz)
   East instance earlier   -497.8 ps    -374.0 ps    Boundary setup at SS (gate_enable of the
                                                     east instance, front_guide[113] at
                                                     1.2 GHz)
   ======================  ===========  ===========  ==========================================

A chip that may take either grade keeps the offset between -374.0 ps and
+60.2 ps. The limits come from two abutted instances timed flat, with the
netlist and SPEF of each grade's views, at SS, TT and FF (``make
check-abutment``). At TT the same runs allow +90.5 and -628.2 ps at 1.0 GHz
and +93.3 and -499.6 ps at 1.2 GHz, inside the limits above. Timed with the
Liberty views instead, every port class of either pair (boundary, outer
stream inputs and outputs, rst_n, scan_en, scan_in and scan_out) reads within
0.9 ps of flat in setup and hold at SS, TT and FF. The limits already hold the
block's clock uncertainty (30 ps setup, 10 ps hold) and its 5% on-chip
variation, but not the chip's own uncertainty or the variation on its clock
wires, which the chip must subtract from them. A clock that runs along the
row should reach the east end first, because a late east instance uses up
hold margin and an early one only setup margin.

3. Reset
========

rst_n is synchronous and active low, and is sampled by one register on the
free-running clock of each instance. The rules below are those of the
*Kortrijk-SPN interface*, section 6, and the *Kortrijk-SPN specification*,
section 6.2.

.. table:: Reset requirements

   ===================================  =========================================
   Requirement                          Value
   ===================================  =========================================
   Length                               rst_n low for at least two consecutive
                                        rising edges of clk
   Release                              rst_n sampled high at the same edge at all
                                        six instances
   Timing at the pin                    Budget of 500 ps from the mean register
                                        clock arrival (section 6)
   First beat accepted                  At the second rising edge with rst_n high
   After scan shift                     A reset before functional use
   ===================================  =========================================

The chip must drive rst_n from a register on clk, because the block has no
synchronizer. A reset clears the active configuration of every instance to
bypass 0, reinject 1 and a stripe height of 1,440 rows, and discards every beat
in flight. SRAM contents are not reset.

4. Configuration of the chain
=============================

After a reset, each instance is configured by one packet whose hop count is
its position, counted from 0 at the west end (*Kortrijk-SPN interface*,
section 2.4). The six packets may be sent in any order, after the reset and
before the first stripe. An instance whose reset values suit the frame needs
no packet.

.. table:: Hop count by position

   =========  ===================================================
   Hop count  Effect
   =========  ===================================================
   0          Configures position 0
   1 to 5     Configures position 1 to 5, forwarded by the
              positions before it with the count decremented
   6 or more  Passes all six and leaves the chain with the hop
              count less 6
   =========  ===================================================

A packet takes effect in stream order, so a stripe sent after the packets
uses the new values at every instance. Each instance adds a latency of 1,559
cycles, so a beat leaves the chain 9,354 cycles after it enters.

5. Power
========

5.1 Power on the workload
-------------------------

The figures come from the power check of the sign-off runs, on the final
netlist with its parasitics, at TT (0.70 V, 25 C) in the func mode at the
grade's clock. The activity is the testbench's workload run, one random
stripe of 512 x 64 pixels over 34.3 us at 1.0 GHz (28.6 us at 1.2 GHz),
during which the pipeline clock runs throughout. The breakdown by group is
that of the power report.

.. table:: Power on the workload (R10r and G4s)

   =============  ============  =============  ======  ============  =============
   Group          1.0 GHz,      1.0 GHz,       Share   1.2 GHz,      1.2 GHz,
                  one instance  six instances          one instance  six instances
   =============  ============  =============  ======  ============  =============
   Clock network  4.74 mW       28.4 mW        9.2%    5.84 mW       35.1 mW
   Registers      12.07 mW      72.4 mW        23.4%   14.51 mW      87.0 mW
   SRAM           27.93 mW      167.6 mW       54.2%   33.39 mW      200.3 mW
   Logic          6.79 mW       40.8 mW        13.2%   8.09 mW       48.6 mW
   Total          51.52 mW      309.1 mW       100%    61.83 mW      371.0 mW
   =============  ============  =============  ======  ============  =============

The share is that of the 1.0 GHz grade. Leakage is 0.58 mW of each
instance's total in both grades. The SRAM row is an estimate. The SRAM's
Liberty gives 11.93 mW for the four SRAMs at 1.0 GHz (14.18 mW at 1.2 GHz),
and the sign-off configuration adds the specification's 4 mW for each SRAM,
16.0 mW in all (4.8 mW each, 19.2 mW, at 1.2 GHz). The activity
comes from a simulation without cell delays, so glitch power is left out.
The supply current at 0.70 V is 73.6 mA per instance and 442 mA for six at
1.0 GHz, and 88.3 mA and 530 mA at 1.2 GHz.

5.2 Power in the Liberty views
------------------------------

Each Liberty view carries the block's power at its corner, so that a power
tool that reads the views counts the macro. The cell's leakage is that of the
standard cells and the SRAMs, and the dynamic power of the workload is an internal
power on clk, half of one cycle's energy on each clock edge. The view
therefore gives the workload's dynamic power at the grade's frequency (1.0 GHz,
or 1.2 GHz in the views of that grade) and scales it with the chip's clock
frequency. Activity that the chip sets on the data pins does
not change it. The cell area of every view is the die, 33,592.3 um2.

The figures come from the project's own analysis (flow/scripts/views_power.tcl,
views of R10 and G4). It times the hand-off netlist with the SPEF of each
corner, in func at the grade's period, with the activity of the workload run
simulated on that netlist at the same period (scripts/workload_activity.sh,
Verilator, no cell delays), which reaches 97.9% of the pins. Each SRAM is
counted as sign-off counts it, with the power that its Liberty gives plus the
specification's 4 mW (4.8 mW in the 1.2 GHz grade, scaled with the access
rate), so the views and the sign-off figures of section 5.1 count the SRAMs
the same way. The chip counts the Liberty views alone and adds nothing for
the SRAMs. The figures are given below.

.. table:: Power in the Liberty views (views of R10 and G4)

   =======  ======  ========  =========  ========  ========  ========  ===========
   Grade    Corner  Internal  Switching  Leakage   SRAMs     Total     clk energy
                                                   added               per edge
   =======  ======  ========  =========  ========  ========  ========  ===========
   1.0 GHz  SS      23.62 mW  6.47 mW    1.005 mW  16.00 mW  47.10 mW  23,048 fJ
   1.0 GHz  TT      25.97 mW  8.37 mW    0.579 mW  16.00 mW  50.91 mW  25,167 fJ
   1.0 GHz  FF      30.97 mW  10.85 mW   0.554 mW  16.00 mW  58.37 mW  28,907 fJ
   1.2 GHz  SS      28.42 mW  7.80 mW    1.006 mW  19.21 mW  56.43 mW  23,085 fJ
   1.2 GHz  TT      31.25 mW  10.08 mW   0.579 mW  19.21 mW  61.12 mW  25,214 fJ
   1.2 GHz  FF      37.27 mW  13.07 mW   0.554 mW  19.21 mW  70.10 mW  28,967 fJ
   =======  ======  ========  =========  ========  ========  ========  ===========

The first three columns hold the standard cells and the SRAMs' Liberty power
(11.33 mW at 1.0 GHz and 13.48 mW at 1.2 GHz at every corner, 0.516 mW of it
leakage, because the kit gives the SRAM one view), and the SRAM column the
power added for each. ``make check-power`` reads each of the six views of a
grade back in OpenSTA as one instance clocked at the grade's period, and
finds its total and leakage within 0.00% of the analysis and its area equal
to the die (R10 and G4 checks). The analysis leaves out the switching of the
nets that the SRAMs drive, because OpenSTA carries no activity out of a macro
without a sequential model, and the glitch power that a simulation without
cell delays cannot show.

5.3 Static IR drop
------------------

The specification allows a static drop of 2% on each rail at the workload's
power (*Kortrijk-SPN specification*, section 8), which is taken here as the
whole drop from the bumps to the cells. The block's own share was measured
by the sign-off runs with ideal supplies on its 12 M9 pin straps per rail.
The shares are given below.

.. table:: IR drop budget per rail, at 0.70 V (R10r and G4s)

   ============================================  =================  =================
   Share                                         1.0 GHz            1.2 GHz
   ============================================  =================  =================
   Total, specification, each rail               2.00%, 14.0 mV     2.00%, 14.0 mV
   Block, M9 pins to cells, VDD                  1.05%, 7.33 mV     1.31%, 9.20 mV
   Block, M9 pins to cells, VSS                  0.99%, 6.94 mV     1.38%, 9.69 mV
   Chip, bumps to the M9 pins, VDD               0.95%, 6.67 mV     0.69%, 4.80 mV
   Chip, bumps to the M9 pins, VSS               1.01%, 7.06 mV     0.62%, 4.31 mV
   ============================================  =================  =================

The chip's grid must therefore hold its drop to the M9 pins of each instance
to 6.67 mV on VDD and 7.06 mV on VSS while six instances of the 1.0 GHz grade
draw their workload current, and to 4.80 and 4.31 mV with the 1.2 GHz grade.
A chip that may take either grade designs to the second pair. The analysis
is static only.

6. Timing at the boundary
=========================

6.1 Port budgets
----------------

Each side of a boundary owns 350 ps of the cycle, counted from the mean
clock arrival at the block's registers (*Kortrijk-SPN specification*,
section 9). The integration SDC states the budgets against the clock edge at
the block's clk pin, where the chip sees them, so each delay also holds the
insertion delay T of the corner, from the integration SDC's insertion table
(section 2.2). The budgets are listed below.

.. table:: Port budgets

   ========================  ======  ==================  ==================
   Ports                     Mode    Maximum delay       Minimum delay
   ========================  ======  ==================  ==================
   in_*                      both    T + 350 ps          T
   out_*                     both    350 ps - T          -T
   rst_n                     both    T + 500 ps          T
   scan_en, scan_in[7:0]     func    T + 350 ps          T
   scan_out[7:0]             func    350 ps - T          -T
   scan_en, scan_in[7:0]     shift   T + 1,250 ps        T
   scan_out[7:0]             shift   1,250 ps - T        -T
   ========================  ======  ==================  ==================

The 1.2 GHz grade keeps every budget but that of rst_n in func, which is
T + 420 ps. An input must therefore arrive at the pin no later than T + 350 ps
after the clock edge at the clk pin and must not change before T. Note that a
minimum input delay of 0 at the clk pin would let the data reach the input
registers about T before their clock does, and one instance timed that way
reads hold misses at its inputs.

6.2 Integration SDC
-------------------

The integration SDC, kortrijk_spn_integration.sdc in the views folder (in ps
and fF), holds the clock, the uncertainty and derates of the block's
sign-off, the port drivers and loads, the budgets of section 6.1 and the case
analysis of each mode. One file serves both grades, both modes and every
corner, which are chosen by Tcl variables set before the file is read. The
copy in each grade's views folder takes that grade by default, so a chip
that reads the 1.2 GHz views sets no grade to get clk at 833 ps.

.. table:: Variables of the integration SDC

   =========================  ===============  ==========================================
   Variable                   Values           Effect
   =========================  ===============  ==========================================
   kortrijk_spn_grade         1g0, 1g2         1g0: clk at 1.0 ns and rst_n at T + 500 ps
                              (the folder's)   in func. 1g2: clk at 0.833 ns and rst_n at
                                               T + 420 ps in func
   kortrijk_spn_mode          func (default),  func: clk at the grade's period and scan_en
                              shift            at 0. shift: clk at 5.0 ns and scan_en at 1
   kortrijk_spn_corner        ss (default),    Selects the insertion delay T of the
                              tt, ff           grade and corner from the file's
                                               insertion table (kortrijk_spn_insertions)
   kortrijk_spn_insertion     ps               Replaces T, for a netlist whose tree has
                                               other figures
   =========================  ===============  ==========================================

The chip uses the file in three ways. It times one instance alone with the
netlist and the SPEF of a corner, under the clock, uncertainty and derates of
the block's sign-off, with its own timer. It takes the budgets as the limits for its own
paths to the inputs of position 0, from the outputs of position 5, to rst_n
and to and from the scan ports, setting the matching delays on those nets in
its top-level constraints. And it carries the case analysis of each mode into
its own mode constraints, with scan_en at 0 on all six instances in func and
at 1 in shift. The file constrains the ports of kortrijk_spn, so it is not
read as it is at the chip's top level.

``make check-integration``, an own check of ``make signoff``, times one
instance in OpenSTA with the file, the netlist and the SPEF of the views, and
fails on a negative setup or hold slack. On the views of R10 and G4 it found
no negative slack at SS, TT or FF in either mode, so the block meets every
budget of the file. The worst slack is given below.

.. table:: One instance timed with the integration SDC (R10 and G4 checks)

   =======  ======  ==========  =========  ===========  =========
   Grade    Corner  func setup  func hold  shift        shift
                                           setup        hold
   =======  ======  ==========  =========  ===========  =========
   1.0 GHz  SS      +145.1 ps   +12.1 ps   +4,214.8 ps  +36.0 ps
   1.0 GHz  TT      +301.3 ps   +12.9 ps   +4,301.3 ps  +19.3 ps
   1.0 GHz  FF      +345.9 ps   +11.0 ps   +4,345.9 ps  +11.6 ps
   1.2 GHz  SS      +44.0 ps    +25.5 ps   +3,504.6 ps  +34.8 ps
   1.2 GHz  TT      +215.7 ps   +18.9 ps   +3,563.8 ps  +19.3 ps
   1.2 GHz  FF      +261.4 ps   +7.1 ps    +3,598.0 ps  +11.8 ps
   =======  ======  ==========  =========  ===========  =========

The worst hold paths at FF in func are those of the sign-off runs: a guidance
delay stage register (stage_guide[0][2295], +11.0 ps) at 1.0 GHz and a data
input of SRAM G0 (wd_in[237], +7.1 ps) at 1.2 GHz, under the +10 ps that the
block keeps for the chip (section 9). In shift the file sets scan_en to 1,
which disables the checks at the D pins of the scan flip-flops, so only the
scan paths are timed there. The file loads against the netlist at every
corner in both modes with no warning in the check's logs, in which only the
kit's Liberty messages 1212 and 1140 are suppressed.

6.3 Liberty views at the boundary
---------------------------------

Each corner has two Liberty views, an early one for ``read_liberty -min`` and
a late one for ``read_liberty -max``. Every arc is a table measured on the
routed macro with its extracted parasitics. Setup and hold are tables over the
transition at clk and the transition at the pin. Clock-to-output, and the
scan_en to scan_out arcs of the chain ends, are tables over the transition at
clk (or scan_en) and the load on the pin. The index points are given below.

.. table:: Index points of the Liberty tables

   ==================================  ======================================================
   Index                               Points
   ==================================  ======================================================
   Transition at clk and at an input   0, 5, 10, 20, 40, 80, 160, 320 ps
   Load on an output                   0, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08, 92.16 fF
   ==================================  ======================================================

The transitions reach from an ideal ramp past the fastest abutted output
(4.0 ps at FF) to the kit's 320 ps limit. The loads cover the pair's partner
nets (0.57 to 5.79 fF at 1.0 GHz, 0.57 to 6.34 fF at 1.2 GHz) and the
integration SDC's 5 fF and 10 fF (R10 and G4 checks). The timing
model's own tables started at 1.44 fF, above the pair's lightest partner
nets, so the tables gained a point at 0 fF. Each output table holds the
output's own wire inside the macro, so the output pins carry no capacitance
of their own.

The setup and hold tables are measured with the block's own derates (5%, 10%
on the SRAMs) and carry that variation already. The delay tables carry no
on-chip variation, so the chip's own 5% early and late derates act on them as
on its cells. A chip that uses other derates needs the views written again
with them. The port budgets count from the mean register clock arrival, which
a Liberty view cannot express, so the chip adds the insertion delay itself as
the integration SDC does.

The views are compared with the flat macro (netlist and SPEF) under four
port conditions, each applied alike to both (``make check-liberty``). The
table gives the largest difference over every port and every figure (setup,
hold, early and late clock-to-output, and each edge of the scan_en to
scan_out arcs) of each condition, at SS, TT and FF.

.. table:: Liberty views against the routed macro (R10 and G4 checks)

   ===============  ===========================================  ================  ================
   Condition        Inputs and clk, outputs                      1.0 GHz           1.2 GHz
                                                                 SS, TT, FF        SS, TT, FF
   ===============  ===========================================  ================  ================
   Ideal ramp       0 ps on every input and clk, no load         0.0, 0.0, 0.0 ps  0.0, 0.0, 0.0 ps
   Abutted pair     Partner output's slew, ideal clk, partner    0.2, 0.1, 0.1 ps  0.2, 0.1, 0.2 ps
                    input net
   Integration SDC  BUFx2_ASAP7_75t_L on every input and clk,    0.9, 0.8, 0.8 ps  0.9, 0.9, 1.0 ps
                    5 fF (10 fF on scan ports)
   Slow             300 ps on every input and clk, 80 fF         5.6, 5.6, 5.6 ps  5.6, 5.6, 5.6 ps
   ===============  ===========================================  ================  ================

The largest difference under the slow condition lies at the chain ends: the
scan_en to scan_out arcs at SS and TT and the clock-to-output of scan_out at
FF, read between the tables' 160 and 320 ps points. The views check judges
each edge of each scan_en to scan_out arc on its own.

7. Scan
=======

Each instance has eight scan chains from scan_in[i] to scan_out[i] on its north
edge, shifted with scan_en high at up to 200 MHz. ASAP7 scan flip-flops have
only an inverted output, so every stage inverts, and a chain of an even
length passes its input unchanged. The chains are listed below. Their
lengths differ between the grades, since the 1.2 GHz grade carries more
spare flip-flops.

.. table:: Scan chains of one instance (views of R10 and G4)

   ======  =========================  ==========  ==========  ================
   Chain   Ports                      1.0 GHz     1.2 GHz     scan_out against
                                      flip-flops  flip-flops  scan_in
   ======  =========================  ==========  ==========  ================
   0, 1    scan_in[i], scan_out[i]    782 each    784 each    Same
   2, 3    scan_in[i], scan_out[i]    781 each    784 each    Inverted at
                                                              1.0 GHz, same
                                                              at 1.2 GHz
   4 to 7  scan_in[i], scan_out[i]    781 each    783 each    Inverted
   ======  =========================  ==========  ==========  ================

The chains hold all 6,250 flip-flops of the 1.0 GHz grade, 64 of them
spares, and all 6,268 of the 1.2 GHz grade, 82 of them spares (section 10),
which the chain list counts by chain. Their order is set by the layout flow,
which stitches them again in clock leaf order after the tree, and the views
folder holds the order with the inversion at every stage
(kortrijk_spn_scan_chains.txt). Each chain end is gated with scan_en,
so scan_out is low while scan_en is low. The six instances are not joined by
scan, so the chip connects 48 chains, or concatenates them on the north edges.
A reset is required after shift, because shift rewrites every flip-flop.

8. Views
========

``make views`` writes the views into build/views from the final database, and
``make views-sdc`` adds the integration SDC. With GRADE=1g2 the views of the
1.2 GHz grade go to build/1g2/views and are committed in views/1g2. Each view
carries on its first line the last commit of the RTL, design and flow sources
and the run name (VIEWS_RUN). ``make views-manifest`` then writes MANIFEST.txt with the size
and SHA-256 of every view, the commits of the sources and of the checkout, the
database and the run name. It fails when an expected view is missing or empty,
when a file that is no view stands among them, when the integration SDC
takes another grade by default, and when the insertion delays of the grade
in the integration SDC are not those of the views. ``make views-commit``
copies the text views and the manifest into the repository's views folder,
which the sign-off run compares with the views it has just built. The GDS,
the netlists and the SPEF stay build products, named in the manifest. The
corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C). Each
file of build/views and its use are given below, a row each.

.. table:: Files of the views folder

   ================================  ======  ================================================
   File                              Corner  Analysis and use
   ================================  ======  ================================================
   kortrijk_spn.gds                  all     Layout for the chip's GDS merge and DRC
   kortrijk_spn.lef                  all     Abstract for placement and routing, with the
                                             pins, the obstructions and the M9 supply pins
                                             (committed)
   kortrijk_spn_ss_late.lib          SS      Late analysis (read_liberty -max): setup at
                                             the chip, and the clock tree arcs (committed)
   kortrijk_spn_ss_early.lib         SS      Early analysis (read_liberty -min): hold and
                                             early clock-to-output at the chip (committed)
   kortrijk_spn_tt_late.lib          TT      Late analysis at TT (committed)
   kortrijk_spn_tt_early.lib         TT      Early analysis at TT (committed)
   kortrijk_spn_ff_late.lib          FF      Late analysis at FF (committed)
   kortrijk_spn_ff_early.lib         FF      Early analysis at FF: hold at the chip
                                             (committed)
   kortrijk_spn.v                    all     Netlist for flat timing with the SPEF and for
                                             gate-level simulation
   kortrijk_spn_pg.v                 all     Netlist with VDD and VSS, for the chip's LVS
                                             and supply connection
   kortrijk_spn_ss.spef              SS      Parasitics for flat setup timing with the
                                             netlist
   kortrijk_spn_tt.spef              TT      Parasitics for flat timing at TT
   kortrijk_spn_ff.spef              FF      Parasitics for flat hold timing with the
                                             netlist
   kortrijk_spn_integration.sdc      all     Constraints of one instance by mode and corner
                                             (section 6.2, committed)
   kortrijk_spn_scan_chains.txt      all     Scan chains with the order and inversion of
                                             every flip-flop (committed)
   MANIFEST.txt                      all     Sizes, SHA-256, commits, database and run name
                                             (committed)
   logs/                             all     Logs of the views run and of the checks on the
                                             views, the power figures of each corner, and
                                             the constraints with which each corner's
                                             Liberty views were written
   checks/                           all     Figures of the flat runs that the view checks
                                             compare against
   ================================  ======  ================================================

ASAP7 has one set of extraction rules, so the three SPEF files are one
extraction and are identical.

The constraints with which each corner's Liberty views were written
(logs/kortrijk_spn_CORNER_views_session.sdc) are kept as a record. Their
first line says so. Their port delays count from the clk pin and they hold
no mode, so the netlist timed with them reads hold misses at the inputs. The
netlist is timed with the integration SDC instead.

9. Known weaknesses
===================

The weaknesses of the views in the views folders, those of runs R10 and G4,
are listed below with their figures.

.. table:: Known weaknesses of the views of runs R10 and G4

   =============================================  ==============================  ====================================
   Weakness                                       Figure                          Effect on the chip
   =============================================  ==============================  ====================================
   Hold margin at FF, 1.0 GHz                     +11.0 ps in func and shift      1.0 ps over the +10 ps that the
                                                  (R10s), a guidance delay stage  block keeps for the chip's flat
                                                  register                        timing
   Hold margin at FF, 1.2 GHz                     +7.1 ps in func and shift       2.9 ps under the +10 ps kept for
                                                  (G4s), u_frontend.front_guide   the chip
                                                  [109] to SRAM G0's data input
   Input registers clocked ahead of the rest      30.4 ps before the mean of the  Uses setup margin at the inputs,
                                                  other port registers at SS      adds hold margin. At 1.0 GHz the
                                                  (R10), 17.9 ps (G4); the        earliest is 9.1 ps inside
                                                  earliest port register 40.9 ps  sign-off's 50 ps; at 1.2 GHz
                                                  before the mean register clock  u_frontend.front_valid is 2.6 ps
                                                  (R10s), 44.2 ps (G4s)           over 41.65 ps, and that grade is
                                                                                  not signed off
   Pair check of the 1.2 GHz grade on the scan    -296.2 ps on scan_en and        The integration SDC sets scan_en
   ports                                          -113.6 ps on scan_out at SS,    to 0 in func, and one instance
                                                  timed in func with 350 ps       timed with it meets every budget
                                                  budgets at 833 ps (G4 checks)   in both modes (section 6.2)
   Input register lead shrinks at fast corners    Set at SS. The input registers  One hold delay cell on most stream
                                                  hang below the SLVT trunk,      inputs: 189 hold buffers on the
                                                  whose wire delay does not       stream and control inputs (R10),
                                                  scale with the corner           246 (G4)
   Skew over every sink                           64.4 ps of 80 ps at SS (R10     Mostly the input registers above
                                                  and G4)
   Slow clock edges at the registers              Up to 51.6 ps at TT (R10s),     Register power is higher than
                                                  49.0 ps (G4s)                   with faster leaves
   Spare flip-flops on the clock tree             64 sinks, 0.073 mW at their     Clock power that no function uses
                                                  clock pins at TT (R10); 82
                                                  sinks, 0.113 mW (G4)
   Hold buffers out of reach of the spares        Up to 34.2 um from a cluster    A change at the west edge's hold
                                                  at the west edge, 17 cells      buffers takes farther spares
                                                  over 30 um (R10); 31.0 um, 2
                                                  cells (G4)
   Worst slew                                     272.0 ps of 320 ps at FF on a   Scan wires decide it
                                                  scan_en pin (R10s); 265.2 ps
                                                  at SS on a chain end (G4s)
   Check arcs of the views carry the block's      5%, 10% on the SRAMs            A chip with other derates writes
   own derates                                                                    the views again
   Power in the views from one workload run       One seed, pipeline busy, no     Idle, bypass and shift power not
                                                  shift                           in the views
   Clock tree arcs of the views from the timing   Ideal-ramp figures, moved by    A chip tree balanced to them is off
   model                                          the change of the mean          by the spread of the sinks' shift
                                                  register arrival with the clk
                                                  transition
   SRAM timing from a typical view only           Double derate, 10%              Paths at the SRAMs are estimates
   SRAM power estimated                           Liberty plus 16.0 mW in         Power and IR drop are estimates
                                                  sign-off and in the views
                                                  (19.2 mW at 1.2 GHz)
   Activity without cell delays                   -                               Glitch power is left out
   IR drop static, ideal supplies at M9           1.05% (R10s), 1.38% (G4s)       Dynamic drop not analysed
   DRC deck run on part of the die                68 of 338 windows, and 35,820   The chip's DRC can find markers
                                                  stock markers in 15 rules not   in the windows not run
                                                  judged (R10s); 36,346 (G4s)
   LVS by tracing only                            No device extracted, SRAM as    The chip's LVS is the first with
                                                  its LEF pins                    devices extracted
   No antenna rules in the kit                    -                               Antenna not checked
   Equivalence with scan_en at 0 only             scan_out not compared           Scan logic checked by simulation
                                                                                  only
   =============================================  ==============================  ====================================

10. Metal-only changes
======================

A logic change found after the chip's base masks are made can be made in
metal and via masks alone, on the spare cells that every instance carries.
The six instances are one macro, so a change on the macro changes all six.

10.1 Spare cells
----------------

An instance of the 1.0 GHz grade holds 32 clusters of spare cells, and one of
the 1.2 GHz grade 41, placed where the logic is, so that every register and
logic cell lies within 30 um (Manhattan) of a cluster that holds every kind.
The clock tree, which a metal-only change leaves as it is, is not counted.
The reach is given below, on the placed and on the final database
(scripts/spare_report.tcl).

.. table:: Reach of the spare clusters (R10 and G4)

   ==========  =======================================  =======================================
   Database    1.0 GHz                                  1.2 GHz
   ==========  =======================================  =======================================
   Placed      26.1 um, a guidance pipeline register    52.9 um, a scan link repeater that the
               at (227.8, 95.7)                         tree stage removes
   Final       34.2 um, hold2399 at (22.3, 121.4), 17   31.0 um, hold3256 at (22.3, 86.0), 2
               cells over 30 um                         cells over 30 um
   ==========  =======================================  =======================================

The cells over 30 um on the final databases are hold buffers at the west
edge, which the hold repairs add after the spares are placed.
The specification gives the kinds of a cluster and the reasons for them
(section 7.4). The clusters are listed below by the mean place of their
cells, in um from the south-west corner of the die.

.. table:: Spare clusters of one instance (R10 and G4)

   =======  ========  ========  ========  ========
   Cluster  1.0 GHz   1.0 GHz   1.2 GHz   1.2 GHz
            x (um)    y (um)    x (um)    y (um)
   =======  ========  ========  ========  ========
   00          225.7     126.0     225.7     125.9
   01          153.7      25.7     149.7      25.6
   02          193.6      21.6     177.6      17.8
   03          217.6      42.1     201.7      29.8
   04          229.6      73.8     213.7      57.9
   05          153.8      65.4     229.7      77.7
   06          249.6      49.7     237.6      45.8
   07          205.7      77.9     153.9      61.9
   08          249.7      98.1     245.7      97.7
   09          169.4      40.7     169.7      40.7
   10          169.6       2.5     205.7       9.9
   11           61.7      81.6     205.7      85.9
   12            5.9      77.9     221.7      29.7
   13          209.7       9.9     253.3      65.7
   14          145.7      29.7     153.7      81.9
   15          157.6      89.8       9.6      69.8
   16           61.4     117.6     157.6       2.5
   17            5.9     106.0      61.8      86.7
   18          202.0      57.7       5.8     101.9
   19            5.9      42.0     137.7      40.8
   20          157.6     121.9      61.2     109.6
   21          205.6      93.9     193.8      40.5
   22          221.6      33.7       5.9      38.0
   23          237.8      73.9     157.6     121.9
   24           60.6      57.8     177.9       2.8
   25          141.6      14.0     245.6     118.0
   26          249.6     102.0     209.6      94.0
   27           17.6      73.9       5.8     109.7
   28           45.6      29.9     245.6      37.9
   29           60.7     125.8     137.6      18.0
   30          161.2      61.6     161.3      90.1
   31          237.6      33.9     201.0      57.6
   32              -         -      61.7      77.9
   33              -         -     237.6      86.0
   34              -         -      41.6      14.0
   35              -         -      61.7      81.9
   36              -         -      75.3     125.8
   37              -         -     129.6       5.8
   38              -         -     165.8      33.9
   39              -         -     205.7       5.7
   40              -         -     217.6      61.8
   =======  ========  ========  ========  ========

Every spare is LVT. The gates and ties are dont_touch in the database, and
the spare flip-flops are on the scan chains like every other flip-flop
(section 7), so a chip's scan patterns shift through them. A spare gate drives
nothing and its inputs are tied, so it only leaks. A spare flip-flop takes
the clock of its leaf. At TT, with the clock running, the spare flip-flops
take 0.073 mW at their clock pins and the spares leak 0.001 mW (0.81 uW in
the gates, 0.17 uW in the flip-flops) in the 1.0 GHz grade, and 0.113 mW and
0.001 mW (1.03 and 0.21 uW) in the 1.2 GHz grade, from
scripts/spare_report.tcl on the final databases of R10 and G4.

10.2 The change stage
---------------------

``make metal-eco`` makes a change from a patch against the released
repository (ECO_PATCH, by default the rehearsal eco/rehearsal.patch), with
the released database build/flow/6_final.odb left as it is. It needs the
released build folder, which ``make signoff`` rebuilds from a clean checkout,
and writes build/metal_eco:

.. table:: Steps of the change stage

   ================  ==============================================================
   Step              Result
   ================  ==============================================================
   Spare access      The free spares with a pin that the router cannot reach under
                     the held wires, in blocked_spares.txt. The step fails when a
                     register or logic cell lies more than 60 um from every usable
                     spare of a kind
   Source            A copy of the project with the patch applied, its design
                     description and its directed cases
   Synthesis         The changed RTL's netlist, the same flow as the release
   Cones             The registers whose next state changed, found by proof, and
                     their fan-in cones, cut at registers, ports and macros, mapped
                     onto the spare kinds alone and proven by SAT
   Rewiring          Each gate on the nearest usable spare of its kind, within
                     60 um of the registers it reads and feeds, each new register on
                     a spare flip-flop of the same clock gate; logic that the
                     change frees gets tied inputs, and every tie keeps a load
   Routing           The changed nets routed with every other net held as special
                     wiring, and each other net's wiring compared with the released
                     database's
   Views             DEF, netlist, SPEF for each corner, GDS, timing reports and the
                     unit picture with the change
   ================  ==============================================================

The stage stops, naming the kind and the place, when a cone needs more spares
of a kind than lie within reach. ``make metal-eco-directed`` runs the patch's
directed test on the released RTL, where it must fail, and on the changed RTL
and the netlist of the changed layout, where it must pass, and ``make
metal-eco-signoff`` runs the sign-off command with the change's configuration
(signoff/kortrijk_spn_eco.toml), whose frozen table keeps the base layers,
pins, outline and clock tree of the released database. With GRADE=1g2 the
stage works on the 1.2 GHz grade's database in build/1g2/metal_eco, with the
configuration signoff/kortrijk_spn_1g2_eco.toml.

.. table:: Steps of the rehearsals E10 (R10) and E11 (G4), 7 threads (s)

   =====  ======  ======  =========  =====  ========  =======  =====  ===  =======
   Run    Access  Source  Synthesis  Cones  Rewiring  Routing  Views  GDS  Picture
   =====  ======  ======  =========  =====  ========  =======  =====  ===  =======
   E10    42.5    0.9     37.6       21.5   3.1       592.3    59.1   7.3  8.4
   E11    55.0    0.9     42.6       19.7   3.8       548.0    63.6   8.3  13.0
   =====  ======  ======  =========  =====  ========  =======  =====  ===  =======

A change of the rehearsal's size, 34 gates and a flip-flop, takes about 13
minutes, most of it in the detailed route of the changed nets (81 nets in
E10, 83 in E11, with no violation), plus the directed test and a sign-off
run of the change. ``make metal-eco-rewire`` stops ahead of the route, with
the spares taken listed in eco_changes.txt.

The ECO round and the last hold repair route every signal net again, and a
spare's output has no net, so it reserves no access point and any other net
may run over it. The access step (eco/scripts/spare_access.tcl) finds such
spares on the database alone, before the rewiring. It takes the access
points that the detailed router would use for each pin that a change
connects (the outputs, the tied inputs and a flop's D pin): the points of the
M1 and M2 tracks over the pin's shapes, with centre lines only where a pin
has fewer than three such points, and the via lying inside the cell clear of
its other pins. A pin is blocked when every one of its points lies within the
minimum spacing of a wire or via of another net. The nets on the spare's own
pins are not counted, because a change that uses the spare routes them
again. On the final databases it gives the counts below.

.. table:: Blocked spares on the final databases (R10 and G4)

   =====  ==========  ===============================
   Run    Blocked     Worst reach to a usable spare
   =====  ==========  ===============================
   R10    7 of 768    35.2 um (BUF)
   G4     9 of 984    40.6 um (NAND2)
   =====  ==========  ===============================

10.3 What the chip runs again
-----------------------------

A metal-only change keeps the outline, the pins, the LEF, the cells and
their places and the clock tree, so the chip's floorplan and placement stand.
The chip takes the new GDS, netlist and SPEF, and runs again its DRC and LVS
on the merged GDS, its flat timing with the new netlist and SPEF, and its
gate-level simulation. The stage writes no Liberty views: a change that
touches only paths inside the block leaves the ports' timing, and the chip
keeps the release's LEF and Liberty views, but the views checks were not run
on the rehearsal's database, so a change that reaches a port register needs
``make views`` on its database before the chip takes it. On the
paths that it touches, a change costs hold margin where a spare sits farther
from its registers than the logic it replaces, and gains it where the spare
adds delay. The flow's timing of the rehearsals' databases gives the changed
registers the slack below.

.. table:: Changed registers of the rehearsals E10 (R10) and E11 (G4)

   ===================================  ===========  ==========  ===========  ==========
   Register                             E10 setup    E10 hold    E11 setup    E11 hold
                                        at SS        at FF       at SS        at FF
   ===================================  ===========  ==========  ===========  ==========
   u_sequencer.row_end                  +419.0 ps    +72.5 ps    +278.0 ps    +111.0 ps
   u_divider.quotient_reinject          +738.7 ps    +32.1 ps    +598.9 ps    +21.2 ps
   New register, on a spare flip-flop   +562.6 ps    +122.9 ps   +451.1 ps    +83.2 ps
   ===================================  ===========  ==========  ===========  ==========

The block's hold at FF on the same timing is +11.0 ps after E10 and +7.2 ps
after E11, against +11.0 and +7.1 ps on the released databases. A change near a
path of less than 5 ps of hold margin needs its own hold check, since it can
take up to that margin where a spare pin loads a register's output.

11. Speed grades
================

The block comes in two grades, built from one commit: the 1.0 GHz grade and
the 1.2 GHz grade, whose functional clock is 833 ps. A chip that runs its
depth processor faster swaps six instances of the 1.0 GHz grade for six of the
1.2 GHz grade. Everything that the chip's floorplan, power grid and clock
tree rest on is the same in both grades, so the swap changes only the clock
period and the views that the chip reads.

11.1 What stays and what differs
--------------------------------

The table lists what each grade keeps and sets.

.. table:: The two grades at the chip

   ==================================  ===============================  ===============================
   Item                                1.0 GHz grade                    1.2 GHz grade
   ==================================  ===============================  ===============================
   Function, latency, throughput       1,559 cycles, one pixel a clock  Same
   Outline, pins, M8 and M9 straps     259.2 x 129.6 um, 148 pairs      Same, judged by the drop-in
                                                                        check
   clk in func                         1,000 ps                         833 ps
   Stream budgets                      350 ps in and out                350 ps in and out
   rst_n budget in func, shift         500 ps, 500 ps                   420 ps, 500 ps
   Shift clock                         200 MHz                          200 MHz
   Input register lead (SS)            35 ps                            20 ps
   SRAM power for IR analysis          4.0 mW each                      4.8 mW each
   Clock offset between neighbours     +60.2 to -497.8 ps               +62.8 to -374.0 ps
   (section 2.3)
   Chip's IR share to the M9 pins      6.67 mV VDD, 7.06 mV VSS         4.80 mV VDD, 4.31 mV VSS
   (section 5.3)
   Spare clusters, scan flip-flops     32; 6,250 with 64 spares         41; 6,268 with 82 spares
   Views folder                        views/                           views/1g2/
   Sign-off configuration              kortrijk_spn                     kortrijk_spn_1g2
   ==================================  ===============================  ===============================

The cells, their places and the routing inside the block differ between the
grades. Both grades are built with the same flow and the same settings but
those of the table in the specification (section 1), so each grade has its
own netlist, SPEF, GDS and Liberty views, and the chip must read the views of
the grade that it places.

11.2 Swapping the grades
------------------------

The chip takes the GDS, the abstract LEF, the Liberty views, the netlists,
the SPEF and the scan chain list of the grade from its views folder. The LEF
of both grades is the same in every pin, obstruction and supply strap,
so the chip's placement, routing and power grid stand. The integration SDC of
each views folder applies its own grade by default (kortrijk_spn_grade), with
the grade's period and reset budget and the insertions measured on that
grade's views. The chip's clock tree balances to the mean register clock
arrival of the block, which ``scripts/drop_in.py`` holds within 10 ps of
release 1.4's at SS, TT and FF for each grade, so a tree balanced to one
grade needs no change for the other. The scan chains of the two grades hold
different numbers of flip-flops per chain, since the grades carry different
spare clusters, so a tester program reads the chain list of the grade that
it tests.
