===========================================
Release 1.5
===========================================

Release 1.5 adds a 1.2 GHz grade of the block, which a chip swaps in for the
1.0 GHz grade with no other change than its clock and its views, and builds
both grades from one commit. The 1.0 GHz grade was built as run R9 and
then as run R10, the 1.2 GHz grade as runs G1 to G3 and then as run G4; R10
and G4 are the release's builds (section 7). The RTL, the floorplan, the
pins and the power grid are those of release 1.4 in both.

1. Grades
=========

Make's variable GRADE picks the grade (1g0, the default, or 1g2). Each grade
has its own settings (flow/grades), build folder, views folder and sign-off
configuration. The shared SDC takes the period and the reset budget from the
mode's variables, and every flow stage hashes the grade's settings, so the
1.0 GHz grade was rebuilt as well.

.. table:: What the grades set

   ==========================  ==============  ==============
   Setting                     1.0 GHz grade   1.2 GHz grade
   ==========================  ==============  ==============
   clk in func                 1,000 ps        833 ps
   rst_n budget, func          500 ps          420 ps
   Input leaf lead, estimate   26 ps           12 ps
   Scan port budget, flow      350 ps          0 ps
   Spare cluster cover         20 um           18 um
   ==========================  ==============  ==============

2. Closing 1.2 GHz
==================

2.1 Synthesis
-------------

Synthesis with the ABC clock at 833 ps gave the same netlist as at 1,000 ps
(27,288 cells with the SRAMs, 14,742.5 um2 as Yosys counts the SRAMs), equal
line for line but for the source paths. The project's ABC script maps for
delay without reading the period, so the grade starts from the 1.0 GHz
grade's netlist and every difference below comes from the layout stages.

2.2 Placement by path class
---------------------------

The flow's own placed WNS is no guide: with the stream budget on scan_en it
is a scan_en path, which sign-off holds constant in func. Each class was
therefore timed on the placed database with sign-off's func constraints, at
SS with placement parasitics and an ideal clock (scripts/timing_classes.tcl),
and held against what the same class lost from placement to the sign-off
parasitics and tree in run R8. The early sign-off run on each placed
database passed its constraint checks (lock, placement, exceptions,
constrained, sdc) and does not time slack.

.. table:: Worst setup slack by class at SS, ps

   =========================  ======  ======  =====  ======  ======  ======  ======
   Class                      R8      R8      R8     G2      G3      G3      G3
                              placed  signed  loss   placed  placed  tree    routed
                                      off
   =========================  ======  ======  =====  ======  ======  ======  ======
   Registers, weighted sum    +198.7  +148.1  50.6   +73.9   +80.5   +52.4   +47.5
   Registers, divider         +266.9  +255.1  11.8   +178.9  +136.8  +100.8  +97.6
   Registers, gathers         +260.1  +240.4  19.7   +156.5  +156.8  +153.4  +148.9
   Registers, normalize       +212.4  +204.2  8.2    +88.7   +158.6  +136.4  +140.6
   Registers, sequencer       +323.5  +300.9  22.6   +161.3  +152.2  +128.4  +111.9
   To the SRAMs               +544.2  +489.9  54.3   +432.9  +435.9  +268.4  +326.2
   From the SRAMs             +585.1  +551.3  33.8   +435.3  +418.4  +380.9  +398.3
   Stream inputs              +240.3  +229.1  11.2   +60.6   +100.7  +41.2   +113.7
   Stream outputs             +461.2  +435.7  25.5   +285.0  +290.9  +214.5  +264.6
   rst_n                      +255.1  +37.5   217.6  +176.0  +239.5  +113.0  +147.1
   =========================  ======  ======  =====  ======  ======  ======  ======

The routed column is the detailed route with extracted parasitics
(5_route.odb, before the ECO round and the last hold repair), timed with
sign-off's func constraints and the built tree.

