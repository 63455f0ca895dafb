===========================================
Release 1.3
===========================================

Release 1.3 is run R6. The placed database of release 1.2 is kept unchanged by
content, and the clock tree stage and every stage after it ran again with a
tree built for power. The clock network of release 1.2 took 11.2 mW of the
block's 57.7 mW on the workload at TT. At release 1.3 it takes 4.28 mW, and
the block 51.17 mW. The stream input registers are clocked 36.2 ps before the
mean of the other port registers at SS on extracted parasitics, but their
earliest ones miss sign-off's port register rule by 2.1 ps, so the sign-off
configuration still lists them as clocked apart. Each SRAM is now counted in
the Liberty views as sign-off counts it.

1. Clock power of release 1.2
=============================

The clock power report (scripts/clock_power.tcl, ``make clock-power``) walks
the tree from the clk pin and gives each clock cell a level and a branch. It
times the database at TT with only the clock toggling, every gated clock on
every cycle as in the workload, and splits each net's switching power between
its wire and its load pins by capacitance. Run on the final database of
release 1.2 with extracted parasitics, it gives 11.18 mW for the clock network,
against sign-off's 11.21 mW, whose figure also holds the port net of clk.

.. table:: Clock network power of release 1.2 by level, TT, extracted (mW)

   ========  =====  ========  =====  ==========  =========  ==========  =====  ======
   Level     Cells  Internal  Wire   Buffer      Dummy      Register    SRAM   Total
                                     pins        loads      pins        pins
   ========  =====  ========  =====  ==========  =========  ==========  =====  ======
   Trunk     2      0.015     0.019  0.005       0.000      0.000       0.000  0.039
   Gates     7      0.009     0.003  0.006       0.000      0.000       0.000  0.018
   Branch    135    1.044     0.273  0.431       0.000      0.000       0.000  1.747
   Leaf      558    4.393     0.507  0.000       0.259      1.492       0.000  6.650
   Padding   247    2.195     0.018  0.154       0.000      0.000       0.000  2.374
   Detour    12     0.100     0.025  0.015       0.000      0.000       0.000  0.139
   SRAM pin  4      0.028     0.001  0.000       0.000      0.000       0.049  0.077
   Dummy     386    0.130     0.000  0.000       0.000      0.000       0.000  0.130
   Total     1,351  7.913     0.845  0.610       0.259      1.492       0.049  11.176
   ========  =====  ========  =====  ==========  =========  ==========  =====  ======

The switching into the clock gates' own pins (0.008 mW) is in the total. The
internal power of the clock buffers is 71% of the network. Every buffer was an
SLVT BUFx12, which takes about 7.9 uW at TT from the clock alone, whatever it
drives: the 558 leaf buffers drove 11 registers each on average, and the 247
padding buffers drove one buffer input each. The wires take 0.85 mW (8%) over
12.1 mm, so clock wiring layers and spacing were left as they were. The
registers' own clock pin power (7.03 mW with the data held) is the same for
any tree.

By branch, the guidance delay's 2,819 sinks took 5.13 mW and the other seven
branches 0.09 to 1.51 mW each (section 2 gives every branch). The clock wires
of release 1.2 by layer were 3,050 um on M2, 3,711 um on M3, 2,374 um on M4,
2,284 um on M5, 647 um on M6 and 61 um on M7, 12.1 mm in all.

2. The tree
===========

The breakdown puts nearly all of the power in the buffers themselves, so the
tree was changed where it holds the most buffers and the largest ones. Each
change and its reason is below. flow/scripts/cts.tcl and
flow/scripts/clock_tree.tcl hold them.

- Leaf clusters. The builder clusters at most its fanout limit of registers on
  a leaf, and the same limit ends its H-tree. Raised to 24 or 16 for larger
  leaves, it also let one H-tree buffer drive up to 24 leaf buffers across the
  die: the free-running branch then spread from 206 to 315 ps (trials T2, T3
  below). The fanout limit therefore stays at 8, and after the build, sibling
  leaves on one H-tree net are merged while the merged leaf holds at most 40
  registers within 30 um. A register clock pin is 0.46 fF at SS, so such a
  leaf is about 40 fF with its wire.
