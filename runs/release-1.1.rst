===========================================
Release 1.1
===========================================

Release 1.1 is the routed design of run R4 and its views. It was built in
one clean clone of the repository, with an empty HOME and ``NUM_CORES=8``,
by the calls below. Its flow stages are those of commit 4247913; commit
33152a5 changes only the insertion table of the integration SDC, which no
flow stage reads. The closure record is *R4: last hold repair with a margin
for the reroute*.

1. Runs
=======

The clone's build folder started from a copy of the build folder of release
1.0 (run R3), in the same path, so that the flow stages from synthesis to
extraction, whose inputs had not changed since commit f7bfb5b, were found
unchanged by content and not run again. The ECO stage and everything after it
had no result in the copy. A first call in a clone at another path was
stopped within its first minute, because the record of each stage's inputs
holds their paths as well as their content, so synthesis ran again there.

1. At commit 69c0b16, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
   VIEWS_RUN=release-1.1`` ran the ECO round (6_eco.odb) and stopped in the
   last hold repair on one global route overflow (GRT-0116) after its
   repair. Commit 4247913 lets the incremental global route keep the
   overflow for the detailed router.
2. After ``git pull`` to commit 4247913, the same call ran the ECO round
   again (its script had changed; 2,967 s, the same repair and figures as
   R3's ECO round), the last hold repair (3,052 s), the GDS, the pictures and
   the views (174 s), and started the sign-off command. It was stopped during
   the sign-off run, because the views gave insertion delays 0.1 to 0.2 ps
   over those of the integration SDC, which the views manifest of the same
   call would have rejected.
3. After ``git pull`` to commit 33152a5, which takes the new insertions into
   the integration SDC, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record
   VIEWS_RUN=release-1.1`` found every flow stage and the views unchanged by
   content, ran the whole sign-off command and every own check, and passed
   (1,757 s).
4. ``signoff run signoff/kortrijk_spn.toml --release -j 6 --out
   build/signoff/release`` judged the same database under the release bars,
   alongside the own checks of step 3, and gave ``SIGNOFF PASS kortrijk_spn:
   28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
   faults`` in 1,281 s, its record check comparing the 16 figures recorded
   in step 3.

The lock check was not applicable in the clone, which has no locked copy
beside it. In the working checkout, ``signoff run signoff/kortrijk_spn.toml
--only lock`` passed (2 of 2 items) with the same limits file.

2. Verdicts
===========

The whole sign-off run of step 3::

   SIGNOFF PASS kortrijk_spn: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_pixels_per_kcycle=1000 bench_latency_cycles=1559 synth_cells=27284 die_area_um2=33592
   core_area_um2=31390 cell_area_um2=4587.5 wire_length_um=2.1118e+05 power_mw=57.738 period_ns=1
   setup_slack_ns=0.16235 hold_slack_ns=0.01142 timed_endpoints=27100 exceptions=2 excepted_endpoints=0

The own checks of the same make run, each of which also rejected its bad
input (``bad_inputs: PASS, every own check rejected its bad input``, 14
cases):

.. table:: Own checks, release 1.1

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   Four-state, RTL and netlist     pass, no unknown control output after reset
   Scan shift, final netlist       pass, 8 chains, 0 bits wrong
   Clock tree, SS, extracted       insertion 286.0 ps (limit 350), skew 70.7 ps (limit 80)
   Pin match on the LEF            148 pairs
   Seam in the GDS                 148 pins joined on the pin layers and on the metal, 12 M8
                                   straps joined, no spacing miss
   Liberty views against macro     within 2.7 ps at SS, TT and FF (setup, hold, early and
                                   late clock-to-output)
   Abutted pair, SS                boundary setup +530.2 ps, hold +118.7 ps flat; views
                                   within 6.4 ps
   Abutted pair, TT                boundary setup +645.9 ps, hold +82.4 ps flat; views
                                   within 4.5 ps
   Abutted pair, FF                boundary setup +711.8 ps, hold +59.4 ps flat; views
                                   within 3.0 ps
   One instance with the           no negative slack in func and shift at SS, TT and FF;
   integration SDC                 worst hold +11.4 ps at FF
   SLVT share                      15.0% (limit 28%)
   Views manifest                  50 files, commit 33152a5, run release-1.1
   ==============================  ==========================================================

The manifest names the clone's commit, 33152a5, and marks runs/signoff.csv
as modified, because the sign-off run of the same make call had just written
it.

3. Figures
==========

The figures against R3 are in *R4: last hold repair with a margin for the
reroute*, section 4, and the figures for the chip in the integration notes.
The worst paths at SS and FF are in r4_worst_paths.txt, the routed picture in
r4_route.png and the picture coloured by unit in r4_units.png.

4. Not run
==========

The release clone did not run the stages before the ECO round; their
databases are those of R3, built at commit f7bfb5b from a clean checkout
(*Release 1.0*). A separate clean clone of commit b17af88, at another path,
with an empty build folder and an empty HOME, then ran ``make route
NUM_CORES=8`` in 3,408 s (clock tree 380 s, route 2,637 s): its 2_4_scan.odb,
3_place.odb, 4_cts.odb, 4_scan_chains.txt, 5_1_grt.odb and 5_route.odb are
identical byte for byte to R3's, and its 1_synth.v differs only in the source
paths of its attributes. The trial that shifted the east clock
of the pair by its allowed offset was run on the R2 pair only. CI was
rehearsed through .ci/run on a clean clone with an empty HOME at commit
33152a5, alongside step 4: exit 0 in 745 s at 8 threads. Later commits of
this release change documents and records only.
