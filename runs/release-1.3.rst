===========================================
Release 1.3
===========================================

Release 1.3 is run R7, the second build of a clock tree built for power. The
placed database of release 1.2 is kept unchanged by content, and the clock
tree stage and every stage after it ran again. The clock network of release
1.2 took 11.21 mW of the block's 57.74 mW on the workload at TT. The first
build, run R6, brought it to 4.28 mW and the block to 51.17 mW, but its
earliest stream input registers missed sign-off's port register rule by
2.1 ps, and its hold buffers rose from 1,464 to 2,593. R7 keeps R6's tree,
sets the input leaves one by one, and repairs hold with the delay cells and
a smaller last margin. It signs off with the input registers no longer
listed apart, 1,292 hold buffers, a clock network of 4.27 mW and a block of
50.91 mW. The total is lower by 98.4% of the clock saving, which stays a
miss (section 4). Each SRAM is counted in the Liberty views as sign-off
counts it.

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

The same report on the final database of R7 gives 4.272 mW
(r7_clock_power.txt), with two SLVT leaf buffers and one SLVT pad on the
input leaves of section 3.

3. Input register lead
======================

The stream budget counts from the mean clock arrival of the registers, and
the neighbour's output may change right after it. The input registers are
therefore clocked early by the specification's 35 ps, which the clock tree
check measures against the mean of the other port registers. Port registers
are those with a path from a stream input or rst_n, or to a stream output:
147 input registers and 162 others. Sign-off holds every port register within
50 ps of the mean clock arrival of all registers at every corner.

R6 padded its five input leaves last with whole BUFx2 buffers of about 22 ps,
to the nearest step. The lead came out at 36.2 ps, but the input registers
spread over 22.6 ps, and with the offset entry removed the first sign-off run
of R6 failed its clocks check at SS in func::

   fail port_skew/func/SS/clk: 0.052076 ns (at most 0.05), u_frontend.front_guide[113]$_DFF_P_/CLK
   at 0.2128, mean 0.2648; 13 of 316 port registers over

