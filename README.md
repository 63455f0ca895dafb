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

![Units and spare cells of the 1.0 GHz grade, run R9](runs/r9_units.png)

The signed-off release is release 1.4 (run R8, 1.0 GHz): its whole sign-off
run gives **SIGNOFF PASS** with 28 checks and its release run **SIGNOFF
PASS** with 30 (run R8q at commit 6830117, runs/release-1.4.rst). Release 1.5
is under way (runs/release-1.5.rst) and is **not signed off**:

- The 1.0 GHz grade is built again as run R9, with the tree and hold repair
  changes that the 1.2 GHz grade needed. Its sign-off run R9s fails one
  check: 15 clock pins of one leaf of the weighted sum reach 65.8 ps of
  transition at TT against 60 ps, where release 1.4 had 50.0 ps. Every other
  check of R9s passes. Its views are committed.
- The 1.2 GHz grade meets 833 ps on the flow's timing of its third run, G3:
  +47.5 ps between registers and every other path class with more at SS,
  timed with sign-off's func constraints on the routed database, and its
  final database holds +45.4 ps of setup and +10.4 ps of hold on the flow's
  timing, with its mean register clock within 0.9 ps of release 1.4's. Its
  views and sign-off run are not done yet.

## Targets and results

### 1.0 GHz grade

The table gives each target of the specification against the figure of the
1.0 GHz grade's release 1.5 build, run R9, beside release 1.4's (R8). Sign-off
figures are from the whole `signoff` run R9s (`signoff run
signoff/kortrijk_spn.toml --record` at commit 54d8eae, runs/signoff.csv), and
own-script figures from the own checks run beside it on the same database
(R9 checks). The rows of release 1.4 name their own runs.

| Target | Specification | R9 (release 1.5 build) | R8 (release 1.4) | Run and commit |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz | 0 ps slack | +144.0 ps (func), the weighted sum's products; rst_n +213.9 ps (class report); +3.42 ns (shift) | +41.6 ps (rst_n), +148.1 ps between registers | R9s, 54d8eae |
| Hold at FF | 0 ps slack, +10 ps kept for the chip | **+5.3 ps** (func and shift), scan_in[6] to the first flop of chain 6; +8.6 ps at TT, +10.5 ps at SS | +11.0 ps | R9s, 54d8eae |
| Clock pin slew at TT | at most 60 ps (sign-off) | **65.8 ps**, 15 pins of one weighted sum leaf; listed in signoff/pending | 50.0 ps | R9s, 54d8eae |
| Slew, capacitance, fanout | Liberty limits | 0 over | 0 over | R9s, 54d8eae |
| Throughput, latency | 1 pixel per clock, at most 1,565 cycles | 1000 pixels per 1,000 cycles, 1,559 cycles | same | R9s, 54d8eae |
| Clock insertion and skew at SS | at most 320 ps for the block, 80 ps | 303.8 ps and 64.8 ps over every sink | 301.6 ps and 67.9 ps | own script, R9 checks |
| Input register lead at SS | 35 ps within 10 ps, port registers within 50 ps of the mean | 30.0 ps; port skew 40.0 ps (sign-off) | 34.2 ps; 46.2 ps | own script and R9s |
| Mean register clock arrival | within 10 ps of release 1.4's | 272.4, 204.5, 166.8 ps at SS, TT, FF (-1.0, -1.3, -1.3 ps) | 273.4, 205.8, 168.1 ps | views of R9, drop-in check |
| Clock network power at TT | at most 7.5 mW | 4.73 mW | 4.73 mW | R9s, 54d8eae |
| Total power at TT | (recorded) | 51.51 mW | 51.51 mW | R9s, 54d8eae |
| Static IR drop | 2% per rail | 1.05% | 1.09% VDD, 0.96% VSS | R9s, 54d8eae |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean by tracing | same | R9s, 54d8eae |
| SLVT share | at most 28% of cells | 11.8% | 11.8% | R9, flow report |
| Spare reach | 30 um at placement | 26.1 um placed, 34.2 um final (17 hold buffers over 30 um) | 26.1 and 34.2 um | place stage and spare report |
| Views against the macro | within 10 ps | within 5.6 ps under four conditions at SS, TT and FF | within 5.6 ps | own script, R9 checks |
| Two abutted instances | setup and hold met, views within 10 ps of flat | met; boundary hold +141.6, +89.2, +59.2 ps flat at SS, TT, FF; every class within 10 ps with the views | met, within 1.8 ps | own script, R9 checks |
| East and west pins, seam, drop-in | every pin; release 1.4's pins and straps | 148 pairs, seam joined; every pin, strap and the outline equal to release 1.4's | 148 pairs | own scripts, R9 checks |
| Four-state run, scan shift | no unknown, all chains | pass on the final netlist, 8 chains | pass | own scripts, R9 checks |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 30 of 30, 20 of 20 | same | R9s, 54d8eae |
| Cells | about 48,000 estimated | 27,284 after synthesis, 30,192 routed | 30,206 | R9s |
| Metal-only change (rehearsal) | no cell added, removed or moved; rerouted nets at most the changed nets; hold at FF +10 ps | E9: frozen and the cell goals pass, 84 nets bound (81 routed, 3 freed outputs); **hold +5.2 ps** and the clock pin slew fail, both R9's (listed in signoff/pending) | E8: SIGNOFF PASS, 85 nets | E9 sign-off, 54d8eae |