R8's columns are at 1,000 ps, so each holds 167 ps more than the same path at
833 ps. R8's rst_n loss is the two delay cells on its stem (section 3.2).
Every class of G2 and G3 had at least its R8 loss at placement. The worst
register path is the weighted sum's products (u_weighted_sum.weight to
early_rows, 19 cells deep), as at 1.0 GHz, and the worst input path is
in_valid to the clock gate enable and the idle counter of the front end.

2.3 Runs
--------

G1 stopped in the tree stage. The tree builder hung a cluster of clk_guide
registers at (147.6, 12.4) on a tap at (48.0, 40.8), and the leaf merge moved
the leaf buffer to its registers, so one wire crossed 100 um (117 ps) and the
slowest branch reached 357.5 ps, where the 1.0 GHz grade's reaches 304.4 ps.
The tree stage now moves every leaf more than 60 um from its driver to the
nearest tap of its branch that drives leaves, which took the slowest branch
to 309.8 ps. The same run stopped on its input lead, with the earliest input
register 28.5 ps before the mean register clock on the estimate, over the
27.7 ps that 5% of 833 ps less the extraction's 14 ps leaves, so the lead
went from 16 to 12 ps.

G2 stopped at global routing::

  [INFO RSZ-0094] Found 4427 endpoints with setup violations.
  [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (276, 177) usage=65535 limit=3300

The 4,427 endpoints were scan_en paths to the clock gates and the scan
enables, -123.6 ps after the tree with the stream budget of 350 ps on
scan_en, paths that sign-off never times (scan_en is held at 0 in func and
at 1 in shift). The grade's flow constraints now give the scan ports no
budget, and scan_en stays free for the shift hold repair. The placement then
no longer spent its timing repair on scan_en: the weighted sum gained 6.6 ps,
the normalize path 69.9 ps and the stream inputs 40.1 ps (G3 against G2).

G3 stopped twice at the end of placement on the spare reach, which is why
the placement check now leaves out repeaters on scan links (the tree stage
stitches the chains again and removes them) and the grade's cluster sites
cover 18 um in place of 20 um: a repeater on a scan link lay 67.1 um from
every cluster, and then a repeater of the scan_en tree near the scan pins
31.3 um. With both, the reach at placement is 24.8 um over 41 clusters.

G3 then ran to the GDS. Its ECO round left +47.0 ps of setup and +8.1 ps of
hold on the flow's timing, and the last hold repair took two rounds (5 and
then 2 endpoints under 10 ps) to +45.4 ps and +10.4 ps, with 30,479 cells
(4,577.7 um2, SLVT 11.7%), insertion 300.0 ps and skew 63.9 ps at SS on the
flow's estimate of the extracted tree. The mean register clock arrival,
measured as the views measure it on the final database, is 272.9, 205.1 and
167.2 ps at SS, TT and FF, within 0.9 ps of release 1.4's. Its views, own
checks, rehearsal and sign-off run were not run in this release's first
part, and its picture is runs/g3_units.png.

3. The 1.0 GHz grade, run R9
============================

R9 ran in the working checkout at 8 threads. Synthesis, floorplan, pins,
power grid and scan flops ran again, since their inputs now hold the grade's
settings, and gave the same netlist as release 1.4 but for its source paths.
The placement gave a database equal byte for byte to R8's, and ran again
once more after the placement's spare check changed (section 2.3), with the
same result. The tree stage, the routing, the ECO round and the last hold
repair ran again for the two changes below.

3.1 Distant leaves
------------------

The leaf move of section 2.3 took four leaves of this grade to nearer taps,
one of clk_regs 124.7 um from its tap. The slowest branch went from 304.4 to
308.9 ps on the estimate, the register skew from 49.6 to 41.8 ps, and the
input leaves sit 22.5 ps before the other port registers on the estimate
(25.9 ps in R8).

3.2 Reset hold
--------------

