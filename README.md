# Kortrijk-SPN

Kortrijk-SPN is the depth-completion spatial propagation unit of a phone ToF and
RGB depth processor. It runs one iteration of spatial propagation on a stream
of depth pixels and their guidance, one pixel per clock, and is hardened once
as an ASAP7 macro that the chip abuts six times. Each pixel is refined from
eight neighbours that its guidance picks from the 7 x 7 window around it, with
a bit-exact rounded division, edge replication at the stripe edges and
re-injection of measured depth. The block comes in two speed grades from one
commit, 1.0 GHz and 1.2 GHz, with the same function, latency, outline, pins,
power grid and clock insertion, so that a chip swaps one for the other with
its clock and its views alone.

![Units and spare cells of the 1.0 GHz grade, run R10](runs/r10_units.png)

Release 1.5's 1.0 GHz grade, run R10, is **signed off**: its whole sign-off
run R10s gives **SIGNOFF PASS** with 29 checks (`make signoff
SIGNOFF_FLAGS=--record` at commit 63b9afb, runs/signoff.csv), and every own
check of the same make run passes. Its release run R10r (`signoff run
signoff/kortrijk_spn.toml --release` at commit 63b9afb, in a run of its own)
gives **SIGNOFF PASS** with 30 checks, the record among them. The 1.2 GHz grade, run G4,
is **not signed off**: its sign-off run G4s gives SIGNOFF OPEN, with 28
checks passed and one open item, a stream input register clocked 44.2 ps
before the mean register clock at SS where 5% of 833 ps allows 41.65 ps
(signoff/pending). Release 1.4 (run R8) stays signed off as it was
(runs/release-1.4.rst). Both grades' views are committed, built from commit
c6af611 (runs/release-1.5.rst, section 7).

## Targets and results

### 1.0 GHz grade

The table gives each target of the specification against the 1.0 GHz
grade's release 1.5 build, run R10, beside release 1.4's (R8). Sign-off
figures are from the whole `signoff` run R10s at commit 63b9afb, and
own-script figures from the own checks of the same make run (R10 checks).
The rows of release 1.4 name their own runs.

| Target | Specification | R10 (release 1.5) | R8 (release 1.4) | Run |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz | 0 ps slack | +145.1 ps (func), +3.42 ns (shift) | +41.6 ps (rst_n), +148.1 ps between registers | R10s |
| Hold at FF | 0 ps slack, +10 ps kept for the chip | +11.0 ps (func and shift); +12.9 ps at TT, +12.1 ps at SS | +11.0 ps | R10s |
| Clock pin slew at TT | at most 60 ps (sign-off) | 51.6 ps | 50.0 ps | R10s |
| Slew, capacitance, fanout | Liberty limits | 0 over | 0 over | R10s |
| Throughput, latency | 1 pixel per clock, at most 1,565 cycles | 1000 pixels per 1,000 cycles, 1,559 cycles | same | R10s |
| Clock insertion and skew at SS | at most 320 ps for the block, 80 ps | 305.2 ps and 64.4 ps over every sink | 301.6 ps and 67.9 ps | own script, R10 checks |
| Input register lead at SS | 35 ps within 10 ps, port registers within 50 ps of the mean | 30.4 ps; port skew 40.9 ps (sign-off) | 34.2 ps; 46.2 ps | own script and R10s |
| Mean register clock arrival | within 10 ps of release 1.4's | 275.2, 206.9, 168.9 ps at SS, TT, FF (+1.8, +1.1, +0.8 ps) | 273.4, 205.8, 168.1 ps | views of R10, drop-in check |
| Clock network power at TT | at most 7.5 mW | 4.74 mW | 4.73 mW | R10s |
| Total power at TT | (recorded) | 51.52 mW | 51.51 mW | R10s |
| Static IR drop | 2% per rail | 1.05% | 1.09% VDD, 0.96% VSS | R10s |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean by tracing | same | R10s |
| SLVT share | at most 28% of cells | 11.7% (3,556 of 30,281) | 11.8% | own script, R10 checks |
| Abstract | no chip wire over the block on M1 to M7 | M1 to M7 obstructed over the die, pins open by their layer's spacing | the block's own shapes only (R9: 10.5 to 81.6% of each layer open) | own script, R10 checks |
| Views against the macro | within 10 ps | within 5.6 ps under four conditions at SS, TT and FF | within 5.6 ps | own script, R10 checks |
| Two abutted instances | setup and hold met, views within 10 ps of flat | met; boundary hold +143.1, +90.5, +60.2 ps flat at SS, TT, FF; every class within 10 ps with the views | met, within 1.8 ps | own script, R10 checks |
| East and west pins, seam, drop-in | every pin; release 1.4's pins and straps | 148 pairs, seam joined; every pin, strap and the outline equal to release 1.4's | 148 pairs | own scripts, R10 checks |
| Four-state run, scan shift | no unknown, all chains | pass on the final netlist, 8 chains | pass | own scripts, R10 checks |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100% | same | R10s |
| Cells | about 48,000 estimated | 27,284 after synthesis, 30,281 routed, 4,553.1 um2 | 30,206 | R10s |
| Metal-only change (rehearsal) | no cell added, removed or moved; rerouted nets at most the changed nets; hold at FF +10 ps | E10 on R10: 34 gates and 1 flop rewired, 81 nets and 3 freed outputs (bound 84), routed in 592 s; directed test in the make run **failed** to build its netlist bench while G4's rehearsal used the same work folder, and passed both cases when run alone; its sign-off run had not finished at this commit | E8: SIGNOFF PASS, 85 nets | E10, unfinished |

