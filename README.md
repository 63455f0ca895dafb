# Kortrijk-SPN

Kortrijk-SPN is the depth-completion spatial propagation unit of a phone ToF and
RGB depth processor. It runs one iteration of spatial propagation on a stream
of depth pixels and their guidance, one pixel per clock at 1.0 GHz, and is
hardened once as an ASAP7 macro that the chip abuts six times. Each pixel is
refined from eight neighbours that its guidance picks from the 7 x 7 window
around it, with a bit-exact rounded division, edge replication at the stripe
edges and re-injection of measured depth.

![Routed layout and clock tree of release 1.3](runs/r7_clock.png)

Release 1.3 (run R7) keeps the placed design of release 1.2 and builds the
clock tree and everything after it again, with a tree built for power: leaf
clusters of up to 40 registers, leaf buffers sized to their load in LVT, LVT
BUFx12f above the leaves and LVT BUFx2 padding. The clock network takes 4.27
mW of the workload's power at TT, against 11.21 mW at release 1.2, and the
block 50.91 mW against 57.74 mW. The stream input registers are clocked 36.6
ps before the mean of the other port registers at SS, and every port register
lies within sign-off's 50 ps of the mean register clock, so nothing is listed
as clocked apart. Its whole sign-off run gives **SIGNOFF PASS** with 28 checks
passed, in both modes, func and shift, at SS, TT and FF, the committed views
judged equal to those just built, and the run under the release bars gives
**SIGNOFF PASS** with 29 checks, with nothing on the pending list
(runs/release-1.3.rst). Every own check passes and rejects its bad input.
Hold at FF is +10.9 ps, over the +10 ps that the block keeps for the chip.
One target of the release is missed: the total power fell 0.11 mW less than
the clock network's (open below).

## Targets and results

The table gives each target of the specification against the measured figure
of release 1.3, with the run and commit that gave it. Sign-off figures are
from the whole `signoff` run of release 1.3 (run R7r at commit 8de5fb4,
runs/signoff.csv), and own-script figures from the own checks of the same
make run.

| Target | Specification | Measured | Run and commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz | 0 ps slack | +134.2 ps (func), +3.40 ns (shift) | R7r sign-off, 8de5fb4 |
| Hold at FF | 0 ps slack | +10.9 ps (func and shift); +17.0 ps at TT, +21.0 ps at SS | R7r sign-off, 8de5fb4 |
| Slew, capacitance, fanout | Liberty limits | 0 over; worst slew 245.1 ps against 320 ps at SS | R7r sign-off, 8de5fb4 |
| Clock pin slew at TT | at most 60 ps (sign-off) | 52.1 ps | R7r sign-off, 8de5fb4 |
| Throughput | 1 pixel per clock | 1000 pixels per 1,000 cycles | R7r sign-off, 8de5fb4 |
| Latency | at most 1,565 cycles | 1,559 cycles; 9,354 through six instances | R7r sign-off, 8de5fb4; `make chain` in CI, 636675b |
| Clock insertion at SS | at most 350 ps (320 ps for the block) | 285.4 ps over every sink, SRAMs included | own script, R7 make run, 8de5fb4 |
| Clock skew at SS | at most 80 ps | 66.6 ps over every sink; port skew 44.9 ps (sign-off, limit 50 ps) | own script, R7 make run, 8de5fb4; R7r sign-off, 8de5fb4 |
| Input register lead at SS | 35 ps within 10 ps, port registers within 50 ps of the mean | 36.6 ps; input registers 218.8 to 234.4 ps, the earliest 44.9 ps before the mean register clock | own script, R7 make run, 8de5fb4; R7r sign-off, 8de5fb4 |
| Clock network power at TT | at most 7.5 mW | 4.27 mW (11.21 mW at release 1.2) | R7r sign-off, 8de5fb4 |
| Total power against the clock saving | lower by at least the clock saving | 6.83 mW lower for a clock saving of 6.94 mW, **missed** by 0.11 mW (registers +0.14 mW) | R7r sign-off, 8de5fb4 |
| Static IR drop | 2% per rail | 1.05% VDD, 0.92% VSS | R7r sign-off, 8de5fb4 |
| Routing layers | M1 to M7, grid on M8 and M9 | signals on M2 to M7, supply pins on M9 | R7r sign-off, 8de5fb4 |
| DRC, LVS | clean | 0 markers beyond stock, LVS clean by tracing | R7r sign-off, 8de5fb4 |
| SLVT share | at most 28% of cells | 12.3% | own script, R7 make run, 8de5fb4 |
| Liberty views against the macro | within 10 ps | setup, hold, early and late clock-to-output of every port within 5.6 ps at SS, TT and FF, under an ideal ramp (0.0 ps), the pair's slews and loads (1.7 ps), the integration SDC's drivers and loads (1.4 ps) and 300 ps with 80 fF (5.6 ps) | own script, R7 make run, 8de5fb4 |
| Two abutted instances, SS, TT and FF | setup and hold met | met flat and with the views; boundary hold +140.6 ps (SS), +89.1 ps (TT) and +59.2 ps (FF) flat, every port class with the views within 2.6 ps of flat | own script, R7 make run, 8de5fb4 |
| One instance with the integration SDC | setup and hold met | met in func and shift at SS, TT and FF; hold +10.9 ps at FF | own script, R7 make run, 8de5fb4 |
| East and west pin match, seam | every pin | 148 pairs on the LEF; 148 pins and 12 M8 straps joined in the GDS | own script, R7 make run, 8de5fb4 |
| Four-state run, scan shift | no unknown, all chains | pass on RTL and final netlist, 8 chains | own script, R7 make run, 8de5fb4 |
| Cells | about 48,000 estimated | 27,284 after synthesis, 28,949 routed, 1,292 of them hold buffers (1,464 at release 1.2) | S1, 77b9b17; R7, 5514f95 |
| Line and branch coverage | 90% | 100% and 100% | R7r sign-off, 8de5fb4 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | R7r sign-off, 8de5fb4 |
| Power | (recorded) | 50.91 mW on the workload at TT (57.74 mW at release 1.2); in the views 46.60, 50.31 and 57.56 mW at SS, TT and FF, SRAMs counted as in sign-off | R7r sign-off, 8de5fb4; views R7v, 30237da |
| Views' area and power | die area, power of the own analysis within 5% | area 33,592.3 um2 in every view; power and leakage within 0.00% of the analysis | own script, R7 make run, 8de5fb4 |

