# Kortrijk-SPN

Kortrijk-SPN is the depth-completion spatial propagation unit of a phone ToF and
RGB depth processor. It runs one iteration of spatial propagation on a stream
of depth pixels and their guidance, one pixel per clock at 1.0 GHz, and is
hardened once as an ASAP7 macro that the chip abuts six times. Each pixel is
refined from eight neighbours that its guidance picks from the 7 x 7 window
around it, with a bit-exact rounded division, edge replication at the stripe
edges and re-injection of measured depth.

![Routed layout, releases 1.1 and 1.2](runs/r4_route.png)

Release 1.2 is the routed design of release 1.1 (run R4), unchanged, with its
hand-off views written again in run R5: Liberty tables over slew and load at
SS, TT and FF, the die area and the block's power in every view, and the
text views committed in views/. Its whole sign-off run gives **SIGNOFF PASS**
with 28 checks passed, in both modes, func and shift, at SS, TT and FF, the
committed views judged equal to those just built, and the run under the
release bars gives **SIGNOFF PASS** with 29 checks, with nothing on the
pending list (runs/release-1.2.rst). Every own check passes and rejects its
bad input. Hold at FF is +11.4 ps, over the +10 ps that the block keeps for
the chip.

## Targets and results

The table gives each target of the specification against the measured figure
of release 1.2, with the run and commit that gave it. The layout is that of
release 1.1. Sign-off figures are from the whole `signoff` run of release 1.2
(run R5r at commit ee4a20e, runs/signoff.csv), which gave the figures of
release 1.1 (R4r, commit 33152a5) again, and own-script figures from the own
checks of the same make run.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz | 0 ps slack | +162.4 ps (func), +3.44 ns (shift) | R5r sign-off, ee4a20e |
| Hold at FF | 0 ps slack | +11.4 ps (func and shift); +19.9 ps at TT, +27.2 ps at SS | R5r sign-off, ee4a20e |
| Slew, capacitance, fanout | Liberty limits | 0 over; worst slew 259.1 ps against 320 ps at FF | R5r sign-off, ee4a20e |
| Throughput | 1 pixel per clock | 1000 pixels per 1,000 cycles | R5r sign-off, ee4a20e |
| Latency | at most 1,565 cycles | 1,559 cycles; 9,354 through six instances | R5r sign-off, ee4a20e; `make chain` in CI, ee4a20e |
| Clock insertion at SS | at most 350 ps | 286.0 ps over every sink, SRAMs included | own script, R5r, ee4a20e |
| Clock skew at SS | at most 80 ps | 70.7 ps over every sink; port skew 13.0 ps (sign-off, input registers listed apart) | own script and sign-off, R5r, ee4a20e |
| Static IR drop | 2% per rail | 1.29% VDD, 1.22% VSS | R5r sign-off, ee4a20e |
| Routing layers | M1 to M7, grid on M8 and M9 | signals on M2 to M7, supply pins on M9 | R5r sign-off, ee4a20e |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean by tracing | R5r sign-off, ee4a20e |
| SLVT share | at most 28% of cells | 15.0% | own script, R5r, ee4a20e |
| Liberty views against the macro | within 10 ps | setup, hold, early and late clock-to-output of every port within 5.1 ps at SS, TT and FF, under an ideal ramp (0.0 ps), the pair's slews and loads (2.8 ps), the integration SDC's drivers and loads (2.6 ps) and 300 ps with 80 fF (5.1 ps) | own script, R5r, ee4a20e |
| Two abutted instances, SS, TT and FF | setup and hold met | met flat and with the views; boundary hold +118.7 ps (SS), +82.4 ps (TT) and +59.4 ps (FF) flat, every port class with the views within 2.4 ps of flat | own script, R5r, ee4a20e |
| One instance with the integration SDC | setup and hold met | met in func and shift at SS, TT and FF; hold +11.4 ps at FF | own script, R5r, ee4a20e |
| East and west pin match, seam | every pin | 148 pairs on the LEF; 148 pins and 12 M8 straps joined in the GDS | own scripts, R5r, ee4a20e |
| Four-state run, scan shift | no unknown, all chains | pass on RTL and final netlist, 8 chains | own scripts, R5r, ee4a20e |
| Cells | about 48,000 estimated | 27,284 after synthesis, 29,928 routed, 1,464 of them hold buffers | S1, 77b9b17; R5r, ee4a20e |
| Line and branch coverage | 90% | 100% and 100% | R5r sign-off, ee4a20e |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | R5r sign-off, ee4a20e |
| Power | (recorded) | 57.7 mW on the workload at TT, 11.2 mW of it in the clock network; in the views 41.6, 45.8 and 55.9 mW at SS, TT and FF (SRAMs at 4 mW each) | R5r sign-off, ee4a20e; views R5v, 045bf9c |
| Views' area and power | (hand-off) die area, power of the own analysis within 5% | area 33,592.3 um2 in every view; power and leakage within 0.01% of the analysis | own script, R5r, ee4a20e |

