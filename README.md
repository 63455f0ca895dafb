# Kortrijk-SPN

Kortrijk-SPN is the depth-completion spatial propagation unit of a phone ToF and
RGB depth processor. It runs one iteration of spatial propagation on a stream
of depth pixels and their guidance, one pixel per clock at 1.0 GHz, and is
hardened once as an ASAP7 macro that the chip abuts six times. Each pixel is
refined from eight neighbours that its guidance picks from the 7 x 7 window
around it, with a bit-exact rounded division, edge replication at the stripe
edges and re-injection of measured depth.

![Units and spare cells of release 1.4](runs/r8_units.png)

Release 1.4 (run R8) carries 32 clusters of spare cells, 704 LVT gates of 13
kinds and 64 scan flip-flops with their inputs tied, placed after global
placement where the logic is, so that a logic change found after the chip's
base masks are made needs new metal and via masks only. Every register and
logic cell of the placed design lies within 26.1 um of a cluster that holds
every kind. The synthesis and floorplan of release 1.3 are kept, and the
placement and every later stage ran again. Its whole sign-off run gives
**SIGNOFF PASS** with 28 checks passed, in both modes at SS, TT and FF, with
the committed views judged equal to those just built, and the run under the
release bars, with the testbench lock compared, gives **SIGNOFF PASS** with 30
checks (run R8q at commit 6830117, runs/release-1.4.rst).
Every own check passes and rejects its bad input, two abutted instances read
with the views among them, within 1.8 ps of flat timing on every port class
once the views' scan_en to scan_out tables were measured for each edge
(run R8t). Hold at FF is +11.0 ps, setup at SS +41.6 ps.

A stage, `make metal-eco`, makes a change on the released database by
rewiring spares alone, and was rehearsed on one change (run E8): rows that
end after 512 pixels without end-of-row, and a measured depth of 0xFFFF taken
as none. It took 34 spare gates of six kinds and one spare flip-flop, rewired
them with no cell added, removed or moved, routed only the 82 changed nets
with every other wire held, and its own sign-off run gives **SIGNOFF PASS**
with 28 checks, the frozen base layers, pins, outline and clock tree and the
goals of the change judged (85 nets rerouted, hold at FF +11.0 ps, setup at
SS +40.0 ps over the block). Its directed test fails on the released RTL and
passes on the changed RTL and on the changed layout's netlist. The rehearsal
is not
released.

## Targets and results

