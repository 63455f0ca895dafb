===============================================
R4: last hold repair with a margin for the reroute
===============================================

Run R4 takes hold at FF from +9.7 ps (R3) to +11.4 ps, over the +10 ps that
the block keeps for the chip's flat timing, in both modes. Nothing before the
ECO round changed: R4 starts from R3's routed database, and its ECO round
gives R3's result again. The record of the release run is *Release 1.1*. The
layout pictures are r4_route.png and r4_units.png, the worst paths
r4_worst_paths.txt.

1. Cause
========

R3's worst hold path at FF, sequencer beat_valid to weighted sum
stage_valid[0], stood at +11.0 ps on the last hold repair's estimate with its
11 ps margin. The repair then routed the data nets again, with the clock
wires kept, and the path lost 1.3 ps to its new wires and their neighbours
(+9.7 ps). A repair margin equal to the target leaves nothing for that step.

2. Changes
==========

- The last hold repair takes a margin of 13 ps against the target of 10 ps,
  3 ps over it, twice the loss seen in R3. A second round runs only when the
  routed and extracted result still has an endpoint under 10 ps at SS or FF;
  R4 did not need it.
- The ECO round and the last hold repair are two flow stages, each with its
  database: ``eco`` (5_route.odb to 6_eco.odb) and ``hold_fix`` (6_eco.odb to
  6_final.odb), so that a change of the last repair runs again from 6_eco.odb
  alone. Both stages take their steps from one procedure
  (flow/scripts/eco_round.tcl), which ends the two copies of R3.
- In a session of its own, the incremental global route of the last repair
  counts only the 518 nets that it routes again, and it stopped on one
  overflow on one M2 edge of 3.4 million (GRT-0116). The first attempt of R4,
  at commit 69c0b16, ended there after the ECO round. The rounds now let the
  global route keep that overflow and leave it to the detailed router; a
  round fails on any violation that the detailed route leaves. The detailed
  route of the last repair ended with 0 violations.

3. Runs
=======

All at 8 threads, in a clean clone of the repository with an empty HOME.

.. table:: R4 stages

   =============  ========  ================================================  ========
   Stage          Commit    Result                                            Time
   =============  ========  ================================================  ========
   synthesis to   f7bfb5b   R3's databases, found unchanged by content        -
   extraction
   ECO round      4247913   Same repair as R3 (8 buffers for 7 slew           2,967 s
                            violations, 107 hold buffers for 114
                            endpoints), all 30,187 signal nets routed
                            again, 0 violations; hold -4.9 ps at FF
   Last hold      4247913   257 endpoints under 13 ps (3 under 10 ps), 256    3,052 s
   repair                   repaired, 29,195 data nets routed again,
                            0 violations; 0 endpoints under 10 ps, 21
                            under 13 ps after extraction
   Views          4247913   Early and late Liberty at SS, TT and FF, LEF,     174 s
                            netlists, SPEF
   =============  ========  ================================================  ========

A clean clone of commit b17af88 with an empty build folder rebuilt R3's
5_route.odb, identical byte for byte, from synthesis (*Release 1.1*). The
ECO round of R4 gave R3's flow figures again (+33.7 ps setup at SS,
-4.9 ps hold at FF), as the stages repeat exactly at a fixed thread count. A
trial of the last hold repair at 6 threads on a copy of the same 6_eco.odb
wrote a 6_final.odb identical byte for byte to that of the 8-thread run.

4. Figures
==========

Sign-off figures are from the whole sign-off run of the release (*Release
1.1*); the others from the flow's final report and the buffer report
(``make buffer-report``).

.. table:: R3 and R4

   ================================  ================  ================
   Figure                            R3                R4
   ================================  ================  ================
   Hold WNS, FF, func and shift      +9.7 ps           +11.4 ps
   Hold WNS, TT                      +18.8 ps          +19.9 ps
   Hold WNS, SS                      +25.3 ps          +27.2 ps
   Setup WNS, SS, func               +160.8 ps         +162.4 ps
   Setup WNS, SS, shift              +3.44 ns          +3.44 ns
   Standard cells                    29,673            29,928
   Cell area                         4,561 um2         4,587 um2
   Hold buffers                      1,209             1,464
   Clock tree buffers                958               958
   SLVT share                        15.2%             15.0%
   Latest clock sink, SS             286.2 ps          286.0 ps
   Skew over every sink, SS          71.1 ps           70.7 ps
   Port skew, sign-off, SS / FF      12.5 / 13.0 ps    11.9 / 13.0 ps
   Worst slew                        312.8 ps (FF)     259.1 ps (FF, SE
                                                       pin of the
                                                       sequencer)
   Static IR drop, VDD / VSS         1.29% / 1.22%     1.29% / 1.22%
   Power on the workload, TT         57.69 mW          57.74 mW
   ================================  ================  ================

The hold buffers by class on R4's final database, against R3's (buffer
report):

.. table:: Hold buffers by class

   ==================================  ========  ========
   Class                               R3        R4
   ==================================  ========  ========
   Scan links, QN to SI                288       382
   Shift paths, register to register   602       760
   Shared by several classes           25        28
   Stream and control inputs           139       139
   SRAM write data                     14        14
   SRAM address and control            7         7
   Other logic paths                   134       134
   Total                               1,209     1,464
   ==================================  ========  ========

The 255 new delay cells (HB4xp67) sit on scan links and shift paths that had
under 13 ps of hold. They cost 26 um2 of cell area and 0.05 mW. The worst
slew, at an SE pin of the sequencer in both runs (column[8] in R3, column[7]
in R4), fell from 312.8 to 259.1 ps with the scan_en wires of this route; the
cause was not traced.

Not done in this run: the input register lead is unchanged (the clock tree
stage did not run again), so the 148 stream input registers still sit about
53 ps ahead of the mean register arrival at SS and are listed in the sign-off
configuration as clocked apart.
