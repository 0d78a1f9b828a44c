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

![Routed block, run 11](runs/11-routed.png)

The page buffers sit along the top and bottom edges, the parity macros back to back
across the middle, ingest and fill in the west column, and the encoder and channel
outputs in the east column.

## Status

The design is **not signed off**: the last sign-off run ends SIGNOFF OPEN, with
slack and electrical open (run 11). One `make signoff` from a clean checkout built
the block to GDS and judged it in both modes (run 10). A repair stage on the
routed block then brought setup from -1.52 to -0.028 ns and the clk_core
insertion delay from 2,278 sinks outside the window to 4 (run 11). Setup, hold
at one macro input, slew and capacitance are still missed by small margins, and
every miss stands in `signoff/pending` with its figure. DRC and LVS pass on
both GDS files; run 11 ran the kit's main rules only, as a release of a block
of this size does, after the extra rules had passed on run 10's GDS in 3 h 39
min. The RTL is frozen at commit d619ac6: from then on an RTL change needs a reason from a
report, a review finding or a failing test.

## Targets and results

Figures of run 11 come from `signoff run signoff/fsa.toml` on its routed
database and from the project's own scripts on the same database.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core setup at the slow corner | slack 0 or more | -0.028 ns (6 endpoints) | run 11, b12f570 |
| Hold, func and shift, all corners | slack 0 or more | -0.014 ns typical, -0.028 ns fast (1 endpoint) | run 11 |
| Plane-page fill | 512 core cycles at most | 512 | bench `fill_rate`, 8a31436 |
| Plane-page drain | 1,052 channel cycles at most | 1,052 | bench `workload`, 8a31436 |
| clk_core insertion delay | 2.0 to 2.7 ns at every sink | 2.009 to 2.714 ns, 4 of 5,360 sinks above 2.7 | run 11, tests/clock/latency.tcl |
| Skew, unscheduled clk_core | 0.6 ns | 0.275 ns | run 11 |
| Skew, other clocks | 0.5 ns | clk_cfg 0.394, clk_in 0.073, clk_nand 0.035 ns | run 11 |
| clk_cfg against clk_core mean | within 0.3 ns | 2.381 against 2.348 ns | run 11 |
| Skew schedule realized | within 0.15 ns | macro pins -0.068 for -0.12 ns, 2 of 12 pins off by 0.151; read data +0.088 for +0.10 ns | run 11 |
| Hold buffers | under 10% of standard-cell area | 0.72% (422 buffers) | run 11, tests/clock/hold_share.tcl |
| Slew, capacitance, fanout | Liberty limits | 10, 31 and 0 pins over at slow | run 11 |
| Outline | 3:2 at 53% starting utilization | die 2415.84 x 1610.28 um (3.890 mm2), core 2381.28 x 1587.60 um | run 4 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals on Metal2 to Metal5, 0 router violations | run 11 |
| Static IR drop | 3% per rail | 0.171% VDD, 0.117% VSS (fed over every TopMetal1 pin) | run 11 |
| Placed cells | about 31,000 | 48,739 | run 11 |
| Line and branch coverage | 90% | 98.4% lines, 97.4% branches | signoff coverage, 8362ab8 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 18 of 20 | signoff mutants, 8a31436 |
| Power at the workload | none | 76.3 mW | run 11 |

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
| `make eco` | the clock trim and timing repair of the routed block against its extraction |
| `make gds` | the final report and the GDS |
| `make views` | GDS, LEF, Liberty at each corner, netlist, SPEF and SDC in `build/flow/views` |
| `make scan` | the scan shift simulation through every chain |
| `make signoff` | `signoff run signoff/fsa.toml` and the project's own checks |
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
| `doc/` | specification, interface, clock schedule, design review |
| `runs/` | run table and run records |