The table gives each target of the specification against the measured figure
of release 1.4, with the run and commit that gave it. Sign-off figures are
from the whole `signoff` run of release 1.4 (run R8s, `make signoff
SIGNOFF_FLAGS=--record` at commit ba7a721, runs/signoff.csv), and own-script
figures from the own checks of the same make run. Run R8t repeated that make
run at commit 6830117 on the views written again (R8w, sources 0e5696f), with
every sign-off figure equal; the rows of the views and the pair name it.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz | 0 ps slack | +41.6 ps (func, the rst_n input), +148.1 ps between registers, +3.40 ns (shift) | R8s sign-off, ba7a721 |
| Hold at FF | 0 ps slack | +11.0 ps (func and shift); +18.4 ps at TT, +22.5 ps at SS | R8s sign-off, ba7a721 |
| Slew, capacitance, fanout | Liberty limits | 0 over; worst slew 246.3 ps against 320 ps at FF | R8s sign-off, ba7a721 |
| Clock pin slew at TT | at most 60 ps (sign-off) | 50.0 ps | R8s sign-off, ba7a721 |
| Throughput | 1 pixel per clock | 1000 pixels per 1,000 cycles | R8s sign-off, ba7a721 |
| Latency | at most 1,565 cycles | 1,559 cycles; 9,354 through six instances | R8s sign-off, ba7a721; `make chain` in CI |
| Clock insertion at SS | at most 350 ps (320 ps for the block) | 301.6 ps over every sink, SRAMs included | own script, R8 make run, ba7a721 |
| Clock skew at SS | at most 80 ps | 67.9 ps over every sink; port skew 46.2 ps (sign-off, limit 50 ps) | own script, R8 make run, ba7a721; R8s sign-off, ba7a721 |
| Input register lead at SS | 35 ps within 10 ps, port registers within 50 ps of the mean | 34.2 ps; input registers 233.7 to 254.8 ps, the earliest 46.2 ps before the mean register clock | own script, R8 make run, ba7a721; R8s sign-off, ba7a721 |
| Clock network power at TT | at most 7.5 mW | 4.73 mW (4.27 mW at release 1.3) | R8s sign-off, ba7a721 |
| Total power | within 1% of release 1.3's 50.91 mW, spare leakage aside | 51.51 mW, **1.2% higher**: clock network +0.45 mW, registers +0.09 mW (spare flip-flops' clock pins 0.07 mW), logic +0.05 mW; spare leakage 0.001 mW | R8s sign-off, ba7a721 |
| Static IR drop | 2% per rail | 1.09% VDD, 0.96% VSS | R8s sign-off, ba7a721 |
| Routing layers | M1 to M7, grid on M8 and M9 | signals on M2 to M7, supply pins on M9 | R8s sign-off, ba7a721 |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean by tracing | R8s sign-off, ba7a721 |
| SLVT share | at most 28% of cells | 11.8% | own script, R8 make run, ba7a721 |
| Spare cells | every register and logic cell within 30 um of a full cluster, about 2% of the cell area | 32 clusters, 704 gates and 64 flip-flops, 99.8 um2 (2.2%); 26.1 um at placement, 34.2 um on the final database (a hold buffer of the last repair) | place stage and own script, R8, f22d467 |
| Liberty views against the macro | within 10 ps | setup, hold, early and late clock-to-output of every port and each edge of the scan_en to scan_out arcs within 5.6 ps at SS, TT and FF, under an ideal ramp (0.0 ps), the pair's slews and loads (0.2 ps; 1.7 ps with the views of R8s), the integration SDC's drivers and loads (1.5 ps; 2.3 ps) and 300 ps with 80 fF (5.6 ps, the scan_en to scan_out arc between its 160 and 320 ps points) | own script, R8t make run, 6830117 |
| Two abutted instances, SS, TT and FF | setup and hold met, views within 10 ps of flat | met flat and with the views; boundary hold +155.9 ps (SS), +99.2 ps (TT) and +66.3 ps (FF) flat; every class with the views within 1.8 ps of flat, the scan_en to scan_out path the farthest (1.4, 1.6 and 1.8 ps; 10.1 and 10.7 ps at SS and TT with the views of R8s) | own script, R8t make run, 6830117 |
| One instance with the integration SDC | setup and hold met | met in func and shift at SS, TT and FF; hold +11.0 ps at FF | own script, R8 make run, ba7a721 |
| East and west pin match, seam | every pin | 148 pairs on the LEF; 148 pins and 12 M8 straps joined in the GDS | own script, R8 make run, ba7a721 |
| Four-state run, scan shift | no unknown, all chains | pass on RTL and final netlist, 8 chains of 782 and 781 flip-flops | own script, R8 make run, ba7a721 |
| Cells | about 48,000 estimated | 27,284 after synthesis, 30,206 routed, 864 of them spares and 1,581 hold buffers (1,292 at release 1.3) | S1, 77b9b17; R8, f22d467 |
| Line and branch coverage | 90% | 100% and 100% | R8s sign-off, ba7a721 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | R8s sign-off, ba7a721 |
| Power | (recorded) | 51.51 mW on the workload at TT; in the views 47.09, 50.90 and 58.35 mW at SS, TT and FF, SRAMs counted as in sign-off | R8s sign-off, ba7a721; views R8v, b3fa46a |
| Views' area and power | die area, power of the own analysis within 5% | area equal to the die in every view; power within 5% of the analysis | own script, R8 make run, ba7a721 |
| Metal-only change (rehearsal E8) | no cell added, removed or moved; rerouted nets at most the changed nets; hold at FF +10 ps and setup at SS over the block | 0 cells added, removed, resized or moved; 85 nets rerouted, the 82 routed and the 3 outputs of freed gates; hold at FF +11.0 ps, setup at SS +40.0 ps (sign-off of the change, SIGNOFF PASS) | E8, ba7a721 and d86e2de |

The RTL is frozen at commit 77b9b17 (NEIGHBORS = 8, L = 1,559, 3,735 um2 of
standard cells, outline 259.2 x 129.6 um).

## Closed and open at 1.4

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

Open at 1.4:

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
floorplan check and the scan shift simulation.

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