The RTL is frozen at commit 77b9b17 (NEIGHBORS = 8, L = 1,559, 3,735 um2 of
standard cells, outline 259.2 x 129.6 um).

## Closed and open at 1.3

Closed at 1.3 (figures of R7r):

- Clock network power: 4.27 mW at TT on the workload, against 11.21 mW and the
  target of 7.5 mW. The tree is built for power: builder leaves merged into
  leaves of up to 40 registers within 30 um, leaf buffers the smallest LVT
  buffer that keeps 60 ps at SS, LVT BUFx12f above the leaves, LVT BUFx2
  padding and no dummy loads. The clock buffers fell from 958 SLVT BUFx12 to
  531 (runs/release-1.3.rst, with the breakdown by level and branch before
  and after from `make clock-power`). Insertion is 285.4 ps and skew 66.6 ps,
  under 320 ps and 80 ps.
- Input registers: each input leaf is set on the lead by itself, with whole
  delay buffers and then the flavour of its buffer and of one more delay
  buffer. The lead is 36.6 ps at SS on extracted parasitics, against 35 ps
  within 10 ps, every port register lies within sign-off's 50 ps of the mean
  register clock (44.9 ps at SS), and the sign-off configuration no longer
  lists the input registers as clocked apart.
- Hold buffers: 1,292, against 2,593 in the first build of release 1.3 (run
  R6) and 1,464 at release 1.2. The last hold repair's margin is 11.5 ps in
  place of 13 ps, which left the scan links inside a leaf, at about 12 ps,
  without a delay cell, and the global route repair takes the delay cells in
  place of BUFx2. Hold at FF is +10.9 ps.
- The SRAMs are counted in the Liberty views as sign-off counts them, their
  Liberty power plus 4 mW each, so six views add up to what six blocks sign
  off (50.31 mW at TT in the views, 50.91 mW in sign-off).

Closed at 1.2 and standing at 1.3:

- Liberty views at the slews and loads that a chip presents: setup and hold
  are tables over the clk and pin transitions (0 to 320 ps), clock-to-output
  over the clk transition and the load (0 to 92 fF), each point measured on
  the routed macro, with area and power in every view. The text views of the
  release are committed in views/, and the sign-off run compares the LEF and
  Liberty files with those it has just built.

Closed at 1.1 and 1.0 and standing at 1.3:

- Sign-off: SIGNOFF PASS in both modes at SS, TT and FF, with nothing on the
  pending list, and every own check passes and rejects its bad input.
- Hold buffers by cause (runs/r3_closure.rst), a last hold repair whose
  margin covers what the data reroute after it takes (runs/r4_hold.rst), and
  one instance timed with the handed-off integration SDC in func and shift at
  SS, TT and FF.
- Abutment: pin match, the seam in the GDS and the pair timing at SS, TT and
  FF. Hand-off: `make views` with early and late Liberty, both netlists, SPEF,
  the integration SDC, the scan chain list and a manifest (doc/release.rst,
  doc/integration.rst). The chain of six instances runs in CI.

Open at 1.3:

- The total power fell by 6.83 mW, 0.11 mW less than the clock saving of
  6.94 mW (98.4% of it). The hold buffers and the logic take none of it back
  (logic 6.73 mW against 6.75 mW at release 1.2), but the registers take
  0.14 mW more, since the smaller LVT leaf buffers give their clock pins
  52.1 ps of transition at TT in place of 27.6 ps. A tree stage with faster
  leaves (a 40 ps target in place of 60 ps) gave the registers 0.11 mW less
  and the clock network 0.43 mW more, a higher total, and was not built.
- The input leaves' setting leaves gaps of up to 13 ps between its choices,
  and a leaf that starts after its goal is only printed (design review R13,
  R14). The margin of sign-off's port skew at SS is 5.1 ps.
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
compares with those it builds. From a clean checkout, `make
signoff` took 206 minutes at 8 threads for release 1.1, most of it in the
detailed routes of the route stage, the ECO round and the last hold repair. At
release 1.3 the stages from the clock tree to the GDS took 125 minutes, the
views stage 13 minutes and the sign-off run with every own check 28 minutes
(run R7). `make clock-power` reports the clock network's power at TT by level,
branch and cell, with the clock wires by layer. Other targets are `make
cases`, `make bench`, `make chain`, `make synth`, `make place`, `make cts`,
`make route`, `make eco` (the ECO round and the last hold repair), `make gds`
and `make buffer-report`. Build products go to `build/`.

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
| signoff/ | Sign-off configuration and the locked limits |
| views/ | Text views of the release, written by `make views` |
| doc/ | Specification, interface, review, verification, integration and release notes |
| runs/ | Run table, run records and layout pictures |
