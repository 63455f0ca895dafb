===========================================
Release 1.2
===========================================

Release 1.2 is the routed design of release 1.1 (run R4), unchanged, with its
views written again (run R5). It was built in one clean clone of the
repository, with an empty HOME and ``NUM_CORES=8``, by the calls below. The
views are those of commit 045bf9c, the last commit of their sources, and the
release was signed off at commit ee4a20e, which adds the committed views.

1. Runs
=======

The clone's build folder started from a copy of the build folder of release
1.1, in the same path as then, so that every flow stage from synthesis to the
GDS, whose inputs had not changed since commit 4247913, was found unchanged
by content and not run again. No flow stage ran in this release.

1. At commit a332bce, ``make views-commit NUM_CORES=8`` found every flow stage
   unchanged and ran the views stage (R5v, 836 s of 14 minutes in the call):
   the layout views, then the workload simulation on the hand-off netlist
   (build 403 s, simulation 290 s) with the power analysis of each corner,
   beside the three corners' Liberty sessions (about 10 minutes each), then
   the power figures into every view. It wrote the manifest and copied the
   text views into views/, which commit ee4a20e adds.
2. After ``git pull`` to commit ee4a20e, ``make signoff NUM_CORES=8
   SIGNOFF_FLAGS=--record VIEWS_RUN=release-1.2`` found every flow stage and
   the views unchanged by content, ran the whole sign-off command and every
   own check (R5r), and passed (1,627 s).
3. ``signoff run signoff/kortrijk_spn.toml --release -j 6 --out
   build/signoff/release`` judged the same database under the release bars
   alongside the own checks of step 2 and gave ``SIGNOFF PASS kortrijk_spn: 29
   passed; not applicable: lock, frozen, antenna, levels, faults`` in 1,054 s,
   with rebuilt 7 of 7 and its record check comparing the 16 figures of
   runs/signoff.csv, which the record run of step 2 left unchanged.

The lock check was not applicable in the clone, which has no locked copy
beside it. In the working checkout, ``signoff run signoff/kortrijk_spn.toml
--only lock`` passed (2 of 2 items) with the same limits file.

2. Verdicts
===========

The whole sign-off run of step 2::

   SIGNOFF PASS kortrijk_spn: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record
   figures: bench_pixels_per_kcycle=1000 bench_latency_cycles=1559 synth_cells=27284 die_area_um2=33592
   core_area_um2=31390 cell_area_um2=4587.5 wire_length_um=2.1118e+05 power_mw=57.738 period_ns=1
   setup_slack_ns=0.16235 hold_slack_ns=0.01142 timed_endpoints=27100 exceptions=2 excepted_endpoints=0

The rebuilt check, not applicable at release 1.1, passed 7 of 7 items: the
committed LEF and six Liberty files equal those of the views stage. Every
figure equals that of release 1.1 (R4r).

The own checks of the same make run, each of which also rejected its bad
input (``bad_inputs: PASS, every own check rejected its bad input``, 15
cases):

.. table:: Own checks, release 1.2

   ==============================  ==========================================================
   Check                           Result
   ==============================  ==========================================================
   Four-state, RTL and netlist     pass, no unknown control output after reset
   Scan shift, final netlist       pass, 8 chains, 0 bits wrong
   Clock tree, SS, extracted       insertion 286.0 ps (limit 350), skew 70.7 ps (limit 80)
   Pin match on the LEF            148 pairs
   Seam in the GDS                 148 pins joined on the pin layers and on the metal, 12 M8
                                   straps joined, no spacing miss
   Liberty views against macro     every port class within 10 ps at SS, TT and FF under four
                                   conditions; largest difference 0.0 ps (ideal ramp),
                                   2.8 ps (pair), 2.6 ps (integration SDC), 5.1 ps (300 ps,
                                   80 fF)
   Abutted pair, SS, TT, FF        no negative slack flat or with the views; every port
                                   class with the views within 2.4 ps of flat; boundary
                                   hold +118.7, +82.4 and +59.4 ps flat
   One instance with the           no negative slack in func and shift at SS, TT and FF;
   integration SDC                 worst hold +11.4 ps at FF
   Power and area of the views     six views, total and leakage within 0.00% of the
                                   analysis, area equal to the die
   SLVT share                      15.0% (limit 28%)
   Views manifest                  15 files, sources 045bf9c, run release-1.2
   ==============================  ==========================================================

3. Views
========

The release 1.1 views took write_timing_model's tables and measured each
setup and hold arc once, at an ideal ramp, as a scalar. The release 1.2 view
writer (flow/scripts/views_liberty.tcl) measures every table point on the
routed macro. Two tool behaviours set its method, both seen in OpenSTA on
this design:

- Once a net with SPEF has been timed, a later set_load on its port leaves
  the delay as it was: out_guide[121] at FF read 247.05 ps late at every load
  from 0 to 5.76 fF, where a new session gives 238.85 ps at 0 fF. The writer
  therefore reads the SPEF again for each load before it times it, as the
  views check does for each port condition.
- A session that has run write_timing_model read in_depth[8]'s setup at SS
  3.3 ps off a new session after set_input_transition (-155.79 against
  -152.45 ps). The timing model, which gives the pins, their capacitance and
  the clock tree arcs, is therefore written in a session of its own.

The first tables, written before both fixes, read clock-to-output up to
25 ps off the macro at light loads and 33 ps at 80 fF; the views check of
this release rejected them. With both fixes, the largest difference is the
5.1 ps below.

4. Figures
==========

The layout figures equal those of release 1.1 (*Release 1.1*, *R4: last hold
repair with a margin for the reroute*). The views changed as below, both sets
compared with the same flat macro by the views check of release 1.2.

.. table:: Views of release 1.1 and 1.2 against the routed macro

   =========================  ===================  ===================
   Largest difference         Release 1.1 views    Release 1.2 views
   =========================  ===================  ===================
   Ideal ramp                 1.5 ps               0.0 ps
   Abutted pair               21.8 ps              2.8 ps
   Integration SDC            14.0 ps              2.6 ps
   300 ps and 80 fF           58 ps                5.1 ps
   Pair, any port class       18.5 ps              2.4 ps
   Cell area                  15,595.5 um2         33,592.3 um2 (die)
   Power                      none                 41.64, 45.81, 55.92 mW
                                                   at SS, TT, FF
   =========================  ===================  ===================

The release 1.1 figures are the largest over SS, TT and FF of the views
check and the pair check of release 1.2 run on the release 1.1 views, outside
the make run.

5. Not run
==========

No flow stage ran. The databases are those of release 1.1, whose stages
from synthesis to extraction were built at commit f7bfb5b from a clean
checkout (*Release 1.0*) and rebuilt byte for byte from a clean clone of
commit b17af88 (*Release 1.1*). A clean clone of commit c0260b4 at a new path,
with an empty build folder and an empty HOME, ran ``make signoff
NUM_CORES=8`` to the same figures in 206 minutes. The SPEF files of the views
differ from those of release 1.1 only in the date line of their header, so
their checksums in the manifest differ. The trial that shifted the east clock
of the pair by its allowed offset was run on the R2 pair only. CI was
rehearsed through .ci/run on a clean clone with an empty HOME at commit
ee4a20e, alongside step 2: exit 0 in 647 s at 8 threads. Later commits of
this release change documents and records only.
