===========================================
R1: clock tree, routing and first sign-off
===========================================

The frozen RTL was taken from placement through the clock tree, global and
detailed routing, the ECO stage and GDS, at 8 threads, and the whole sign-off
run was made on the routed database (commits 521ecf9 to 891d7a2). The picture
is r1_route.png.

1. Clock tree
=============

The stock tree builder first gave a skew of 232 to 309 ps, with the front-end
registers on the free-running clock at up to 480 ps and the output registers
at 203 ps. The builder balances the seven gated branches against the
free-running registers only coarsely, and its default fanout spread the last
level over 50 um. The clock tree stage now builds the tree with a smaller leaf
fanout, sink clustering, M5 clock wire parasitics and BUFx12 buffers over the
SRAMs, and hangs the SRAM clock pins on a leaf of their own branch after the
tree is built.

::

   Sinks         Count   Earliest     Latest       Skew
   registers      6186      322.8      348.8       26.0
   srams             4      330.3      343.7       13.3

Repair after the tree, with the SDC sourced again, added 9,007 hold buffers
(hold at FF was -44.7 ps over 5,328 endpoints, led by the stream input
registers, whose minimum input delay of 0 ps counts from the mean clock
arrival, and by the SRAM write data, which needs 50 ps of hold).

2. Routing
==========

Global routing had no overflow on any layer (10.4% of the M2 to M7 resources
used). Detailed routing converged in five iterations with no violation.

::

   [INFO DRT-0199]   Number of violations = 7577.
   [INFO DRT-0199]   Number of violations = 624.
   [INFO DRT-0199]   Number of violations = 429.
   [INFO DRT-0199]   Number of violations = 24.
   [INFO DRT-0199]   Number of violations = 0.

The routed database with extracted parasitics missed setup by 2.2 ps at SS on
scan_en to the SE pin of the gather clock gate, a path of the flow's SDC only,
and hold by 4.7 ps at FF.

3. ECO stage
============

The ECO stage stopped twice. Setup repair first ended the stage with RSZ-0074
(no full global route tree for a net after global_route -start_incremental),
so it now goes on to hold repair. Hold repair then added 7 buffers and routed
38 nets again, but the detailed router reported 807,217 violations at 80% of
its first iteration and was stopped. The likely cause is that the stage writes
the views and extracts parasitics on the database before the ECO round, and
extraction drops the router's patches. This is open.

For the sign-off run the routed database (5_route.odb) was copied to
6_final.odb by hand and streamed to GDS with the flow's script, so the figures
below are of the routed design without an ECO round.

4. Sign-off
===========

The whole sign-off run on the routed database gave SIGNOFF FAIL with 26
checks passed and three failed: slack, electrical and record (no
runs/signoff.csv yet, written by the recorded run that followed). DRC, LVS,
equivalence, RTL match, gate simulation, crossings, power (59.7 mW) and IR
drop (1.14%) passed.

::

   fail hold/func/FF: -0.004712 ns (at least 0), u_frontend.front_guide[115]$_DFF_P_/QN to u_guidance_delay.u_sram_g0.u_macro/wd_in[243]; 2 of 13398 endpoints miss
   fail slew/func/SS: 12 pins over; worst u_guidance_delay.decode_guide[116]$_DFF_P_/SE 0.325 ns (at most 0.32)

The own checks on the same database: clock insertion and skew over every sink
(pass; the check gave 261.7 and 69.8 ps, timed without wire parasitics, and
gives 337.0 and 40.5 ps on the same database since the correction recorded in
r2_eco.rst), SLVT share 9.3% (pass), pin match (pass), four-state
and scan shift on the final netlist (pass), Liberty views against the macro
(FF pass, SS and TT early clock-to-output 15.9 and 11.7 ps over), two abutted
instances (boundary paths pass, flat FF hold -4.7 ps inside). Every miss
stands in signoff/pending. The table compares the main figures.

.. table:: Routed design

   ==================================  ===============================  ==============
   Figure                              Flow                             Sign-off
   ==================================  ===============================  ==============
   Setup WNS at SS                     -2.2 ps                          +164.8 ps
   Hold WNS at FF                      -4.7 ps                          -4.7 ps
   Routing violations                  0
   Insertion delay, skew at SS         337.0, 40.5 ps (own script,
                                       corrected in R2)
   Standard cells                      37,885
   Hold buffers                        9,135
   SLVT share                          9.3%
   Utilization                         52%
   ==================================  ===============================  ==============
