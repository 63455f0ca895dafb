===========================================
R2: ECO round and sign-off
===========================================

The routed database of R1 (5_route.odb) was taken through the ECO stage of
commit 2ee9bab at 8 threads, streamed to GDS, and the whole sign-off run and
every own check were made on the result. The picture is r2_route.png.

1. ECO stage
============

Parasitics of the routed database are now extracted by an extract stage of
their own, which writes 5_route.spef and nothing else, so the ECO session
reads them with read_spef and keeps the router's patches in its database. In
R1 the extraction ran inside the ECO session and its detailed route diverged.

The routed database with extracted parasitics, before the round
(6_eco_before.rpt)::

   Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS
   ss           -2.2         -2.2        6.2          0.0
   ff          162.1          0.0       -4.7         -6.0

   Slew violations 14, capacitance violations 0

The round, in the order of the stage:

- repair_design with a 20% slew and capacitance margin: 7 buffers on 7 nets
  of the scan_en tree, whose slew had been 325 ps against 320 ps with
  extracted parasitics while the estimates passed;
- setup repair on the one miss of the flow's SDC (scan_en to the SE pin of the
  gather clock gate): one cell upsized and one cloned, +17.7 ps estimated;
- hold repair with a 5 ps margin: 26 buffers for 21 endpoints, led by the
  write data of SRAM G0;
- detailed placement with every unchanged cell locked;
- every signal wire removed and the design routed again on its global
  routes. A first ECO route over the old wires had stopped on DRT-1231 at a
  scan pin whose net was not touched. The reroute converged to 0 violations
  in 31 minutes (38,596 nets).

The stage took 2,502 s and 18.9 GB at 8 threads. Its final report
(6_final.rpt), with the SPEF that it writes read back for SS and FF::

   Corner  Setup WNS    Setup TNS   Hold WNS     Hold TNS
   ss           17.5          0.0       26.3          0.0
   ff          184.7          0.0        4.7          0.0

   Slew violations 0, capacitance violations 0
   Routing violations 0
   Standard cells 37919, cell area 5178.1 um2, SLVT share 9.3 %
   Clock buffers 719, hold buffers 9161, 52% utilization

2. Sign-off
===========

The whole run of ``signoff run signoff/kortrijk_spn.toml`` on the ECO
database, first from ``make signoff``, gave SIGNOFF FAIL with 26 checks passed
and two failed, slack and electrical, each only because the pending rows of
R1's misses had nothing left to fail under. With those rows removed, the run
``signoff run signoff/kortrijk_spn.toml --record -j 7`` gave the verdict below
and wrote signoff.csv::

   SIGNOFF PASS kortrijk_spn: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same database under the release bars, ``signoff run
signoff/kortrijk_spn.toml --release -j 6`` at commit c6fd132, gave SIGNOFF
PASS with 29 checks passed, the recorded figures among them.

The main figures of the run, both modes:

.. table:: Sign-off figures, R2

   ==================================  ====================================================
   Figure                              Value
   ==================================  ====================================================
   Setup WNS, func, SS                 +168.8 ps (rst_n to u_frontend.gate_enable)
   Setup WNS, shift, SS                +3.45 ns
   Hold WNS, func and shift, FF        +4.7 ps (front_guide[49] to SRAM G0 wd_in[177])
   Hold WNS, func, SS and TT           +24.0 ps, +14.1 ps
   Worst slew                          257.3 ps at an SE pin (limit 320 ps), 0 over
   Worst capacitance                   16.0 fF at FF (limit 23.0 fF), 0 over
   Clock skew at the registers, SS     41.3 ps; port skew 19.1 ps (limit 50 ps)
   Clock slew at the sinks, TT         27.7 ps (limit 60 ps)
   Static IR drop                      1.14% on VDD and VSS (limit 2%)
   Power on the workload               59.7 mW
   DRC, LVS, equiv, rtl, gatesim       pass
   ==================================  ====================================================

3. Own checks
=============

Every own check ran on the same database through ``make signoff``, and the
two that changed in this run were run again by hand with the same inputs.