- Buffer sizes. Each leaf buffer is the smallest LVT buffer of BUFx4f,
  BUFx6f, BUFx8 and BUFx12f whose output transition stays within 60 ps at
  SS, which keeps the register clock pins inside sign-off's 60 ps at TT. The
  levels above the leaves set the insertion delay. There the LVT BUFx12f is
  faster than the SLVT BUFx12 at the same loads (20.3 against 23.4 ps at
  5 fF, SS) for two thirds of its internal power, and an SLVT BUFx12 is kept
  only where BUFx12f misses 60 ps. A tree sized down to BUFx4f at every level
  reached 357.5 ps before balance (trial T1a).
- Padding. Early branches and leaves are padded with single LVT BUFx2 cells,
  about 22 ps each at SS for 0.43 fJ a cycle against 3.7 fJ for an SLVT
  BUFx12. With the larger leaves there are fewer leaves to pad.
- Dummy loads. The builder adds inverters as dummy loads to even out its
  H-tree branches. The tree is balanced afterwards on the sink arrivals, so
  they only added load (0.39 mW with their pin switching) and are removed.

The gates stay beside their branch roots, the scan chains are stitched again
in clock leaf order, and the hold repair is unchanged.

Every idea was judged at the clock tree stage on R5's placed database, at 4
threads (8 for T1), with the clock power report on the stage's database. The
trials are listed below, on estimated parasitics, with timing at SS and power
at TT.

.. table:: Clock tree trials on the placed database of release 1.2

   =====  ===================================  =========  ======  =======  =======  =======  ========
   Trial  Leaves                               Latest     Skew    Padding  Clock    Hold     Clock
                                               sink                        buffers  buffers  power
   =====  ===================================  =========  ======  =======  =======  =======  ========
   T1     Builder's, fanout limit 8            (316.7)    -       (735)    -        -        -
   T2     Builder's, fanout limit 24           314.7      108.9   191      -        -        -
   T3     Builder's, fanout limit 16           319.0      112.9   250      -        -        -
   T6     Merged, 16 within 20 um              298.6      45.4    332      1,000    1,101    5.68 mW
   T4     Merged, 24 within 20 um              298.1      52.6    259      787      1,063    5.13 mW
   T5     Merged, 32 within 25 um              297.3      51.4    128      546      1,030    4.69 mW
   T7     T5, dummy loads removed              298.0      49.7    154      572      1,026    4.49 mW
   T8     Merged, 40 within 30 um, dummy       297.2      49.6    154      530      994      4.39 mW
          loads removed
   =====  ===================================  =========  ======  =======  =======  =======  ========

Latest sink and skew are those before repair, at SS in ps. Clock buffers
count every buffer of the tree, and hold buffers those of the stage's repair.
Release 1.2 had 958 clock buffers and 1,030 hold buffers at this stage.

T1 stopped before its leaf balance, with the slowest branch at 316.7 ps and
735 padding buffers in the first round. T2 and T3 were stopped before their
repair. The release tree is T8's, which the clock tree stage of R6 built again
at 8 threads with the same figures.

The clock power report on the final database of R6 (6_final.odb, extracted)
gives the breakdown below, against that of release 1.2 in section 1.

.. table:: Clock network power of release 1.3 by level, TT, extracted (mW)

   ========  =====  ========  =====  ==========  =========  ==========  =====  ======
   Level     Cells  Internal  Wire   Buffer      Dummy      Register    SRAM   Total
                                     pins        loads      pins        pins
   ========  =====  ========  =====  ==========  =========  ==========  =====  ======
   Trunk     2      0.015     0.016  0.003       0.000      0.000       0.000  0.035
   Gates     7      0.009     0.003  0.010       0.000      0.000       0.000  0.022
   Branch    135    0.782     0.205  0.245       0.000      0.000       0.000  1.232
   Leaf      227    0.579     0.533  0.000       0.000      1.492       0.000  2.604
   Padding   154    0.163     0.008  0.074       0.000      0.000       0.000  0.252
   Detour    8      0.046     0.019  0.008       0.000      0.000       0.000  0.073
   SRAM pin  4      0.012     0.001  0.000       0.000      0.000       0.049  0.062
   Total     537    1.607     0.784  0.340       0.000      1.492       0.049  4.280
   ========  =====  ========  =====  ==========  =========  ==========  =====  ======