R8's last hold repair put two delay cells (190 ps at SS) on the rst_n stem,
ahead of both registers that rst_n reaches, and left the reset input +41.6 ps
of setup at SS in sign-off. On R8's final database with those two cells
removed, the reset register (u_frontend.reset, clocked after the mean
register clock) missed hold by 30.8 ps at FF and the clock gate enable
register (clocked before it) kept +22.2 ps. Before each hold repair the flow
now gives each register that rst_n reaches short of the margin delay cells
at its own data pin, so the stem stays bare. On that test database at
833 ps, two cells at the reset register gave +36.6 ps of hold at FF and
+152.4 ps of setup at the enable register. In R9 the tree stage put one cell
at the reset register and no later repair added one.

The cell's net took the cell's own name, because insert_buffer appends the
same number to both, and the workload simulation of the views stopped on it
(Verilator: instance has the same name as variable). The last hold repair of
R9 renamed such nets, and ran a second time for it. From R10 on the cells'
nets are named apart (section 7.3).

4. Spares and their pins
========================

The spare report now counts the cells over the 30 um reach. The table gives
the reach over registers and logic cells, the clock network aside, on the
placed and on the final database of each grade.

.. table:: Spare reach

   =====================  ========  ==========================  ========================
   Database               Clusters  Reach                       Cells over 30 um
   =====================  ========  ==========================  ========================
   R8, placed             32        26.1 um                     0
   R8, final              32        34.2 um (hold2912)          17, all hold buffers of
                                                                the last repair at the
                                                                west edge
   R9, placed             32        26.1 um (equal to R8's)     0
   R9, final              32        34.2 um (hold2392)          17, as in R8
   G3, placed             41        24.8 um without the scan    2, both repeaters on one
                                    link repeaters, 52.9 um     scan link, which the tree
                                    with them                   stage removes
   =====================  ========  ==========================  ========================

The spare that rehearsal E8 could not route to, spare_23_nor2_3, was traced on
R8's databases. After routing (5_route.odb) both M2 tracks over its output pin
were free. The ECO round's new wire of _00037_ covered the four access points
on the lower bar of the pin, and the last hold repair routed the tie net
spare_23_high over the upper bar, with a via to M3 whose M2 pad is the short
that E8's router reported. Both stages remove and route every data wire
again, and a pin with no net reserves no access point, so nothing kept them
off. The change stage now starts with a pin access check of every spare on
the final database (eco/scripts/spare_access.tcl), which counts the access
points of each pin that a change would connect and drops those that another
net's wire or via covers within the layer's spacing. It passes over the
spares it blocks by itself, and it fails when a register or logic cell is left
further than the stage's 60 um from a usable spare of some kind. The
hand-written pass-over file is gone.

.. table:: Spares blocked by the access check

   ========================  ===========  =========================
   Database                  Blocked      Worst reach to a usable
                                          spare of every kind
   ========================  ===========  =========================
   R8, routed (5_route.odb)  8 of 768     35.2 um (OR2)
   R8, final                 5 of 768     33.6 um (INV)
   R9, final                 7 of 768     33.3 um (OAI21)
   ========================  ===========  =========================

On R8's final database the check lists spare_23_nor2_3, and the rewiring of
E8 takes the same spares with the generated list as with the file. A copy of
the final database with a wire of a new net over every M2 track of the XNOR2
spares within 20 um of the west edge fails it (hold1824 74.5 um from the
nearest usable XNOR2), and that case is among the change stage's bad inputs.
The check models the router's access points approximately: it leaves out
end-of-line and minimum-step rules and the neighbouring cells' shapes, so a
spare that it passes can still be blocked.

5. Rehearsal on the 1.0 GHz grade, E9
=====================================

The rehearsal patch of release 1.4 ran through ``make metal-eco`` on R9's
final database. The access check blocked 7 spares, and the rewiring took
34 gates and one flip-flop as in E8, freed 3 gates and routed 81 nets (82 in
E8), with no routing violation after 885 s. The change configuration bounds
``nets_rerouted`` by the 81 nets and the 3 outputs of the freed gates, 84,
set before its judged run. The directed test fails on the released RTL and
passes on the changed RTL and netlist, and the stage's 5 bad inputs are
rejected.

Its sign-off run (``make metal-eco-signoff SIGNOFF_FLAGS=--record`` on the
sources of 54d8eae, 20 min) gave SIGNOFF FAIL with 27 checks passed: frozen passed on
the base layers, pins, outline and clock tree, and every goal of the change
but the two on hold, while the clocks check failed on R9's leaf (66.0 ps at
TT) and hold at FF is +5.2 ps on R9's scan_in[6] path against the change's
+10 ps. Both are R9's misses, which the change does not touch, and stand in
signoff/pending.

