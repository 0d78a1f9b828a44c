# Dalianite-FSA

Dalianite-FSA is the write stripe assembler of a space-grade NAND flash recorder
controller. It takes 64-bit payload words from the payload router on an AXI4-Stream
port, stores them as plane pages in four single-port SRAMs, accumulates the stripe's
parity page in four two-port SRAMs, and drains every page through a BCH encoder
(t = 16 over GF(2^14), 1 KB codewords) to two 32-bit channel streams for the ONFI
channel controllers. A stripe spans eight dies on two channels, seven data pages and
one parity page, and the dies are ordered by the flash command sequencer's ready/busy
status. Configuration and stripe-close records use AXI4-Lite.

The block is built flat in IHP SG13G2 for 115 MHz, with four clocks (clk_core,
clk_cfg, clk_in, clk_nand), full scan in eight chains and a scheduled clock skew on
clk_core. The encoder is 32 bits wide, so the two channels drain in turn.

![Routed block, run 12](runs/12-routed.png)

The page buffers sit along the top and bottom edges, the parity macros back to back
across the middle, ingest and fill in the west column, and the encoder and channel
outputs in the east column.

## Status

The design is **not signed off**. The last complete sign-off (run 12, a clean
clone of the closure flow) ends SIGNOFF FAIL: setup, DRC, LVS, routing,
antennas, placement, the power grid, clocks and constraints pass, but 163
macro row nets carried the names of their own buffers, so the netlist did
not compile for the netlist checks and those nets were timed without wires.
The names are fixed (f9a43d0), and run 15 rebuilds the block from a clean
clone. Every open item stands in `signoff/pending` with its figure. The RTL
is frozen at commit d619ac6: from then on an RTL change needs a reason from a
report, a review finding or a failing test.

## Targets and results

Figures of run 12 come from `signoff run signoff/fsa.toml` on its routed
database and from the project's own scripts on the same database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup at the slow corner | slack 0 or more | +0.122 ns | run 12, 259955d |
| Hold, func and shift, all corners | slack 0 or more | -0.357 ns at 7 macro data inputs, on nets without parasitics | run 12 |
| Plane-page fill | 512 core cycles at most | 512 | sign-off bench, run 12 |
| Plane-page drain | 1,052 channel cycles at most | 1,052 | sign-off bench, run 12 |
| clk_core insertion delay | 2.0 to 2.7 ns at every sink | 2.089 to 2.701 ns, 1 of 5,360 sinks at 2.701 | run 12, tests/clock/latency.tcl |
| Skew, unscheduled clk_core | 0.6 ns | 0.246 ns | run 12 |
| Skew, other clocks | 0.5 ns | clk_cfg 0.420, clk_in 0.047, clk_nand 0.077 ns | run 12 |
| clk_cfg against clk_core mean | within 0.3 ns | 2.342 against 2.377 ns | run 12 |
| Skew schedule realized | within 0.15 ns | macro pins -0.116 for -0.12 ns (worst -0.035), read data +0.112 for +0.10 ns (worst +0.195) | run 12 |
| Hold buffers | under 10% of standard-cell area | 1.03% (581 buffers) | run 12, tests/clock/hold_share.tcl |
| Slew, capacitance, fanout | Liberty limits | 2, 0 and 0 pins over at slow | run 12 |
| Outline | 3:2 at 53% starting utilization, die_area_um2 3,890,000 to 3,890,400 | die 2415.84 x 1610.28 um (3,890,179 um2), core 2381.28 x 1587.60 um | run 12 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, 0 router violations | run 12 |
| DRC and LVS | clean, no waiver | drc 3 of 3, lvs 11 of 11 (main rules) | run 12 |
| Static IR drop | 3% per rail | not measured in run 12 (netlist error); 0.171% VDD in run 11 | run 11 |
| Placed cells | about 31,000 | 37,577 (planned size, doc/spec.rst) | run 12 |
| Line and branch coverage | 90% | 98.4% lines, 97.4% branches | sign-off coverage, run 12 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 18 of 20 | sign-off mutants, run 12 |
| Power at the workload | none | not measured in run 12; 76.3 mW in run 11 | run 11 |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together
with OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with docutils, the IHP SG13G2 kit in `$PDK_ROOT`, and
rumur for the protocol models (`make model`, outside CI). Only SIGNOFF PASS from
`signoff run signoff/fsa.toml` counts as signed off.

## Use

The test command is

    make test

which builds the testbench with Verilator and runs its twelve runs, runs the
four-state reset check in Icarus, and runs the asynchronous FIFO reset runs. CI
(`.ci/run`) runs it, then `signoff run signoff/fsa.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its checks,
`signoff run --early` on the placed database and `tests/check_floorplan.tcl`.

| Command | Result |
|---|---|
| `make place` | synthesis, scan flops, floorplan, power grid, placement and chains in `build/flow` |
| `make cts`, `make route` | clock trees with the schedule, routing |
| `make eco` | three sessions of clock trim and timing repair of the routed block against its extraction |
| `make gds` | the final report and the GDS |
| `make views` | after `make signoff`: GDS, LEF, Liberty at each corner, netlists, SPEF, SDC and the clock schedule table in `build/flow/views` |
| `make check-views` | reads each view back |
| `make scan` | the scan shift simulation through every chain |
| `make signoff` | `signoff run signoff/fsa.toml` and the project's own checks: floorplan, clock latency and schedule, hold-buffer share, four-state check and scan shift on the routed netlist, shift-mode hold |
| `make` | every stage, the views, the models and the sign-off |
| `make model` | the Murphi protocol models |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `fsa` |
| `tb/` | self-checking testbench |
| `model/` | reference model, BCH model and Murphi protocol models |
| `tests/` | vectors, the four-state check, FIFO reset runs, scan shift simulation, clock and floorplan checks |
| `flow/` | the block's flow scripts and constraints by mode |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, clock schedule, integration notes, design review |
| `runs/` | run table and run records |