The internal power of the clock buffers fell from 7.91 to 1.61 mW, and the
network from 11.18 to 4.28 mW (-62%). The register clock pins (1.49 mW) are
now a third of the network. The clock wires are 11.0 mm (2,999 um on M2,
3,938 on M3, 1,773 on M4, 1,631 on M5, 677 on M6, 29 on M7), 1.1 mm less than
at release 1.2.

.. table:: Clock cells by cell and role, releases 1.2 and 1.3

   ========================  ====================  ====================
   Role                      Release 1.2           Release 1.3
   ========================  ====================  ====================
   Trunk                     2 BUFx12 SLVT         2 BUFx12 SLVT
   Branch                    135 BUFx12 SLVT       134 BUFx12f LVT,
                                                   1 BUFx12 SLVT
   Leaf                      558 BUFx12 SLVT       116 BUFx4f, 103 BUFx6f,
                                                   8 BUFx8, all LVT
   Padding                   247 BUFx12 SLVT       154 BUFx2 LVT
   Detour                    12 BUFx12 SLVT        8 BUFx12f LVT
   SRAM clock pins           4 BUFx12 SLVT         4 BUFx6f LVT
   Dummy loads               386 inverters         none
   Clock gates               7 ICGx2               7 ICGx2
   ========================  ====================  ====================

.. table:: Clock network power by branch, TT, extracted

   ======================  ======  ===========  ===========
   Branch                  Sinks   Release 1.2  Release 1.3
   ======================  ======  ===========  ===========
   Free-running            309     0.842 mW     0.266 mW
   Divider                 557     0.763 mW     0.317 mW
   Front end               11      0.093 mW     0.029 mW
   Gathers                 984     1.508 mW     0.686 mW
   Guidance delay          2,819   5.132 mW     1.808 mW
   Line buffer             121     0.742 mW     0.162 mW
   Weighted sum            605     0.857 mW     0.360 mW
   Window                  784     1.198 mW     0.616 mW
   Trunk                   0       0.039 mW     0.035 mW
   ======================  ======  ===========  ===========

3. Input register lead
======================

The stream budget counts from the mean clock arrival of the port registers,
and the neighbour's output may change right after it. The input registers are
therefore clocked early by the specification's 35 ps. Until release 1.2 the
lead was set on the latest sink of the input leaves, and came out at 53 ps on
extracted parasitics. The tree stage now pads the input leaves last, to the
nearest step, up to 30 ps before the mean of the other port registers, as the
clock tree check measures it. Port registers are those with a path from a
stream input or rst_n, or to a stream output: 147 input registers and 162
others.

.. table:: Input register lead at SS

   ==========================  ===========  ===========  ===========
   Database                    Parasitics   Lead         Range of the inputs
   ==========================  ===========  ===========  ===========
   Release 1.2, final          Extracted    44.7 ps      215.3 to 223.5 ps
   Release 1.3, clock tree     Estimated    30.5 ps      246.1 to 260.5 ps
   Release 1.3, route          Extracted    35.8 ps      215.4 to 236.8 ps
   Release 1.3, final          Extracted    36.2 ps      212.8 to 235.4 ps
   ==========================  ===========  ===========  ===========

The lead lands on the specification's 35 ps within 1.2 ps, and the clock tree
check holds it there. Sign-off, however, holds every port register within
50 ps of the mean clock arrival of all registers (264.8 ps at SS), and the
input registers spread over 22.6 ps around their own mean. With the offset
entry removed, the first sign-off run failed its clocks check at SS in func::

   fail port_skew/func/SS/clk: 0.052076 ns (at most 0.05), u_frontend.front_guide[113]$_DFF_P_/CLK
   at 0.2128, mean 0.2648; 13 of 316 port registers over

At TT and FF the port skew was 30.5 and 18.3 ps, and in shift the limit is
250 ps. The earliest 13 input registers would need 2.1 ps more delay. That
takes a pad on the earliest input leaves or a lead set against the earliest
input register rather than the mean, and so a new tree and route, which was
not run. The stream input registers are therefore listed again in the
sign-off configuration as clocked apart ([[timing.offset]]), with these
figures, and the item is open. The same input leaves hang below the SLVT
trunk, whose wire delay does not scale with the corner, so at FF the lead
on the other port registers shrinks (design review R9).