6. Sign-off of R9
=================

The views were written from R9's final database (``make views``, 822 s) and
committed (54d8eae). The first views run stopped in the workload simulation
on the reset hold net named like its cell (section 3.2). Its manifest then
failed on three stale logs of an earlier folder layout in the reused build
folder (liberty_ss.log and its TT and FF twins, which the manifest's pattern
matched before the new logs), which were removed by hand. A clean checkout
has none.

``signoff run signoff/kortrijk_spn.toml --record -j 8`` at 54d8eae (R9s,
18 min) gave SIGNOFF FAIL with 28 checks passed and one failed::

  FAIL  clocks       8 of 10 items passed, 368 s
          fail slew/func/TT: 65.805 ps (at most 60), u_weighted_sum.stage_beat[32]$_DFF_P_/CLK; 15 of 6250 pins over

The 15 pins hang on clkbuf_leaf_11_clk_sum, a BUFx8 at (208.4, 64.8) with
40 loads from (202, 48) to (217, 76), the same driver, place and loads as in
R8. The same pin read 44.7 ps in R8 (50.0 ps the worst of the block) and
65.8 ps in R9, so the leaf's routed wire, which the ECO round routes again
with every net, is the difference. It was not fixed in this run, and it
stands in signoff/pending.

Hold at FF is +5.3 ps in sign-off, on scan_in[6] to the first flip-flop of
chain 6 (u_weighted_sum.stage_weight[41], clocked 31 ps after the reference
register of the port budget), where the flow's last hold repair read
+10.9 ps over every path. Sign-off passes it (limit 0 ps), but the block
keeps +10 ps for the chip, so this is a miss of release 1.4's target. The
flow takes the port budgets' reference in a session with the slow and the
fast corner loaded, and sign-off at each corner alone, which was not
examined further.

.. table:: Sign-off figures of R9s against R8s

   =================================  ==============  ==============
   Figure                             R8s             R9s
   =================================  ==============  ==============
   Setup at SS, func                  +41.6 ps        +144.0 ps
   Setup at SS, shift                 +3.40 ns        +3.42 ns
   Hold at FF, func and shift         +11.0 ps        +5.3 ps
   Port skew at SS                    46.2 ps         40.0 ps
   Clock pin slew at TT               50.0 ps         65.8 ps
   Clock latency at SS                279.9 ps        278.9 ps
   Clock skew at SS                   67.9 ps         64.8 ps
   Total power at TT                  51.51 mW        51.51 mW
   Clock network                      4.73 mW         4.73 mW
   Registers                          12.08 mW        12.07 mW
   Logic                              6.78 mW         6.78 mW
   Leakage                            0.579 mW        0.579 mW
   IR drop                            1.09%           1.05%
   Cells, cell area                   30,206, 4,547   30,192, 4,544
   =================================  ==============  ==============

The setup figure is now the weighted sum's products, since rst_n has
+213.9 ps. The own checks ran beside it on the same database: four-state and
scan shift on the final netlist, the clock tree check (insertion 303.8 ps,
skew 64.8 ps, input lead 30.0 ps against 35 +- 10 ps), the views against the
macro (within 5.6 ps under four conditions at SS, TT and FF), the pair
(boundary hold +141.6, +89.2 and +59.2 ps and setup +499.6, +627.9 and
+699.8 ps at SS, TT and FF flat, every class within 10 ps with the views),
one instance with the integration SDC, the pin match, the seam, the power
and area of the views, the SLVT share, the manifest and the drop-in check
all passed. ``make check-bad-inputs`` rejected 17 of its 18 bad inputs: the
drop-in check's insertion case added 10.5 ps to the grade's own SS figure,
and R9's is 1.0 ps under release 1.4's, so the bad figure lay 9.5 ps from the
reference and passed. The case now sets the figure 10.5 ps above release
1.4's, whatever the grade's own, and ``make check-bad-inputs`` run again on
R9 rejected 18 of 18 (283.9 ps against 273.4 ps).