- Clock insertion and skew over every sink at SS, extracted parasitics:
  339.1 ps and 41.3 ps (limits 350 and 80 ps), SRAM clock pins at 311.6 to
  327.6 ps. The check of R1 ran extract_parasitics but never read the result
  into the timer, so it timed the tree without any wire and gave 261.7 and
  69.8 ps. It now reads its SPEF back and fails when a loaded driver has no
  parasitics; on R1's routed database it then gives 337.0 and 40.5 ps. The
  figures of R1 in its record are corrected with this note.
- Liberty views against the macro: setup, hold and late clock-to-output agree
  within 2.4 ps at SS, TT and FF. The early clock-to-output is 15.9 ps (SS),
  11.7 ps (TT) and 9.3 ps (FF) later in the views than in the macro, a miss at
  SS and TT that stands in signoff/pending. The cause, read on out_guide[100]
  at SS: write_timing_model writes one clock-to-output arc per output, made
  with the late pin capacitances, while the macro's early arrival uses the
  smaller early ones (clock at the output register 293.5 ps early and 305.0 ps
  late, arrival at the port 403.7 and 423.5 ps). A single arc cannot carry
  both.
- Two abutted instances, flat and with the views, SS and FF: no negative
  slack. Boundary paths: setup +513.2 and +715.9 ps, hold +140.8 and +64.6 ps
  flat at SS and FF; the views read boundary hold 31.6 ps (SS) and 19.2 ps
  (FF) better than flat. The first run of this check on R2 failed at FF with
  -0.7 ps of hold on scan_en to the SE pin of u_frontend.memory_address[5],
  because the pair's outer inputs had no driving cell (views.sdc leaves the
  driving cells out for the views) and an ideal ramp reached the pin 14 ps
  earlier than the block's port driver can. The outer inputs now take the
  block constraints' port driver; with it the worst hold path of the pair at
  FF is the block's own (+4.7 ps, SRAM G0 write data in the east instance).
- East and west pin match on the LEF: 148 pairs match.
- SLVT share: 9.3% of 37,919 cells (limit 28%).
- Four-state run on the RTL and on the final netlist, scan shift through all
  8 chains of the final netlist (774, 774 and six times 773 flops): pass.
- Bad inputs (``make check-bad-inputs``): each own check rejects a bad input
  made from the good one. The bad inputs, and what rejected them:
  out_valid never reset in an RTL copy (the four-state run reads it unknown
  from edge 1); the first flop of chain 0 with its scan input tied low in the
  final netlist (121 of 256 bits wrong); the placed database, which has no
  tree (insertion 6.6 ns); out_depth[0] moved 36 nm on the LEF (one miss);
  every LVT cell of the netlist swapped for its SLVT twin (share over 28%); an
  FF view with every input setup 30 ps larger (differs by more than 10 ps);
  an FF view with every input hold 300 ps larger (negative slack at FF). The
  clock tree check also failed once with its read_spef line taken out: 38,663
  loaded drivers without parasitics.

4. From a clean checkout
========================

``make signoff NUM_CORES=8`` ran on a clean clone of commit c6fd132 with an
empty HOME and a build folder of its own. It reproduced the flow exactly: the
same detailed route reports, the same SPEF apart from its date, the same ECO
timing, and a whole sign-off run with SIGNOFF PASS and the same recorded
figures (the lock check was not applicable in that run). It took about
2 h 40 min in all: the route stage 57 minutes, the ECO stage 52, sign-off 20.

The own checks of that run exposed a fault of the Makefile: the views were
taken from the placed database, because the stage of the views was chosen
when make read its files, before 6_final.odb existed. The views and abutment
checks then failed on views without a clock tree. The views now default to
the final database, build it first and rerun on content (commit 12fe173).
``make signoff`` again in the same clone at 12fe173, with every flow stage
unchanged by content, wrote the views from 6_final.odb, passed the sign-off
run again and gave the own check figures above, the views' early
clock-to-output at SS and TT being the one miss.

5. What stays open
==================

- The views' early clock-to-output at SS and TT (above), in signoff/pending.
- Hold at FF is met by 4.7 ps, inside the 4 to 6 ps by which flat timing at a
  top can read worse than the block alone. The abutted flat run shows the same
  4.7 ps, with both netlists and their SPEF.
- The clock insertion of 339.1 ps leaves 10.9 ps to its limit.