### 1.2 GHz grade

The 1.2 GHz grade has no final sign-off run yet. The table gives what its
third run G3 reached, from the flow's timing and from sign-off's func
constraints timed on its databases by scripts/timing_classes.tcl.

| Target | Specification | G3 | Run |
|---|---|---|---|
| Setup at SS, 833 ps | 0 ps slack | +47.5 ps between registers (weighted sum), stream inputs +113.7 ps, rst_n +147.1 ps, SRAMs +326.2 ps, outputs +264.6 ps on the routed database; +47.0 ps on the flow's timing after the ECO round | G3 (cbb9794) |
| Hold at FF | +10 ps | +10.4 ps on the flow's timing after the last hold repair (two rounds), +45.4 ps of setup | G3f |
| Mean register clock arrival | within 10 ps of release 1.4's | 272.9, 205.1, 167.2 ps at SS, TT, FF (-0.5, -0.7, -0.9 ps), measured as the views do on the final database | G3f, probe |
| Clock insertion and skew at SS | at most 320 ps, 80 ps | 300.0 ps and 63.9 ps over every sink on the flow's timing | G3f |
| SLVT share | at most 28% | 11.7% | G3f |
| Cells | (recorded) | 30,479 routed, 4,577.7 um2, 1,107 of them spares | G3f |
| Synthesis | (recorded) | the 1.0 GHz grade's netlist, 27,288 cells with the SRAMs | G1 |
| Spare reach | 30 um at placement | 24.8 um over 41 clusters, the tree stage's scan link repeaters aside | G3p |
| Everything else | as for the 1.0 GHz grade | not measured yet | - |

## Closed and open at 1.5

Closed so far at 1.5 (runs/release-1.5.rst):

- Speed grades: `GRADE=1g2` builds and judges the 1.2 GHz grade in
  build/1g2/ with its own settings (flow/grades), sign-off configuration
  (signoff/kortrijk_spn_1g2.toml with the locked limits of its name) and
  views folder (views/1g2/); the SDC takes the period and the reset budget
  from the mode's variables. CI also runs the grade's bench at 833 ps, its
  early sign-off run and its floorplan check.
- The reset hold delay sits at the late-clocked reset register alone: setup
  on rst_n at SS is +213.9 ps in R9 (+41.6 ps in R8).
- A drop-in check (scripts/drop_in.py, `make check-drop-in`) holds a grade's
  LEF pins, straps, outline and insertions to release 1.4's; it passes on R9's
  views and rejects its two bad inputs.
- The spare that E8 could not route to was traced to the ECO round and the
  last hold repair, which route wires over unused pins, and a scripted pin
  access check now passes over blocked spares in the change stage
  (rehearsal E9 on R9: 7 blocked, 81 nets routed, directed test and the
  stage's 5 bad inputs pass; its sign-off run fails on R9's two misses).
- The 1.2 GHz grade meets 833 ps in setup on its routed database (G3).

Open at 1.5:

- Release 1.5 is not signed off. R9s fails the clock pin slew at TT (65.8 ps
  on 15 pins against 60 ps, signoff/pending), and its hold at FF, +5.3 ps on
  scan_in[6], is under the +10 ps that the block keeps for the chip, where
  the flow's own timing read +10.9 ps.
- The 1.2 GHz grade's last hold repair, views, own checks, rehearsal and
  sign-off run, and its power against 64.9 mW, are not done yet.
- Both grades' views and sign-off runs must be made again at one release
  commit once the 1.2 GHz grade's insertions are in the integration SDC,
  since the views name the last commit under the flow.
- The placement stage measures the spare reach without the scan link
  repeaters by a copy of the reach procedure of the flow settings, which
  every stage hashes and which was therefore left unchanged.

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
the LEF, the seam of two abutted instances in the GDS, the Liberty views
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