7. Second build of both grades, R10 and G4
==========================================

Both grades were built again from synthesis at 8 threads (R10) and
6 threads (G4), in the working checkout, for the three changes below. Their
synthesis, floorplan, placement and tree stages gave what R9 and G3 gave,
since the changes act only after the tree is built.

7.1 Port budgets with two corners loaded
----------------------------------------

The flow times the slow and the fast corner in one session, and the port
budgets count from the register that the sign-off SDC finds nearest the mean
clock arrival. In that session the means come out late. On R10's ECO round
database (6_eco.odb) the flow's reference register, spare_11_flop_1, read
279.6 ps at SS and 171.6 ps at FF, where sign-off's register with one corner
loaded read 257.3 ps and 159.0 ps, so every input's hold path launched 22.3
and 12.5 ps later in the flow than in sign-off. R9's scan_in[6] path, +10.9
ps in the flow and +5.3 ps in sign-off, is the same case. The table gives
the path to u_weighted_sum.stage_weight[41] on R10's first final database
at FF.

.. table:: scan_in[6] hold path at FF, first final database of R10

   ======================  ==================================  ============  =========
   Timing                  Reference register                  Its arrival   Slack
   ======================  ==================================  ============  =========
   Flow, SS and FF loaded  spare_11_flop_1                     169.5 ps      +18.0 ps
   Sign-off, FF alone      u_divider.stage_work[179]           157.1 ps      +5.9 ps
   ======================  ==================================  ============  =========

The SDC first tightened each budget by the reference register's offset from
the mean over both corners. That offset is measured against the same late
means, so it came to 0.2 ps and changed nothing. The last hold repair now
takes the reference register and its early arrival at each corner in a
session of its own (flow/scripts/port_reference.tcl) and moves every
input's minimum delay by the larger gap (-22.5 ps in R10, -2.7 ps in G4).

7.2 Clock pin slew
------------------

R10 gave R9's leaf again: clknet_leaf_11_clk_sum, a BUFx8 with 39 loads,
read 65.2 ps at TT on its 14 northern sinks after routing and 66.2 ps after
the ECO round, with 41.3 ps at the buffer. The global router gives leaf
clock nets the signal layers, since they end on M1 pins, and this one was
routed on M2 and M3 alone (23.9 and 48.1 um, 3.7 um of M4), the northern
group behind 11.6 um of M3. A larger buffer would leave that wire, and a
first R10 hold repair that gave the leaf a BUFx12f was stopped. The last
hold repair now measures every register and SRAM clock pin at TT in a
session of its own (flow/scripts/clock_slew.tcl) and splits each leaf over
55 ps: the sinks nearer its slowest pin than its buffer move to a second
buffer of the same cell at their centre, fed from the same net, and both
leaves and the net above are routed again with the data nets. In R10 it
moved 15 sinks to clkbuf_leaf_11_clk_sum_split, and the worst clock pin
then read 51.6 ps at TT. G4 had no leaf over 55 ps (49.5 ps).

7.3 Names and variables
-----------------------

The reset hold cells now get a net of their own name (reset_hold_net_N),
and the last hold repair fails on any net named like a cell in place of
renaming it. The SDC's loop over corners leaves its variable corner at the
global level, which overwrote the corner of the views' power session, so
that session's corner now has a name of its own.

7.4 Results
-----------

Both grades' views were written from commit c6af611, which holds their
insertions in the integration SDC, and committed (63b9afb). ``make signoff
SIGNOFF_FLAGS=--record`` ran for both grades side by side at 7 threads each
(R10s and G4s). R10s gave SIGNOFF PASS with 29 checks, and every own check of
the make run passed, ``make check-bad-inputs`` with 19 of 19. G4s gave
SIGNOFF OPEN with 28 checks passed, its one open item the port register
below::

  fail port_skew/func/SS/clk: 0.044169 ns (at most 0.04165),
    u_frontend.front_valid$_SDFF_PP0_/CLK at 0.2349, mean 0.279; 1 of 317 port registers over