4. Runs
=======

Release 1.3 was built in one clean clone of the repository, with an empty
HOME and ``NUM_CORES=8``, by the calls below. The clone's build folder started
from a copy of the flow folder of release 1.2 in the same path, so that
synthesis, floorplan, pins, grid, scan flops and placement, whose inputs had
not changed since release 1.1, were found unchanged by content and not run
again.

1. At commit 19d3d7b, ``make views NUM_CORES=8`` ran the clock tree stage
   (491 s), the route stage (2,925 s), extraction (40 s), the ECO round
   (2,393 s), the last hold repair (2,649 s), the GDS and pictures, and the
   views (749 s). ``make views-manifest`` then failed, as it must, on the
   insertion delays of the integration SDC, and gave the views' own: 258.3,
   194.7 and 159.3 ps at SS, TT and FF.
2. At commit 44c5432, which sets those insertions and adds the clock tree
   picture, ``make views-commit`` found every flow stage unchanged, drew the
   pictures and ran the views stage again for the new source line (R6v,
   764 s). Commit c7925bb adds the text views.
3. At commit c7925bb, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
   VIEWS_RUN=release-1.3`` found the flow and the views unchanged and ran the
   whole sign-off command and every own check (1,684 s). The command gave
   ``SIGNOFF FAIL kortrijk_spn (not signed off): 27 passed; failed: clocks``
   on the port skew of section 3. Every own check passed, and every one
   rejected its bad input (16 cases).
4. At commit 833bbaa, which lists the input registers again as clocked apart,
   ``signoff run signoff/kortrijk_spn.toml --record -j 8`` (R6r) and, beside
   it, ``signoff run signoff/kortrijk_spn.toml --release -j 6 --out
   build/signoff/release`` judged the same database and views. Both read the
   figures of runs/signoff.csv that the record run of step 3 had written.

The record run of step 4::

   SIGNOFF PASS kortrijk_spn: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: bench_pixels_per_kcycle=1000 bench_latency_cycles=1559 synth_cells=27284 die_area_um2=33592
   core_area_um2=31390 cell_area_um2=4526.1 wire_length_um=2.1087e+05 power_mw=51.17 period_ns=1
   setup_slack_ns=0.12155 hold_slack_ns=0.012085 timed_endpoints=27100 exceptions=2 excepted_endpoints=0

It took 887 s, with rebuilt 7 of 7 (the committed LEF and Liberty files equal
those of the views stage) and the clocks check 10 of 10, its port skew at SS
19.0 ps over the 168 port registers that it holds. The release run beside it
gave ``SIGNOFF PASS kortrijk_spn: 29 passed; not applicable: lock, frozen,
antenna, levels, faults`` in 1,124 s, its record check passing 16 of 16
figures. The lock check was not applicable in the clone, which has no locked
copy beside it. In the working checkout, ``signoff run
signoff/kortrijk_spn.toml --only lock`` passed with the same limits file
(3 of 3 items).

The own checks of the make run of step 3, on the same database and views:

.. table:: Own checks, release 1.3

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   Four-state, RTL and netlist     pass, no unknown control output after reset
   Scan shift, final netlist       pass, 8 chains, 0 bits wrong
   Clock tree, SS, extracted       insertion 286.6 ps (limit 320), skew 73.9 ps (limit 80),
                                   input lead 36.2 ps (35 +- 10) (r6_clock_tree.txt)
   Pin match on the LEF            148 pairs
   Seam in the GDS                 148 pins joined on the pin layers and on the metal, 12 M8
                                   straps joined, no spacing miss
   Liberty views against macro     every port class within 10 ps at SS, TT and FF under four
                                   conditions; largest difference 0.0 ps (ideal ramp),
                                   1.7 ps (pair), 1.4 ps (integration SDC), 5.6 ps (300 ps,
                                   80 fF)
   Abutted pair, SS, TT, FF        no negative slack flat or with the views; every port
                                   class with the views within 2.7 ps of flat; boundary
                                   hold +142.1, +89.6 and +59.5 ps flat
   One instance with the           no negative slack in func and shift at SS, TT and FF;
   integration SDC                 worst hold +12.1 ps at FF
   Power and area of the views     six views, total and leakage within 0.00% of the
                                   analysis, area equal to the die
   SLVT share                      11.7% (limit 28%)
   Views manifest                  15 files, sources 44c5432, run release-1.3
   Bad inputs                      16 cases, each rejected, the new lead case with
                                   ``FAIL  input register lead off its target``
   ==============================  ==========================================================