### 1.2 GHz grade

The table gives the 1.2 GHz grade's release 1.5 build, run G4, from its
whole sign-off run G4s (`make signoff GRADE=1g2 SIGNOFF_FLAGS=--record` at
commit 63b9afb) and the own checks of the same make run (G4 checks).

| Target | Specification | G4 | Run |
|---|---|---|---|
| Setup at SS, 833 ps | 0 ps slack | +44.0 ps (func), +3.39 ns (shift) | G4s |
| Hold at FF | 0 ps slack, +10 ps kept for the chip | **+7.1 ps**, u_frontend.front_guide[109] to SRAM G0's data input; +18.9 ps at TT, +25.5 ps at SS | G4s |
| Port registers at SS | within 5% of the period of the mean (41.65 ps) | **44.2 ps**, u_frontend.front_valid, 1 of 317 (signoff/pending) | G4s |
| Clock pin slew at TT | at most 60 ps | 49.0 ps | G4s |
| Clock insertion and skew at SS | at most 320 ps, 80 ps | 299.2 ps and 64.4 ps over every sink; input lead 17.9 ps against 20 ps within 10 ps | own script, G4 checks |
| Mean register clock arrival | within 10 ps of release 1.4's | 272.5, 205.0, 167.3 ps at SS, TT, FF (-0.9, -0.8, -0.8 ps) | views of G4, drop-in check |
| Power at TT | at most 64.9 mW (energy per pixel within 5% of the 1.0 GHz grade's) | 61.83 mW: clock network 5.84, registers 14.51, logic 8.09, SRAMs 33.39 mW, leakage 0.58 mW; 1,770.8 nJ on the workload against R10's 1,769.3 nJ | G4s |
| Static IR drop | 2% per rail | 1.38% | G4s |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean by tracing | G4s |
| Cells | (recorded) | 30,472 routed, 4,577.1 um2 | G4s |
| Own checks | as for the 1.0 GHz grade | four-state, scan shift, clock tree, views within 10 ps, integration SDC, pin match, seam, abstract, power and area of the views, SLVT 11.7%, manifest, drop-in and 19 of 19 bad inputs pass; **the pair check fails** on scan_en (-296.2 ps) and scan_out (-113.6 ps) at SS, timed with a 350 ps budget on the scan ports at 833 ps (signoff/pending) | G4 checks |
| Metal-only change (rehearsal) | as for the 1.0 GHz grade | E11 on G4: 34 gates and 1 flop rewired, 83 nets and 3 freed outputs (bound 86), routed in 548 s with no violation; directed test in the make run **failed** to build its netlist bench while R10's rehearsal used the same work folder; its sign-off run had not finished at this commit | E11, unfinished |

## Closed and open at 1.5

Closed at 1.5 (runs/release-1.5.rst):

- Speed grades: `GRADE=1g2` builds and judges the 1.2 GHz grade in
  build/1g2/ with its own settings (flow/grades), sign-off configuration
  (signoff/kortrijk_spn_1g2.toml with the locked limits of its name) and
  views folder (views/1g2/); the SDC takes the period and the reset budget
  from the mode's variables. CI also runs the grade's bench at 833 ps, its
  early sign-off run and its floorplan check.
- The clock pin slew at TT: the last hold repair measures every clock pin at
  TT with one corner loaded and splits a leaf over 55 ps (R10: one leaf,
  65.2 ps routed on M2 and M3, then 51.6 ps).
- Hold at FF on the input ports: the flow's port budgets count from a
  reference register taken with both corners loaded, whose arrival came out
  10 to 22 ps late; the last hold repair now takes the reference at each
  corner alone (R10: +11.0 ps at FF in sign-off, R9 +5.3 ps).
- The abstract obstructs M1 to M7 over the whole die, the same for both
  grades, and `make check-abstract` fails where any part of those layers is
  open (integration notes section 1).
- The reset hold delay sits at the late-clocked reset register alone, and its
  net is named apart from its cell.
- A drop-in check (scripts/drop_in.py, `make check-drop-in`) holds a grade's
  LEF pins, straps, outline and insertions to release 1.4's.
- A scripted pin access check passes over blocked spares in the change
  stage.

Open at 1.5:

- The 1.2 GHz grade is not signed off: the stream input register
  u_frontend.front_valid sits 44.2 ps before the mean register clock at SS,
  over 41.65 ps, and hold at FF is +7.1 ps on two SRAM data inputs, under the
  +10 ps that the block keeps for the chip, after the last hold repair's two
  rounds (signoff/pending). Neither was attempted in this release's build.
- The rehearsals of the metal-only change on R10 and G4 (E10, E11) had not
  finished their sign-off runs when release 1.5 landed; the last judged
  rehearsal is E9 on R9. In the make runs the directed tests of E10 and E11
  failed to build their netlist benches, because scripts/eco_directed.sh
  works in build/eco_directed/ for every grade and the two rehearsals ran
  side by side; run alone on E10's netlist the test passed both cases, and
  E11's was not run alone. The work folder is not yet per grade.
- The pair check of the 1.2 GHz grade fails on the scan ports, which it
  times with a 350 ps budget at 833 ps (signoff/pending).
- The flow's SDC leaves its loop variables (corner among them) at the
  global level of every session that reads it; the views power session was
  changed to keep its own corner apart, and the SDC itself waits for the
  next rebuild, since every flow stage hashes it.
- The flow's own estimate of the port budgets with both corners loaded is
  still off before the last hold repair, so the tree stage, the route and
  the ECO round repair against budgets up to 22 ps late at SS.
- The placement stage measures the spare reach without the scan link
  repeaters by a copy of the reach procedure of the flow settings.

Closed at 1.4 (figures of R8s and E8):

- Spare cells: 32 clusters, each of 22 LVT gates of 13 kinds, two scan
  flip-flops with their data input tied and three ties, placed after global
  placement where the logic is, stitched into the chains and clocked like
  every other flip-flop (specification section 7.4, integration notes
  section 10). Every register and logic cell of the placed design lies within
  26.1 um of a full cluster, 99.8 um2 in all (2.2%).
- A metal-only change stage, `make metal-eco`, with its own sign-off
  configuration, rehearsed on one change (E8): 34 spare gates and one spare
  flip-flop rewired, 85 nets rerouted with every other wire held, SIGNOFF
  PASS of the change's configuration with frozen and the goals judged, and a
  directed test that fails on the released RTL and passes on the changed
  netlist (runs/release-1.4.rst, integration notes section 10).
- Every target of release 1.3 holds on the release's extracted parasitics:
  setup at SS in func and shift, hold at FF +11.0 ps, insertion 301.6 ps and
  skew 67.9 ps, the input register lead 34.2 ps with no offset entry, the
  clock network 4.73 mW, SLVT 11.8%, IR drop 1.09% and 0.96%, DRC and LVS,
  the views within 5.6 ps of the macro.
- Two abutted instances read with the views lie within 1.8 ps of flat timing
  on every port class at SS, TT and FF (R8t). The views of R8s gave the
  scan_en to scan_out path 10.1 ps (SS) and 10.7 ps (TT) too little slack,
  because each edge's table held the other edge's delay; the views check now
  judges each edge of those arcs (runs/release-1.4.rst, section 4).

Closed at 1.3 and earlier and standing at 1.4:

- The clock tree built for power (release 1.3, runs/release-1.3.rst): leaves
  of up to 40 registers, LVT leaf buffers sized to their load, no dummy loads,
  and the input leaves set one by one on the lead, with no register listed as
  clocked apart.
- Liberty views at the slews and loads that a chip presents, with area and
  power, the text views committed in views/ and judged as rebuilt (release
  1.2).
- Hold buffers by cause and a last hold repair whose margin covers the data
  reroute after it (runs/r3_closure.rst, runs/r4_hold.rst), one instance
  timed with the handed-off integration SDC, and abutment: pin match, the
  seam in the GDS and the pair timing at SS, TT and FF. Hand-off: `make views`
  with early and late Liberty, both netlists, SPEF, the integration SDC, the
  scan chain list and a manifest (doc/release.rst, doc/integration.rst). The
  chain of six instances runs in CI.

Open at 1.4, where release 1.5 does not say otherwise above:

- The total power rose 0.60 mW (1.2%) against release 1.3, over the 1% aimed
  at: the clock network took 0.45 mW (the guidance branch's builder levels
  gained 34 buffers, and the detours 8), the registers 0.09 mW (the spare
  flip-flops' clock pins 0.07 mW) and the logic 0.05 mW (289 more hold
  buffers). The spares leak 0.001 mW.
- Setup at SS is +41.6 ps on the rst_n input, behind two delay cells of the
  last hold repair (+134.2 ps at release 1.3); register paths keep +148.1 ps.
  The earliest port register sits 46.2 ps before the mean register clock at SS,
  3.8 ps inside sign-off's 50 ps.
- On the final database, hold buffers of the last repair at the west edge lie
  up to 34.2 um from a spare cluster.
- The weaknesses of section 9 of the integration notes, among them a static
  IR analysis only, a DRC deck run on part of the die and LVS by tracing.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow) with its
