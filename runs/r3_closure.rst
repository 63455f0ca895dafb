===================================================
R3: hold repair by cause and a shallower clock tree
===================================================

Run R3 is the whole flow from a clean checkout of commit f7bfb5b at 8 threads,
with the clock tree stage, the scan chains and the hold repair changed for
the causes below, and then, at commit 9249ccb in the same checkout, the ECO
stage again with its last hold repair, the views, the whole sign-off run
under the release bars and every own check. Every flow stage before the ECO
stage was unchanged by content between the two commits and was not run
again. The record of the release run is *Release 1.0*. The layout pictures
are r3_route.png and r3_units.png.

1. Hold buffers by class
========================

R2 carried 9,161 hold buffers, 24% of its 37,919 cells. The buffer report
(scripts/buffer_report.tcl, ``make buffer-report``) traces each hold buffer to
the source and the endpoints of the paths that it sits on. On R2's final
database it gave the classes below. A buffer shared by a scan link and a
shift path sits on the QN net that feeds both.

.. table:: Hold buffers and endpoints by class

   ==================================  ================  ================  ================
   Class                               R2 buffers        R3 buffers        R3 endpoints
                                       (endpoints)
   ==================================  ================  ================  ================
   Scan links, QN to SI                5,124 (4,183)     288               304
   Shift paths, QN through its         509 (1,101)       602               557
   inverter to D
   Shared by scan links and shift      1,890             25                -
   paths
   Stream and control inputs           853 (148)         139               148
   SRAM write data                     256 (231)         14                15
   SRAM address and control            13 (15)           7                 7
   Other logic paths                   516 (560)         134               143
   Total                               9,161 (6,238)     1,209             1,174
   ==================================  ================  ================  ================

The R3 figures are those of the final database. 1,151 of its hold buffers are
HB4xp67 delay cells and 58 are BUFx2 from the repair after global routing,
which still runs with the delay cells barred.

The causes and the fixes, in the order of their weight:

- Scan links. With chains stitched by placed location, consecutive flops sit
  on different clock leaves, and the repair after the tree used a 15 ps
  margin. A link inside one leaf has about 12 ps of hold at FF without any
  buffer (clock to QN 27 ps, SI hold 5 ps, uncertainty 10 ps), so the margin
  alone put a buffer on almost every link. The chains are now stitched again
  after the tree, leaf by leaf (flow/scripts/scan_restitch.tcl), so 557 of
  6,178 links cross leaves, and the margin is 11 ps, the 10 ps that the chip
  keeps plus 1 ps.
- Delay cells. The platform's ``*xp*`` pattern bars the HB delay cells. They
  are freed for hold repair alone, and one HB4xp67 replaces a chain of
  BUFx2.
- Stream inputs. The stream budget counts from the mean register clock, and
  the input registers sat on the late end of the free-running branch, so each
  input needed about 33 ps of delay at FF. The leaves of the input registers
  are now balanced 35 ps (SS) ahead of the rest. One HB4xp67 per input is
  left.
- Shift paths of the window and the guidance pipeline stay where a shift
  path crosses from one leaf to another. Clustering the leaves along the
  shift paths was not tried.

The target of under 3,000 hold buffers is met.

2. Clock tree
=============

R2's tree balanced its branches with chains of LVT BUFx12 padding, and its
latest sink was 339.1 ps at SS. Three changes took the insertion down:

- The clock gates are placed beside the root buffer of their branch. Left
  where placement put them, the guidance branch's gate drove the long wire to
  its root (65 ps at SS); the trunk's BUFx12 drives it now.
- The tree is built of SLVT BUFx12. At the clock tree stage an LVT tree with
  the same structure reached 345.4 ps before repair, and the SLVT tree 296.6 ps
  (both estimated).
- Padding adds a buffer only where it ends at most 0.3 of its delay past the
  target, so the latest sink is no longer pushed past the slowest branch.

The own clock tree check on extracted parasitics gives the figures by branch
below (SS, ps), on R2's final database and on R3's. The input register
leaves are the early end of the free-running branch. The latest sink of R3 is
286.2 ps, against the 300 ps aimed for and the specification's 350 ps, and the
skew over every sink is 71.1 ps against 80 ps.