The release run of the 1.0 GHz grade beside it (``signoff run
signoff/kortrijk_spn.toml --release -j 4`` at 63b9afb, R10r, 27 min) gave
SIGNOFF PASS with 30 checks, the record among them. No release run was made
for the 1.2 GHz grade, which is not signed off.

G4's own checks passed but the pair check, which gives the scan ports a
budget of 350 ps at 833 ps where the grade's flow constraints give none, and
read -296.2 ps on scan_en at SS (signoff/pending). Its bad inputs were
rejected 19 of 19.

.. table:: Sign-off figures of R10s and G4s against R9s

   =================================  ==============  ==============  ==============
   Figure                             R9s             R10s            G4s
   =================================  ==============  ==============  ==============
   Setup at SS, func                  +144.0 ps       +145.1 ps       +44.0 ps
   Setup at SS, shift                 +3.42 ns        +3.42 ns        +3.39 ns
   Hold at FF, func and shift         +5.3 ps         +11.0 ps        +7.1 ps
   Port skew at SS                    40.0 ps         40.9 ps         44.2 ps
   Clock pin slew at TT               65.8 ps         51.6 ps         49.0 ps
   Clock latency at SS                278.9 ps        281.7 ps        279.0 ps
   Clock skew at SS                   64.8 ps         64.4 ps         64.4 ps
   Total power at TT                  51.51 mW        51.52 mW        61.83 mW
   Clock network                      4.73 mW         4.74 mW         5.84 mW
   Registers                          12.07 mW        12.07 mW        14.51 mW
   Logic                              6.78 mW         6.79 mW         8.09 mW
   Leakage                            0.579 mW        0.579 mW        0.579 mW
   IR drop                            1.05%           1.05%           1.38%
   Cells                              30,192          30,281          30,472
   =================================  ==============  ==============  ==============

G4's power is 61.83 mW against the grade's 64.9 mW, and its energy on the
workload is 1,770.8 nJ against R10's 1,769.3 nJ. Its hold figure is an SRAM
data input (u_frontend.front_guide[109] to G0), where the last hold repair
left 2 endpoints under 10 ps after its two rounds; sign-off's limit is 0 ps
and the block's own +10 ps is missed. Neither G4 miss was worked on in this
release. The rehearsals of the metal-only change on R10 and G4 (E10, E11)
followed the own checks. E10 rewired 34 gates and one flip-flop, routed 81
nets in 592 s, and its directed test failed in the make run on the netlist
("Verilator could not build the bench"), because scripts/eco_directed.sh
works in build/eco_directed/ whatever the grade and E11 ran the same test
beside it. Run alone on E10's netlist, both cases passed. E11 rewired the
same 34 gates and one flip-flop on G4's spares and routed 83 nets in 548 s
with no violation, and its directed test failed on the netlist in the same
way, beside E10's. The sign-off runs of E10 and E11 had not finished when
this record was written.

7.5 Figures of the views for the chip
-------------------------------------

The integration notes give the chip the figures of the views in views/ and
views/1g2/, those of R10 and G4. They are read from the logs of the own
checks of the make runs R10s and G4s (build/views/logs and
build/1g2/views/logs), from the sign-off reports of R10r and G4s, and from
the scripts below, run on 2026-12-27 on the placed and final databases from
which the views were written. No flow stage, view or check ran again.

- scripts/spare_report.tcl on 3_place.odb and 6_final.odb of each grade
- scripts/buffer_report.tcl on 6_final.odb of each grade
- eco/scripts/spare_access.tcl on 6_final.odb of each grade, writing its
  list outside the build folder
- the slew at port clk, read in an OpenSTA session at SS that loads the
  views' netlist, SPEF and integration SDC as ``make check-integration``
  does

