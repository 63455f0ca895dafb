===========================================
Kortrijk-SPN design review
===========================================

The plan was reviewed against the requirements before design work started, and
again later by a second reading of the plan. The clock tree of release 1.3 was
reviewed the same way (R9 to R12), on the tree stage of run R6, and so were its
input leaf setting and hold margins (R13 to R15), on the scripts of run R7, and
the spare cells and metal-only change stage of release 1.4 (E1 to E5), on the
plan before run R8, and the two speed grades of release 1.5 (G1 to G5) on
the plan before runs R9 and G1. Each finding was worked as a concrete case. The table gives
each case, its severity, the fix or the reason for none, and the testbench run
or flow run that covers it. The run names are the ``+test`` names of the
testbench.

1. Findings
===========

The findings and their fixes are listed below.

.. table:: Review findings

   ====  ==================================================  ========  ====================================================  ==============================
   Id    Failing case                                        Severity  Fix or reason                                         Covered by
   ====  ==================================================  ========  ====================================================  ==============================
   R1    Window columns loaded with edge replication used    High      The window is a plain shift register. Each gather     edges, cases
         the rule of the previous row at the row wrap, so              clamps its row and column around the centre's
         pixel (1439, 0) read the next stripe's depth                  position, and the tag runs through a three-stage
                                                                       delay beside the window
   R2    Configuration switched at the centre but was used   High      Configuration is taken at the decode point, one       packets, edges
         columns earlier and stages later, so a bypass                 beat ahead of the centre, and every beat carries
         packet after a stripe changed its last pixels                 its bypass and reinject bits to normalize
   R3    Gathers read the window one cycle after the centre  High      Decode runs one beat ahead of the centre, then        edges, random
         had moved, so offset -2 missed its column                     row select at the centre, then column select
                                                                       (L = 1,559)
   R4    Registered gate enable opened one edge late after   High      Enable's next state is in_valid at the pin, or an     gaps, reset
         the clock had stopped, losing the sos beat of the             idle count below L, or rst_n low at the pin.
         next stripe or a lone packet                                  Minimum reset is two cycles
   R5    Fill mask counted at the SRAM but tags were used    Medium    Reset clears the shared address counter, and each     reset
         later, so stale tags left the block after a reset             tag is qualified as it leaves the SRAM by a count
                                                                       of completed passes that saturates at three
   R6    The kit's SRAM model ORs each write into the old    High      Own model of fakeram7_256x256 with a plain write,     edges, workload, four-state
         word, so 0x1000 then 0x0001 read back 0x1001                  named as the macro model of every simulation          run
   R7    Output flags followed unknown SRAM tags after       Medium    Output register on the free-running clock with        four-state run
         reset in a four-state simulation                              reset, and every stream output is low while
                                                                       out_valid is low
   R8    The cell plan is twice the estimate and the locked  Medium    No change to the lock: the plan allows for the        synthesis record, insertion
         limits have no goal on clock insertion or skew                spread of synthesis settings. The cell count is       and skew script
                                                                       recorded at every synthesis, and an own script
                                                                       measures insertion and skew over every sink,
                                                                       SRAM clock pins included
   S1    Shift mode holds scan_en at 1, and scan_en drives   High      The flow's own SDC leaves scan_en free, so shift      early run on P1, sign-off
         every clock gate's test enable. A tool that leaves            paths get hold repair. Sign-off times registers       run R1 (shift mode)
         registers behind a gate held open untimed would               behind a gate whose test enable is held at 1: its
         pass a 20 ps shift hold miss at FF                            shift mode had no unconstrained endpoint, and
                                                                       timed 13,398 hold endpoints in R1
   S2    The guidance bit layout, the neighbour order and    High      The interface fixes each field's bit range, the       cases, arith
         the offset signs were not defined, so RTL and a               raster order of the neighbour bases and the signs
         model sharing one guess would pass every test                 of the offsets, and the model, the testbench and
                                                                       the RTL follow that table. With a_0 = 64, all
                                                                       other affinities zero and the north-west
                                                                       neighbour at 2000 around a centre of 1000, the
                                                                       output is 2000
   R9    The input register lead is set at SS. At FF the     Medium    No change. The specification sets the lead at SS,     R6 hold at FF, boundary hold
         input registers sit only 14 ps before the other               and the stream budgets already carry one delay cell   of the abutted pair
         port registers (31 ps at SS, tree stage, R6),                 per input, as since R3. The lead keeps that to one
         because they hang below the SLVT trunk, whose wire            cell
         delay does not scale with the corner, so hold
         repair still puts a delay cell on 147 of the 148
         stream inputs
   R10   Paths from the early input registers to the G0      Low       The route, ECO and last hold repair stages repair     R6 sign-off hold at FF
         write data had +9.1 ps of hold at FF at the tree              hold with margins of 10 to 13 ps
         stage, under the +10 ps that the block keeps for
         the chip
   R11   Two builder leaves of the free-running branch span  Low       No change at 1.3. Sign-off's limit of 60 ps at TT     R6 clock slew (sign-off),
         90 um, wider than the 30 um of a merged leaf, and             holds. front_valid has 100 ps of hold at FF.          clock tree check
         their far clock pin sees 65 ps at SS (54.5 ps at              Splitting wide leaves and sizing on the worst pin
         TT) where the leaf buffer's output is sized to 60             are listed as open
         ps. The input register search stops at the reset
         gate in front of front_valid, which gets no lead
   R12   The tree stage's comment says that an LVT BUFx8     Low       The candidate list reaches the BUFx12f, so the tree   R6 clock slew (sign-off)
         drives a leaf of 40 registers within 30 um inside             is sized right. The comment was corrected with the
         60 ps. At the full spread (42.5 fF at SS) a BUFx8             input leaf change of R7
         gives 71 ps, and only the BUFx12f meets 60 ps (50
         ps)
   R13   An LVT BUFx6f input leaf with 6.4 ps left after     Medium    The tree stage stops where an input register is more  R7 tree stage log, sign-off
         its whole delay buffers can move by about -6, 0,              than 36 ps before the mean register clock on the      port skew
         +13, +17, +18 or +23 ps, so it lands 6.4 ps off               estimate. Fills of two delay buffers were not added
         the goal, and two leaves can sit 13 to 17 ps apart
         on the estimate
   R14   Input branches are padded with an overshoot of      Medium    A late leaf shortens the lead, which the clock tree   Clock tree check, R7
         0.3, so an input leaf can start up to 6.6 ps after            check holds at 35 ps within 10 ps. An early one
         its goal, where only its SLVT twin (5 to 7.6 ps)              meets the stop of R13. Input branches with no
         can take it back, and the stage only prints it                overshoot were not tried
   R15   The last hold repair's margin of 11.5 ps leaves     Low       A second round runs where the routed result misses    R7 last hold repair, sign-off
         1.5 ps for the data reroute after it, which took              +10 ps, at the same margin                            hold at FF
         1.3 ps from one path in R3 and gave 0.4 ps to the
         same path in R4
   E1    Spare flops off the chains fail the scan shift run  High      Spare flops are scan flops with D tied, stitched      Scan shift and floorplan check
         and the floorplan check, and a used spare flop                and clocked like every other flop, and listed by      on the R8 placement, chain
         would be a register on no chain                               chain in the chain list                               list of R8
   E2    A frozen table that keeps base layers, pins and     High      The table keeps the clock tree too and excepts        Rehearsal E8, frozen 
         outline only, with an exception for a flop's                  nothing that a correct change leaves alone. A gate
         clock pin, fails on a correct change, and a tie               that the change frees gets tied inputs, and every
         cell that loses its last load reads as removed                tie cell keeps a load
   E3    A plain incremental detailed route moves wires      High      Only the changed nets are routed, with every other    Rehearsal E8, nets_rerouted
         that the change did not touch, which once moved               net held as special wiring, and the goals bound the   and hold at FF over the block
         slack by up to 7 ps against 1.5 ps of hold                    rerouted nets and the hold at FF of the whole block
         headroom at FF, and no goal would see it
   E4    With the released design description, the RTL,      High      make writes a design description for the patched      Rehearsal E8, and the 
         bench and gate simulation checks judge the                    copy, and an own script runs the directed test on     directed test's failing run on
         released RTL, and nothing runs the directed test              the released RTL, the changed RTL and the netlist     the released RTL
         on a netlist                                                  of the changed layout
   E5    Views committed after the judged runs make the      Medium    Release 1.3's order: views, integration SDC,          R8r rebuilt, E8 record 
         rebuilt check compare release 1.3's views with                views-commit, then the recorded run with the change
         1.4's, and the change's record has no row until it            and the release run
         is recorded
   G1    Every flow stage hashes the shared settings and     High      Both grades are built from the release commit, the    R9 release run, rebuilt judged,
         SDC, and the views name the last commit under                 1.0 GHz grade from the first stage whose inputs       figures beside R8's
         the flow, so a second grade that changes them                 changed, with its figures given beside release
         leaves the 1.0 GHz grade's database and views                 1.4's and each difference explained
         out of date by content
   G2    The register paths lost 50.6 ps from placement to   High      Each path class is timed on the placed database       Placed figures of G2 and G3 by
         sign-off in R8, so a 5% placement gate passes a               with sign-off's func constraints and held against     class, runs/release-1.5.rst
         netlist that signs off near -19 ps at 833 ps, and             its R8 loss before the tree
         the flow's placed WNS is a scan_en path that
         sign-off does not time in func
   G3    Half of 833 ps is 416.5 ps, under the 420 ps        Medium    The grade's limits set 420 ps in func and 500 ps in   sdc check of the 1.2 GHz grade
         locked for rst_n, and the shared SDC's 500 ps                 shift, and the SDC takes the reset budget from the
         would leave 80 ps unused                                      mode's variables
   G4    The change configuration's nets_rerouted of 85      Medium    The bound is the rewiring step's changed nets and     Change configurations of both
         and the hand-written pass-over file fit run R8's              the outputs of the gates it frees on each grade's     grades; the access check's bad
         database only                                                 database, and a scripted pin access check of every    input
                                                                       spare replaces the file
   G5    The grades can match in outline, pins and latency   High      The drop-in check holds each grade's insertion        Drop-in check on both grades,
         while the mean register arrival moves, so the                 within 10 ps of release 1.4's at SS, TT and FF,       and its two bad inputs
         chip's tree would need balancing again                        with every pin, strap and the outline
   ====  ==================================================  ========  ====================================================  ==============================