R6 therefore kept the input registers listed as clocked apart. R7 sets each
input leaf by itself on the mean arrival of its input registers, 26 ps before
the mean register clock on the estimate. Whole delay buffers come first,
never past the goal, and the rest is made up by the choice of the leaf
buffer in LVT or SLVT and of one more BUFx2 in LVT or SLVT or none,
whichever of the six lands nearest. The branches that hold input leaves are
balanced a step ahead, so that the leaves start before their goal. The
estimate's 26 ps allows for the 7.6 ps that extraction added to the lead of
R6 (28.6 ps on the tree stage's estimate, 36.2 ps extracted). The tree stage
now stops where an input register sits more than 36 ps before the mean
register clock on the estimate: the earliest input register of R6 moved
about 13 ps further from it in extraction. A tree stage with the lead set to
45 ps stopped there as it must (``input register 47.9 ps before the mean
register clock, over 36.0 ps``, trial T13 on R5's placed database).

The five input leaves of R7 landed within 3.7 ps of their goal of 258.4 ps:

.. table:: Input leaves of R7 on the tree stage's estimate, SS

   ========================  ==================  ==========  =========
   Leaf                      Leaf buffer         Extra pad   Arrival
   ========================  ==================  ==========  =========
   clkbuf_leaf_4_clk_regs    BUFx6f SLVT         BUFx2 LVT   259.0 ps
   clkbuf_leaf_1_clk_regs    BUFx6f LVT          BUFx2 LVT   260.8 ps
   clkbuf_leaf_7_clk_regs    BUFx6f LVT          none        258.4 ps
   clkbuf_leaf_10_clk_regs   BUFx4f SLVT         BUFx2 SLVT  256.5 ps
   clkbuf_leaf_5_clk_regs    BUFx4f LVT          none        254.7 ps
   ========================  ==================  ==========  =========

.. table:: Input register lead at SS

   ==========================  ===========  ===========  ===================  ============
   Database                    Parasitics   Lead         Input registers      Sign-off
                                                                              port skew
   ==========================  ===========  ===========  ===================  ============
   Release 1.2, final          Extracted    44.7 ps      215.3 to 223.5 ps    listed apart
   R6, clock tree stage        Estimated    28.6 ps      246.1 to 260.5 ps    -
   R6, final                   Extracted    36.2 ps      212.8 to 235.4 ps    52.1 ps, fail
   R7, clock tree stage        Estimated    29.4 ps      254.0 to 261.3 ps    -
   R7, final                   Extracted    36.6 ps      218.8 to 234.4 ps    44.9 ps, pass
   ==========================  ===========  ===========  ===================  ============

Extraction added 7.2 ps to the lead and widened the input registers' spread
from 7.3 to 15.6 ps. Sign-off's port skew of R7 is 44.9 ps at SS (front_guide[61] at 218.8 ps
against a mean of 263.7 ps), 26.1 ps at TT and 15.4 ps at FF, within 50 ps,
with 0 of 316 port registers over. The offset entry is removed from the
sign-off configuration. The margin at SS is 5.1 ps. The input leaves still
hang below the SLVT trunk, so at FF the lead on the other port registers
shrinks (design review R9), and the finer setting has two weaknesses that
the review lists (R13, R14).

4. Hold buffers and total power
===============================

R6 took back 0.36 mW of its clock saving of 6.93 mW. Its sign-off power by
instance puts that on the hold buffers (+0.25 mW) and the registers
(+0.14 mW). The hold buffers came from three repairs:

- The last hold repair's margin of 13 ps. A scan link inside one leaf has
  about 12 ps of hold at FF without a buffer, so after the ECO round of R6
  1,219 endpoints lay under 13 ps, 217 under 12 ps, 71 under 11.5 ps and 14
  under 11 ps (a census on R6's 6_eco.odb with its SPEF). Each of the 1,219
  got an HB4xp67.
- The global route repair. The platform bars the HB delay cells, and this
  repair did not free them as the tree stage and the ECO round do, so its
  191 hold buffers were BUFx2, at 0.72 uW each on the workload at TT against
  0.19 uW for an HB4xp67.
- The tree stage's repair at 11 ps on the estimate (994 in R6, 997 in R7).

R7 frees the delay cells in the global route repair and sets the last margin
at 11.5 ps, 1.5 ps above the +10 ps target, since the data reroute after the
repair took up to 1.3 ps from a repaired path in R3 (design review R15). The
repairs of R7 gave:

.. table:: Hold buffers by stage, R6 and R7

   ==========================  ===================  ===================
   Stage                       R6                   R7
   ==========================  ===================  ===================
   Clock tree, margin 11 ps    994 HB4xp67          997 HB4xp67
   Global route, margin 10 ps  191 BUFx2            97 HB4xp67
   ECO round, margin 11 ps     188 HB4xp67          127 HB4xp67
   Last repair                 1,220 HB4xp67 (13)   71 HB4xp67 (11.5)
   Total                       2,593                1,292
   ==========================  ===================  ===================

The last repair of R7 found 6 endpoints under 10 ps and 71 under 11.5 ps,
and left 0 under 10 ps and 14 under 11.5 ps after its reroute, so no second
round ran. Sign-off gives +10.9 ps of hold at FF in func and shift. By class
(scripts/buffer_report.tcl), the hold buffers sit on shift paths between
registers (742), scan links (192), logic paths (183), the stream and control
inputs (149), SRAM address and control (7), SRAM write data (6) and paths of
several classes (13).

.. table:: Power on the workload at TT by group, sign-off (mW)

   ==========================  =========  =========  =========
   Group                       R5r        R6r        R7r
   ==========================  =========  =========  =========
   Clock network               11.21      4.28       4.27
   Registers                   11.85      11.99      11.99
   Logic, hold buffers in it   6.75       6.98       6.73
   Hold buffers alone          0.34       0.59       0.30
   SRAMs, with 4 mW each       27.92      27.92      27.92
   Total                       57.74      51.17      50.91
   ==========================  =========  =========  =========

The hold buffers and the logic no longer take back any of the saving: the
logic is 0.02 mW under release 1.2's. The total is 6.83 mW lower, against a
clock saving of 6.94 mW, so the target "total lower by at least the clock
saving" is missed by 0.11 mW, all of it in the registers. A register's
internal power depends on the transition at its clock pin, which the smaller
LVT leaf buffers raised from 27.6 to 52.1 ps at TT (+1.2% for 6,186
registers). Faster leaves would take it back only at a higher total: the
tree stage with a leaf transition target of 40 ps in place of 60 ps (trial
T10 on R5's placed database, power on the workload's activity at TT with
estimated parasitics) gave the registers 0.11 mW less and the clock network
0.43 mW more. The miss is kept, with its cause, rather than met by a larger
total.

5. Runs
=======

Both builds ran in one clean clone of the repository, with an empty HOME and
``NUM_CORES=8``, by the calls below. The clone's build folder started from a
copy of the flow folder of release 1.2 in the same path, so that synthesis,
floorplan, pins, grid, scan flops and placement, whose inputs had not changed
since release 1.1, were found unchanged by content and not run again.

R6:

1. At commit 19d3d7b, ``make views NUM_CORES=8`` ran the clock tree stage
   (491 s), the route stage (2,925 s), extraction (40 s), the ECO round
   (2,393 s), the last hold repair (2,649 s), the GDS, pictures and views
   (749 s). At commit 44c5432 the integration SDC took the views' insertions,
   and ``make views-commit`` wrote the views again (R6v, 764 s).
2. At commit c7925bb, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
   VIEWS_RUN=release-1.3`` (1,684 s) gave ``SIGNOFF FAIL`` on the port skew of
   section 3. At commit 833bbaa, which lists the input registers as clocked
   apart, the record run (R6r, 887 s) and the release run (1,124 s) gave
   ``SIGNOFF PASS``.

R7, from R6's build folder, after trials T9 to T13 at the clock tree stage on
R5's placed database at 4 threads:

1. At commit 5514f95, ``make views NUM_CORES=8`` ran the clock tree stage
   (666 s), the route stage (2,337 s), extraction (20 s), the ECO round
   (2,077 s), the last hold repair (2,335 s), the GDS, pictures and views
   (771 s), 8,250 s in all. ``make views-manifest`` then failed, as it must,
   on the insertion delays of the integration SDC, and gave the views' own:
   257.2, 193.7 and 158.4 ps at SS, TT and FF. Two earlier starts of this
   run, at 5ff3b40 and eadf9a1, were stopped in the route stage, to correct
   the tree stage's comment (design review R12) and to add its stop.
2. At commit 30237da, which sets those insertions, ``make views-commit``
   found every flow stage unchanged and wrote the views again (843 s). Commit
   8de5fb4 adds the text views.
3. At commit 8de5fb4, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
   VIEWS_RUN=release-1.3`` found the flow and the views unchanged and ran the
   whole sign-off command (R7r) and every own check (1,708 s). Beside the own
   checks, ``signoff run signoff/kortrijk_spn.toml --release -j 6 --out
   build/signoff/release`` judged the same database and views against the
   record (1,040 s).

A first call of ``make signoff`` with ``SIGNOFF_FLAGS="--record --release"``
stopped at once, since the command writes the record only in a run of its
own (``SIGNOFF ERROR: CI and releases compare figures with the record; write
it in a run of your own``).

The record run::

   SIGNOFF PASS kortrijk_spn: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: bench_pixels_per_kcycle=1000 bench_latency_cycles=1559 synth_cells=27284 die_area_um2=33592
   core_area_um2=31390 cell_area_um2=4399.2 wire_length_um=2.1006e+05 power_mw=50.912 period_ns=1
   setup_slack_ns=0.13416 hold_slack_ns=0.010865 timed_endpoints=27100 exceptions=2 excepted_endpoints=0

It took 1,708 s with every own check, with rebuilt 7 of 7 (the committed LEF
and Liberty files equal those of the views stage) and the clocks check 10 of
10. The release run beside it gave ``SIGNOFF PASS kortrijk_spn: 29 passed;
not applicable: lock, frozen, antenna, levels, faults``, its record check
passing 16 of 16 figures.

The lock check was not applicable in the clone, which has no locked copy
beside it. In the working checkout, ``signoff run signoff/kortrijk_spn.toml
--only lock`` passed with the same limits file (3 of 3 items).

The own checks of the make run of step 3, on the same database and views:

.. table:: Own checks, release 1.3 (R7)

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   Four-state, RTL and netlist     pass, no unknown control output after reset
   Scan shift, final netlist       pass, 8 chains, 0 bits wrong
   Clock tree, SS, extracted       insertion 285.4 ps (limit 320), skew 66.6 ps (limit 80),
                                   input lead 36.6 ps (35 +- 10) (r7_clock_tree.txt)
   Pin match on the LEF            148 pairs
   Seam in the GDS                 148 pins joined on the pin layers and on the metal, 12 M8
                                   straps joined, no spacing miss
   Liberty views against macro     every port class within 10 ps at SS, TT and FF under four
                                   conditions; largest difference 0.0 ps (ideal ramp),
                                   1.7 ps (pair), 1.4 ps (integration SDC), 5.6 ps (300 ps,
                                   80 fF)
   Abutted pair, SS, TT, FF        no negative slack flat or with the views; every port
                                   class with the views within 2.6 ps of flat; boundary
                                   hold +140.6, +89.1 and +59.2 ps flat
   One instance with the           no negative slack in func and shift at SS, TT and FF;
   integration SDC                 worst hold +10.9 ps at FF
   Power and area of the views     six views, total and leakage within 0.00% of the
                                   analysis, area equal to the die
   SLVT share                      12.3% (limit 28%)
   Views manifest                  15 files, sources 30237da, run release-1.3
   Bad inputs                      16 cases, each rejected
   ==============================  ==========================================================

The chain of six instances (``make chain``) ran in CI at commit 636675b and
passed. The worst setup and hold paths are in r7_worst_paths.txt, the clock
tree check's excerpt in r7_clock_tree.txt, the clock power report in
r7_clock_power.txt (R5's and R6's in r5_clock_power.txt and
r6_clock_power.txt), and the pictures in r7_clock.png (tree), r7_route.png
and r7_units.png.

6. Figures
==========

The release runs of release 1.2 (R5r) and of the two builds of release 1.3
(R6r, R7r), each a whole run of the sign-off command, with the own checks'
figures where the command gives none, are compared below.

.. table:: Release 1.2 and the builds of release 1.3

   ================================  ============  ============  ============
   Figure                            R5r           R6r           R7r
   ================================  ============  ============  ============
   Clock network power, TT           11.21 mW      4.28 mW       4.27 mW
   Power on the workload, TT         57.74 mW      51.17 mW      50.91 mW
   Leakage, TT                       0.61 mW       0.58 mW       0.58 mW
   Clock buffers                     958           530           531
   Hold buffers                      1,464         2,593         1,292
   Standard cells                    29,928        30,249        28,949
   Cell area                         4,587.5 um2   4,526.1 um2   4,399.2 um2
   SLVT share                        15.0%         11.7%         12.3%
   Setup WNS, SS, func               +162.4 ps     +121.6 ps     +134.2 ps
   Hold WNS, FF, func and shift      +11.4 ps      +12.1 ps      +10.9 ps
   Hold WNS, TT                      +19.9 ps      +19.3 ps      +17.0 ps
   Latest clock sink, SS             286.0 ps      286.6 ps      285.4 ps
   Skew over every sink, SS          70.7 ps       73.9 ps       66.6 ps
   Input lead, SS                    44.7 ps       36.2 ps       36.6 ps
   Port skew, SS (sign-off)          listed apart  listed apart  44.9 ps
   Clock pin slew, TT (limit 60)     27.6 ps       52.2 ps       52.1 ps
   Static IR drop, VDD               1.29%         1.05%         1.05%
   ================================  ============  ============  ============

The worst setup path at SS is rst_n to the front end's gate_enable register,
as at release 1.2, whose 500 ps budget counts from the mean register clock.
The worst hold path at FF (+10.9 ps) is a shift path from the line buffer
into the window (hold_depth[54] to window[326]), whose capture register sits
32 ps later on the window's branch.

7. Not run
==========

Only the trials of sections 2 to 4 and the two builds were run. The three
different attempts at the clock power target were not needed, since the
first tree met it. The total power target is missed by 0.11 mW in R7. Its
cause, the registers' clock pin transition, was judged at the tree stage
(T10) and not built, since it raises the total. Fills of two delay buffers
for the input leaves and input branches balanced with no overshoot (design
review R13, R14) were not tried. The pair's shifted-clock trial and the
comparison of the integration SDC with the flow's constraints stand from R2
and were not repeated. CI was rehearsed through .ci/run on a clean clone
with an empty HOME at commit 636675b (exit 0 in 740 s) and at the landed head.