asap7 platform, Yosys with the slang front end, Verilator, Icarus Verilog,
KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage,
mutants), the four-state simulation, the chain of six instances, the flow
through placement, the early sign-off run on the placed database, the
floorplan check and the scan shift simulation, and then the 1.2 GHz grade's
bench at its period, its placement, early sign-off run and floorplan check.

`make signoff` builds the flow to GDS and the hand-off views (`make views`,
in build/views/), runs the whole `signoff` command and then every own check,
including `make check-bad-inputs`, which gives each own check a bad input that
it must reject, and `make views-manifest`, which lists every view with its
checksum. `make signoff SIGNOFF_FLAGS=--record VIEWS_RUN=name` writes
runs/signoff.csv and names the run in the views, and `signoff run
signoff/kortrijk_spn.toml --release --out build/signoff/release`, in a run of
its own, then judges under the release bars against that record. `make
views-commit` copies the text views into views/, which the sign-off run
compares with those it builds. With `GRADE=1g2` the same targets build and
judge the 1.2 GHz grade in build/1g2/ and commit its views in views/1g2/.
From a clean checkout, `make signoff` took 206 minutes at 8 threads for
release 1.1, most of it in the detailed routes of the route stage, the ECO
round and the last hold repair. At
release 1.4 the stages from placement to the GDS took 171 minutes, 79 of them
in the last hold repair's two rounds, the views stage 12 minutes, and `make
signoff` 54 minutes: the sign-off run with every own check and the
rehearsal's directed test, bad inputs and sign-off run (run R8). `make clock-power` reports the clock network's power at TT by level,
branch and cell, with the clock wires by layer. Other targets are `make
cases`, `make bench`, `make chain`, `make synth`, `make place`, `make cts`,
`make route`, `make eco` (the ECO round and the last hold repair), `make gds`
and `make buffer-report`. Build products go to `build/`.

`make metal-eco` makes a metal-only change on the released database from a
patch in eco/ (ECO_PATCH, by default the rehearsal eco/rehearsal.patch): it
applies the patch to a copy of the project, synthesises the changed RTL, maps
the changed registers' cones onto the spare cells, rewires them without
adding, removing or moving a cell, routes only the changed nets and writes
the GDS, SPEF and netlist into build/metal_eco/. `make metal-eco-directed`
runs the patch's directed test on the released RTL, where it must fail, and
on the changed RTL and netlist, and `make metal-eco-signoff` runs `signoff`
with the change's configuration, signoff/kortrijk_spn_eco.toml. `make
signoff` runs all three after the release's own sign-off. Integration notes
section 10 gives the stage and what the chip runs again after a change.

The change stage has checks of its own, each seen to reject a bad input
(`make metal-eco-bad-inputs`): the router access to the spares' pins under
the held wires, the SAT proof of the mapped cones, the stop when no spare of
a kind lies within reach, the comparison of every held wire with the released
database, and the directed test on three designs.
The placement stage stops when a cell lies more than 30 um from every spare
cluster.

Own checks stand in where the command does not measure a target: clock
insertion and skew over every sink and the lead of the stream input registers
(scripts/clock_tree_check.tcl), the SLVT share, the east and west pin match on
the LEF, the abstract's obstruction of M1 to M7 over the whole die, the seam of two abutted instances in the GDS, the Liberty views
against the routed macro, the power and area of the views, two abutted
instances timed flat and with the views, one instance timed with the
integration SDC, the four-state simulation, the scan shift simulation and the
chain of six instances. The pin match, the seam check and the pair timing
together show that instances abut: pins meet on the LEF and on the mask, the
supply straps join, and the stream paths across the seam meet setup and hold
at SS, TT and FF both flat and with the views.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Testbenches, SRAM model and clock gate model |
| model/ | Bit-exact Python reference model |
| tests/ | Case generator and generated cases |
| flow/ | Constraints, ORFS synthesis settings and the flow stages |
| scripts/ | Own checks and reports |
| signoff/ | Sign-off configurations of the release and of a metal-only change, and the locked limits |
| eco/ | Metal-only change stage and the rehearsal's patch |
| views/ | Text views of the release, written by `make views` |
| doc/ | Specification, interface, review, verification, integration and release notes |
| runs/ | Run table, run records and layout pictures |