2. Smaller concerns
===================

The smaller concerns of the reviews were settled as follows.

.. table:: Smaller concerns

   ==========================================  ================================================================
   Concern                                     Outcome
   ==========================================  ================================================================
   First beat accepted after reset             The second rising edge with rst_n high. The reset run tests that
                                               edge and the one before it
   Reset after scan shift                      Required before functional use, stated in the interface
   scan_en in the flow's SDC                   Left free, so shift paths get hold repair (S1)
   Outcome for H = 0                           A height field of zero leaves H as it was
   Idle gap longer than L                      The gaps run sends gaps of L, L + 1, L + 2 and 2L
   256-bit G1 to G2 bus on M6 only             Closed. Global routing of R1 had no overflow
                                               on any layer, with M6 at 9.5% of its
                                               resources, and the detailed routes of R1
                                               and R2 ended with no violation
   Channel width for hold buffers              At least 20 um each, checked by the floorplan script
   Second beat of a line buffer word           Taken from the input register, one cycle before the transport
                                               register, because the word is written at the edge that loads the
                                               odd beat into the transport register
   Second normalize stage                      Not needed unless placed timing calls for it. Six spare stages
                                               remain under the latency limit
   Throughput over the steady state            The workload run measures from the first to the last output pixel
   ==========================================  ================================================================