The offset that the boundary allows between neighbours comes from the pair
check, two instances timed flat with the views' netlist and SPEF. The table
gives the boundary class of each corner.

.. table:: Boundary paths of two abutted instances, flat (R10 and G4 checks)

   ======  ==================  ==================  =================  =================
   Corner  R10 setup           R10 hold            G4 setup           G4 hold
   ======  ==================  ==================  =================  =================
   SS      +497.8 ps           +143.1 ps           +374.0 ps          +144.7 ps
   TT      +628.2 ps           +90.5 ps            +499.6 ps          +93.3 ps
   FF      +700.3 ps           +60.2 ps            +564.8 ps          +62.8 ps
   ======  ==================  ==================  =================  =================

The worst boundary endpoints are the east instance's gate_enable (setup) and
front_guide[32] (hold) in R10, and front_guide[113] (setup at SS) and
front_guide[29] (hold at FF) in G4. With the Liberty views in place of the
netlists, every class of either pair reads within 0.9 ps of flat.

One instance timed with the integration SDC of its folder
(``make check-integration``) gave the slack below.

.. table:: One instance with the integration SDC (R10 and G4 checks)

   =====  ======  ==========  =========  ============  ============
   Grade  Corner  func setup  func hold  shift setup   shift hold
   =====  ======  ==========  =========  ============  ============
   R10    SS      +145.1 ps   +12.1 ps   +4,214.8 ps   +36.0 ps
   R10    TT      +301.3 ps   +12.9 ps   +4,301.3 ps   +19.3 ps
   R10    FF      +345.9 ps   +11.0 ps   +4,345.9 ps   +11.6 ps
   G4     SS      +44.0 ps    +25.5 ps   +3,504.6 ps   +34.8 ps
   G4     TT      +215.7 ps   +18.9 ps   +3,563.8 ps   +19.3 ps
   G4     FF      +261.4 ps   +7.1 ps    +3,598.0 ps   +11.8 ps
   =====  ======  ==========  =========  ============  ============

``make check-liberty`` compares each corner's views with the flat macro under
four port conditions. The largest difference over every port and figure of a
condition is given below, at SS, TT and FF.

.. table:: Views against the routed macro (R10 and G4 checks)

   ===============  ==================  ==================
   Condition        R10                 G4
   ===============  ==================  ==================
   Ideal ramp       0.0, 0.0, 0.0 ps    0.0, 0.0, 0.0 ps
   Abutted pair     0.2, 0.1, 0.1 ps    0.2, 0.1, 0.2 ps
   Integration SDC  0.9, 0.8, 0.8 ps    0.9, 0.9, 1.0 ps
   Slow             5.6, 5.6, 5.6 ps    5.6, 5.6, 5.6 ps
   ===============  ==================  ==================

The pair condition took partner output slews of 4.0 to 64.7 ps and partner
input loads of 0.57 to 5.79 fF in R10, and 4.0 to 68.9 ps and 0.57 to
6.34 fF in G4. The clk pin's capacitance in the SS views is 1.39 fF in both
grades, and a BUFx2_ASAP7_75t_L drives it with an edge of 13.4 ps at SS.

The views' power comes from the views stage of each grade
(flow/scripts/views_power.tcl, logs/power_CORNER.log), and
``make check-power`` read every view back within 0.00% of it, with its area
equal to the die.

.. table:: Power in the Liberty views

   =====  ======  ========  =========  ========  ========  ========  ===========
   Grade  Corner  Internal  Switching  Leakage   SRAMs     Total     clk energy
                                                 added               per edge
   =====  ======  ========  =========  ========  ========  ========  ===========
   R10    SS      23.62 mW  6.47 mW    1.005 mW  16.00 mW  47.10 mW  23,048 fJ
   R10    TT      25.97 mW  8.37 mW    0.579 mW  16.00 mW  50.91 mW  25,167 fJ
   R10    FF      30.97 mW  10.85 mW   0.554 mW  16.00 mW  58.37 mW  28,907 fJ
   G4     SS      28.42 mW  7.80 mW    1.006 mW  19.21 mW  56.43 mW  23,085 fJ
   G4     TT      31.25 mW  10.08 mW   0.579 mW  19.21 mW  61.12 mW  25,214 fJ
   G4     FF      37.27 mW  13.07 mW   0.554 mW  19.21 mW  70.10 mW  28,967 fJ
   =====  ======  ========  =========  ========  ========  ========  ===========