The chain of six instances (``make chain``) ran in CI at commit 44c5432 and
passed. The worst setup and hold paths are in r6_worst_paths.txt, the clock
power reports before and after in r5_clock_power.txt and r6_clock_power.txt,
and the pictures of the old and new tree in r5_clock.png and r6_clock.png,
with the routed layout in r6_route.png and its units in r6_units.png.

5. Figures
==========

The release run of release 1.2 (R5r) and that of release 1.3 (R6r), both
whole runs of the sign-off command, with the own checks' figures where the
command gives none, are compared below.

.. table:: Releases 1.2 and 1.3

   ================================  ================  ================
   Figure                            R5r               R6r
   ================================  ================  ================
   Clock network power, TT           11.21 mW          4.28 mW
   Power on the workload, TT         57.74 mW          51.17 mW
   Registers, logic (power groups)   11.85, 6.75 mW    11.99, 6.98 mW
   Leakage, TT                       0.61 mW           0.58 mW
   Clock buffers                     958               530
   Hold buffers                      1,464             2,593
   Standard cells                    29,928            30,249
   Cell area                         4,587.5 um2       4,526.1 um2
   SLVT share                        15.0%             11.7%
   Setup WNS, SS, func               +162.4 ps         +121.6 ps
   Hold WNS, FF, func and shift      +11.4 ps          +12.1 ps
   Hold WNS, TT                      +19.9 ps          +19.3 ps
   Latest clock sink, SS             286.0 ps          286.6 ps
   Skew over every sink, SS          70.7 ps           73.9 ps
   Input lead, SS                    44.7 ps           36.2 ps
   Clock pin slew, TT (limit 60)     27.6 ps           52.2 ps
   Static IR drop, VDD               1.29%             1.05%
   ================================  ================  ================

The worst setup path at SS is rst_n to the front end's gate_enable register,
as at release 1.2, whose 500 ps budget counts from the mean register clock.
Its slack is 40.8 ps lower than at release 1.2, and the reason was not traced
(the register is on the free-running branch, whose arrivals changed with the
tree). The worst hold path at FF is a scan link inside the
guidance pipeline (stage_guide[0][559] to stage_guide[0][566]).

The clock saving of 6.93 mW came back 0.36 mW short in the total: the
registers rose by 0.14 mW and the logic by 0.23 mW. The buffer report
(scripts/buffer_report.tcl) puts the 2,593 hold buffers on scan links
(1,133), shift paths between registers (1,002), logic paths (187), the stream
and control inputs (150), SRAM write data (65), SRAM address and control (7)
and paths of several classes (49). The last hold repair found 1,219 endpoints
between 10 and 13 ps after the ECO round and gave each a delay cell. Inside a
larger leaf, with slower LVT edges, more scan links and shift paths fall just
under its 13 ps margin. This is the target that the release misses: the
total is lower by 95% of the clock saving. A tree that balances on hold, or
chains stitched with fewer links across leaves, was not tried.

6. Not run
==========

Only the trial of section 2 and one tree were built. The three different
attempts at the clock power target were not needed, since the first release
tree met it. The miss on the total power and the port skew of the earliest
input registers each need the tree stage and everything after it again
(about 2.5 hours), which was not run. The pair's shifted-clock trial and the
comparison of the integration SDC with the flow's constraints stand from R2
and were not repeated. The comment of the tree stage on the BUFx8 (design
review R12) stays until the next change of that stage. CI was rehearsed
through .ci/run on a clean clone with an empty HOME at commit 44c5432 (exit 0
in 728 s) and at the landed head.