The RTL is frozen at commit 77b9b17 (NEIGHBORS = 8, L = 1,559, 3,735 um2 of
standard cells, outline 259.2 x 129.6 um).

## Closed and open at 1.2

Closed at 1.2 (figures of R5r):

- Liberty views at the slews and loads that a chip presents: setup and hold
  are tables over the clk and pin transitions (0 to 320 ps), clock-to-output
  over the clk transition and the load (0 to 92 fF), each point measured on
  the routed macro. The views check now compares every port class under four
  port conditions, and the pair check holds every port class to 10 ps of
  flat; both reject views flattened back to the ideal ramp.
- Area and power in the views: the cell area is the die, and each view
  carries the leakage and the workload's dynamic power at its corner, from
  an own power analysis of the netlist with the workload's activity, read
  back by `make check-power`.
- The per-corner constraint records moved from the top of the views folder
  into logs/, each marked as not for timing.
- The text views of the release (LEF, six Liberty files, integration SDC,
  scan chain list, manifest) are committed in views/, each with its source
  commit and run on its first line, and the sign-off run compares the LEF and
  Liberty files with those it has just built.

Closed at 1.1 and standing at 1.2:

- Hold at FF: +11.4 ps in both modes, against +9.7 ps at 1.0, from a last
  hold repair whose margin covers what the data reroute after it takes
  (runs/r4_hold.rst). The ECO round and the last hold repair are two flow
  stages with one shared procedure.
- One instance timed with the handed-off integration SDC, in func and shift
  at SS, TT and FF, is an own check (`make check-integration`, in
  `make signoff`), and the abutted pair is timed at TT too.

Closed at 1.0 and standing at 1.2:

- Sign-off: SIGNOFF PASS in both modes at SS, TT and FF, with nothing on the
  pending list, and every own check passes and rejects its bad input.
- Hold buffers by cause: 1,464 (1,209 at 1.0) against 9,161 in R2, after the
  scan chains were stitched again in clock leaf order, the hold margin was
  set to the chip's 10 ps plus 1 ps and the HB delay cells were freed for
  hold repair (runs/r3_closure.rst); the 255 added at 1.1 are the last
  repair's margin of 13 ps.
- Clock tree: about 286 ps of insertion at SS against 339.1 ps in R2, with
  SLVT buffers, the clock gates beside their branch roots and no padding past
  the slowest branch.
- Liberty views: early and late views per corner (runs/views_attempts.rst).
- Abutment: pin match, the seam in the GDS and the pair timing.
- Hand-off: `make views` with early and late Liberty, both netlists, SPEF,
  the integration SDC, the scan chain list and a manifest (doc/release.rst,
  doc/integration.rst). The chain of six instances runs in CI.

Open at 1.2:

- The stream input registers are clocked about 53 ps ahead of the mean of
  the port registers at SS, more than planned, and are listed in the sign-off
  configuration as clocked apart for pin timing. Setting their lead on
  extracted parasitics needs the clock tree stage and everything after it
  run again; it was not run.
- The weaknesses of section 9 of the integration notes, among them a static
  IR analysis only, a DRC deck run on 68 of 338 windows and LVS by tracing.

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
checksum. `make signoff SIGNOFF_FLAGS="--record --release" VIEWS_RUN=name`
judges under the release bars, writes runs/signoff.csv and names the run in
the views. `make views-commit` copies the text views into views/, which the
sign-off run compares with those it builds. From a clean checkout,
`make signoff` took 206 minutes at 8 threads for release 1.1, most of it in
the detailed routes of the route stage, the ECO round and the last hold
repair. The views stage of release 1.2, with its workload simulation and
measured tables, takes 14 minutes, 10 more than that of release 1.1 (run
R5v), and the sign-off run with every own check 27 minutes (run R5r). Other targets are `make cases`,
`make bench`, `make chain`, `make synth`, `make place`, `make cts`,
`make route`, `make eco` (the ECO round and the last hold repair), `make gds`
and `make buffer-report`. Build products go to `build/`.

Own checks stand in where the command does not measure a target: clock
insertion and skew over every sink (scripts/clock_tree_check.tcl), the SLVT
share, the east and west pin match on the LEF, the seam of two abutted
instances in the GDS, the Liberty views against the routed macro, the power
and area of the views, two abutted instances timed flat and with the views,
one instance timed with the integration SDC, the four-state simulation, the
scan shift simulation and the chain of six instances. The pin match, the seam
check and the pair timing together show that instances abut: pins meet on the
LEF and on the mask, the supply straps join, and the stream paths across the
seam meet setup and hold at SS, TT and FF both flat and with the views.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Testbenches, SRAM model and clock gate model |
| model/ | Bit-exact Python reference model |
| tests/ | Case generator and generated cases |
| flow/ | Constraints, ORFS synthesis settings and the flow stages |
| scripts/ | Own checks and reports |
| signoff/ | Sign-off configuration and the locked limits |
| views/ | Text views of the release, written by `make views` |
| doc/ | Specification, interface, review, verification, integration and release notes |
| runs/ | Run table, run records and layout pictures |