.. table:: Insertion by branch at SS, extracted

   ======================  ======  ==================  ==================
   Branch                  Sinks   R2 earliest-latest  R3 earliest-latest
   ======================  ======  ==================  ==================
   Free-running registers  309     297.8 - 326.0       215.1 - 277.1
   Divider                 557     314.5 - 321.8       270.8 - 278.8
   Front end               11      318.3 - 320.6       276.7 - 279.8
   Gathers                 984     313.2 - 338.6       264.5 - 275.8
   Guidance delay          2,819   299.3 - 326.5       250.1 - 274.9
   Line buffer             121     327.0 - 332.8       268.1 - 286.2
   Weighted sum            605     314.4 - 321.2       272.4 - 281.4
   Window                  784     314.8 - 339.1       268.1 - 276.4
   All sinks               6,190   297.8 - 339.1       215.1 - 286.2
   ======================  ======  ==================  ==================

The clock tree buffers by role are given below.

.. table:: Clock tree buffers

   ======================  ==========  ==========
   Role                    R2          R3
   ======================  ==========  ==========
   Builder's tree          719         693
   Balance padding         501         247
   Detours, trunk, port    14          14
   SRAM clock pins         4           4
   Total                   1,238       958
   Cell                    BUFx12 LVT  BUFx12 SLVT
   ======================  ==========  ==========

The input register leaves came out further ahead than planned. At the tree
stage, on estimated parasitics, they were about 45 ps ahead of the latest
sink. With extracted parasitics they sit 53 ps before the mean of the port
registers at SS, over the 50 ps within which sign-off holds port registers,
and the first sign-off run of R3 failed its clocks check on them. They are
listed in the sign-off configuration as registers clocked apart for pin
timing, with that reason. A later run should set the lead on extracted
parasitics.

3. Last hold repair
===================

The first sign-off run of R3 (flow of f7bfb5b) failed hold on one scan link,
from the input register front_depth[1] to the SI pin of pack_guide[4],
-4.9 ps at FF and -0.4 ps at TT in both modes. The ECO round had repaired
hold with an 11 ps margin and then routed every signal net again, which moved
that path by about 15 ps. The ECO stage now ends with a last hold repair
(flow/scripts/hold_fix.tcl): the endpoints under the margin get their delay
and the data nets are routed again, while the clock nets keep their wires, so
the clock arrivals stay as the repair saw them (commit 6bd370e; the version of
9249ccb, which routed only the nets whose pins changed, stopped on DRT-1231,
*Release 1.0*). On R3's database it found 16 endpoints under 11 ps and
inserted 13 delay cells on 28 nets.

4. Figures
==========

The release sign-off run of R3 (*Release 1.0*) against R2, both whole runs of
the sign-off command in func and shift at SS, TT and FF, with the flow's own
figures where the command gives none, is given below.

.. table:: R2 and R3

   ================================  ================  ================
   Figure                            R2                R3
   ================================  ================  ================
   Standard cells                    37,919            29,673
   Cell area                         5,178 um2         4,561 um2
   Hold buffers                      9,161             1,209
   Clock tree buffers                1,238             958
   SLVT share                        9.3%              15.2%
   Setup WNS, SS                     +168.8 ps         +160.8 ps
   Hold WNS, FF, func and shift      +4.7 ps           +9.7 ps
   Hold WNS, TT                      +14.1 ps          +18.8 ps
   Latest clock sink, SS             339.1 ps          286.2 ps
   Skew over every sink, SS          41.3 ps           71.1 ps
   Port skew, SS                     19.1 ps           12.4 ps (148
                                                       input registers
                                                       listed apart)
   Worst slew                        257.3 ps          312.8 ps (FF, SE
                                                       pin), limit 320
   Static IR drop, VDD               1.14%             1.29%
   Power on the workload, TT         59.7 mW           57.7 mW
   Clock network power               11.09 mW          11.21 mW
   Leakage                           0.59 mW           0.61 mW
   ================================  ================  ================

Hold at FF is +9.7 ps in both modes, on sequencer beat_valid to weighted sum
stage_valid[0], 0.3 ps short of the +10 ps aimed for. The last hold repair
left that endpoint at +11.0 ps on its estimate, and the data nets routed
again took 1.3 ps from it. A margin of 13 ps in the last repair would cover
that, and was not run. The SLVT share rose because the clock tree is SLVT; it
stays far under the specification's 28%. Clock power is unchanged within
0.2 mW: the SLVT tree drives the same loads with fewer padding buffers. The
power is lower by the hold buffers that are gone.

Not done in this run: clustering of the clock leaves along the shift paths,
clocking the SRAMs early, and setting the input register lead on extracted
parasitics. The last hold repair repeats the placement and reroute steps of
the ECO round; they were left as two copies so that the ECO stage of the
release stays as it ran, and are to become one procedure at the next change
of that stage.