The sign-off power of R10r (equal to R10s) and G4s at TT, and their static
IR drop per rail, are given below.

.. table:: Sign-off power and IR drop

   ==========================  ==================  ==================
   Figure                      R10r                G4s
   ==========================  ==================  ==================
   Clock network               4.74 mW             5.84 mW
   Registers                   12.07 mW            14.51 mW
   SRAMs                       27.93 mW            33.39 mW
   Logic                       6.79 mW             8.09 mW
   Total                       51.52 mW            61.83 mW
   Leakage, in the total       0.579 mW            0.579 mW
   IR drop, VDD                1.05% (7.33 mV)     1.31% (9.20 mV)
   IR drop, VSS                0.99% (6.94 mV)     1.38% (9.69 mV)
   Worst slew                  272.0 ps at FF      265.2 ps at SS
   DRC markers in stock rules  35,820              36,346
   ==========================  ==================  ==================

R10's worst slew is the scan_en pin of u_guidance_delay.unpack_guide[15],
and G4's the chain 3 end wire into scan_out_3_gate. The DRC deck ran on 68
of the die's 338 windows in both runs.

The spare and buffer reports give the figures below.

.. table:: Spares and hold buffers of R10 and G4

   ========================================  ====================  ====================
   Figure                                    R10                   G4
   ========================================  ====================  ====================
   Spare clusters                            32                    41
   Reach, placed                             26.1 um               52.9 um with the
                                                                   scan link repeaters
   Reach, final                              34.2 um (hold2399)    31.0 um (hold3256)
   Cells over 30 um, final                   17                    2
   Spares blocked by the access check        7 of 768              9 of 984
   Worst reach to a usable spare, final      35.2 um (BUF)         40.6 um (NAND2)
   Spare flip-flops' clock power, TT         0.073 mW              0.113 mW
   Spare leakage, gates and flip-flops       0.81 and 0.17 uW      1.03 and 0.21 uW
   Hold buffers, stream and control inputs   189                   246
   Hold buffers in all                       1,621                 1,542
   ========================================  ====================  ====================

The rehearsal steps of E10 and E11 in the make runs R10s and G4s, at
7 threads, took the times below, in seconds. Their access step ran on the
final database of each grade.

.. table:: Steps of the rehearsals E10 and E11 (s)

   =====  ======  ======  =========  =====  ========  =======  =====  ===  =======
   Run    Access  Source  Synthesis  Cones  Rewiring  Routing  Views  GDS  Picture
   =====  ======  ======  =========  =====  ========  =======  =====  ===  =======
   E10    42.5    0.9     37.6       21.5   3.1       592.3    59.1   7.3  8.4
   E11    55.0    0.9     42.6       19.7   3.8       548.0    63.6   8.3  13.0
   =====  ======  ======  =========  =====  ========  =======  =====  ===  =======

On the flow's timing of each changed database, the changed registers have
the slack below, and the block's hold at FF is +11.0 ps (E10) and +7.2 ps
(E11).

.. table:: Changed registers of E10 and E11

   ===================================  ===========  ==========  ===========  ==========
   Register                             E10 setup    E10 hold    E11 setup    E11 hold
                                        at SS        at FF       at SS        at FF
   ===================================  ===========  ==========  ===========  ==========
   u_sequencer.row_end                  +419.0 ps    +72.5 ps    +278.0 ps    +111.0 ps
   u_divider.quotient_reinject          +738.7 ps    +32.1 ps    +598.9 ps    +21.2 ps
   New register, on a spare flip-flop   +562.6 ps    +122.9 ps   +451.1 ps    +83.2 ps
   ===================================  ===========  ==========  ===========  ==========
