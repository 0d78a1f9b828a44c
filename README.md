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
clk_cfg, clk_in, clk_nand), full scan and a scheduled clock skew on clk_core.

![Placed block, run 3](runs/03-placed.png)

The page buffers sit along the top and bottom edges, the parity macros back to back
across the middle, ingest and fill in the west column and the encoder and channel
outputs in the east column.

## Status

The design is **not signed off**. The RTL, the testbench and the flow through
placement are in place, and the bench, coverage and mutants pass in `signoff`. The
clock trees, routing, GDS and the full sign-off run have not been completed yet; every
open item is listed in `signoff/pending`. The RTL is not frozen.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| clk_core period | 8.695 ns | WNS +0.257 ns at placement (slow corner, 5% derates, ideal clocks, before scan) | run 3, 9c56d43 |
| Plane-page fill | 512 core cycles at most | 512 | bench `fill_rate`, 8362ab8 |
| Plane-page drain | 1,052 channel cycles at most | 1,052 | bench `workload`, 8362ab8 |
| Placed cells | about 31,000 | 44,045 | run 3, 9c56d43 |
| Outline | 3:2 at 53% starting utilization | core 2284.80 x 1523.34 um, 53.1% | run 3, 9c56d43 |
| clk_core insertion delay | 2.0 to 2.7 ns at every sink | not measured (no clock tree yet) | |
| Skew | 0.6 ns unscheduled clk_core, 0.5 ns other clocks | not measured | |
| Skew schedule realized | within 0.15 ns | not measured | |
| Hold buffers | under 10% of standard-cell area | not measured | |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow, not yet routed | |
| Static IR drop | 3% per rail | not measured | |
| Line and branch coverage | 90% | 98.4% lines, 97.4% branches | signoff coverage, 8362ab8 |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | 28 of 30, and 17 of 20 | signoff mutants, 8362ab8 |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together
with OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with docutils, the IHP SG13G2 kit in `$PDK_ROOT`, and
rumur for the protocol models (`make model`, outside CI). Only SIGNOFF PASS from
`signoff run signoff/fsa.toml` counts as signed off.

## Use

The test command is

    make test

which builds the testbench with Verilator, runs its twelve runs, runs the
four-state reset check in Icarus, and runs the asynchronous FIFO reset runs. CI (`.ci/run`) runs it, then
`signoff run signoff/fsa.toml --only lock,design,bench,coverage,mutants`, the flow
through placement with its checks, `signoff run --early` on the placed database and
`tests/check_floorplan.tcl`.

| Command | Result |
|---|---|
| `make place` | synthesis, floorplan, power grid and placement in `build/flow` |
| `make report-place` | placed timing, region density, congestion and a picture |
| `make` | every stage to GDS, the hand-off views, the models and the sign-off run |
| `make signoff` | `signoff run signoff/fsa.toml` and the project's own checks |
| `make model` | the Murphi protocol models |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `fsa` |
| `tb/` | self-checking testbench |
| `model/` | reference model, BCH model and Murphi protocol models |
| `tests/` | vectors, the four-state check and the floorplan check |
| `flow/` | the block's flow scripts and constraints by mode |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
