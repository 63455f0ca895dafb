# Kortrijk-SPN

Kortrijk-SPN is the depth-completion spatial propagation unit of a phone ToF and
RGB depth processor. It runs one iteration of spatial propagation on a stream
of depth pixels and their guidance, one pixel per clock at 1.0 GHz, and is
hardened once as an ASAP7 macro that the chip abuts six times. Each pixel is
refined from eight neighbours that its guidance picks from the 7 x 7 window
around it, with a bit-exact rounded division, edge replication at the stripe
edges and re-injection of measured depth.

![Routed layout, run R2](runs/r2_route.png)

The whole sign-off run on the routed design after its ECO round (run R2,
commit 2ee9bab) gives **SIGNOFF PASS** with 28 checks passed, in both modes,
func and shift, at SS, TT and FF, and under the release bars (29 checks). One
own check still misses: the early clock-to-output of the SS and TT Liberty
views is 15.9 and 11.7 ps later than the macro's own, against 10 ps
(signoff/pending, runs/r2_eco.rst).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run and commit that gave it. Sign-off figures are from the
whole `signoff` run of R2 (runs/signoff.csv).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz | 0 ps slack | +168.8 ps (func), +3.45 ns (shift) | R2 sign-off, 2ee9bab |
| Hold at FF | 0 ps slack | +4.7 ps (func and shift) | R2 sign-off, 2ee9bab |
| Slew, capacitance, fanout | Liberty limits | 0 over; worst slew 257.3 ps against 320 ps | R2 sign-off, 2ee9bab |
| Throughput | 1 pixel per clock | 1000 pixels per 1,000 cycles | R2 sign-off, 2ee9bab |
| Latency | at most 1,565 cycles | 1,559 cycles | R2 sign-off, 2ee9bab |
| Clock insertion at SS | at most 350 ps | 339.1 ps over every sink, SRAMs included | own script, R2 |
| Clock skew at SS | at most 80 ps | 41.3 ps over every sink (own script), 41.3 ps at registers (sign-off) | R2 |
| Static IR drop | 2% per rail | 1.14% VDD, 1.14% VSS | R2 sign-off, 2ee9bab |
| Routing layers | M1 to M7, grid on M8 and M9 | signals on M2 to M7, supply pins on M9 | R2 |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean | R2 sign-off, 2ee9bab |
| SLVT share | at most 28% of cells | 9.3% | own script, R2 |
| Liberty views against the macro | within 10 ps | setup, hold, late clock-to-output within 2.4 ps; **early clock-to-output 15.9 ps (SS) and 11.7 ps (TT) off** (open), 9.3 ps (FF) | own script, R2 |
| Two abutted instances, SS and FF | setup and hold met | met flat and with views; worst hold +4.7 ps at FF flat | own script, R2 |
| East and west pin match | every pin | all 148 pairs match | own script, R2 |
| Four-state run, scan shift | no unknown, all chains | pass on RTL and final netlist, 8 chains | own scripts, R2 |
| Cells | about 48,000 estimated | 27,284 after synthesis, 37,919 routed | S1, R2 |
| Line and branch coverage | 90% | 100% and 100% | R2 sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 19 of 20 | R2 sign-off |
| Power | (recorded) | 59.7 mW on the workload | R2 sign-off |

The RTL is frozen at commit 77b9b17 (NEIGHBORS = 8, L = 1,559, 3,735 um2 of
standard cells, outline 259.2 x 129.6 um).

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
OpenROAD, OpenROAD-flow-scripts (`FLOW_HOME`, default /opt/orfs/flow) with its
asap7 platform, Yosys with the slang front end, Verilator, Icarus Verilog,
KLayout and Python 3. Only `SIGNOFF PASS` from `signoff` counts as signed off.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of `signoff` (lock, design, bench, coverage,
mutants), the four-state simulation, the flow through placement, the early
sign-off run on the placed database, the floorplan check and the scan shift
simulation. `make signoff` builds the flow to GDS and the hand-off views
(`make views`: abstract LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC,
GDS in build/views/), runs the whole `signoff` command and then every own
check, including `make check-bad-inputs`, which gives each own check a bad
input that it must reject. `make signoff SIGNOFF_FLAGS=--record` also writes
runs/signoff.csv. From a clean checkout it took about 2 h 40 min at 8 threads
(runs/r2_eco.rst), most of it in the two detailed routes. Other targets
are `make cases`, `make bench`, `make synth`, `make place`, `make cts`,
`make route`, `make eco` and `make gds`. Build products go to `build/`.

Own checks stand in where the command does not measure a target: clock
insertion and skew over every sink (scripts/clock_tree_check.tcl), the SLVT
share, the east and west pin match on the LEF, the Liberty views against the
routed macro, two abutted instances timed flat and with the views, the
four-state simulation and the scan shift simulation.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | Testbench, SRAM model and clock gate model |
| model/ | Bit-exact Python reference model |
| tests/ | Case generator and generated cases |
| flow/ | Constraints, ORFS synthesis settings and the flow stages |
| scripts/ | Own checks |
| signoff/ | Sign-off configuration and the locked limits |
| doc/ | Specification, interface, review and integration notes |
| runs/ | Run table, run records and layout pictures |
