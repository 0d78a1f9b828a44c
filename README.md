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

![Routed block, run 21 (release 1.1)](runs/21-routed.png)

The page buffers sit along the top and bottom edges, the parity macros back to back
across the middle, ingest and fill in the west column, and the encoder and channel
outputs in the east column.

## Status

Release 1.1 is signed off by the sign-off command and holds the block to
stated margins beyond the specification's limits. Run 21 built it in a clean
clone of ef5a828 with an empty build folder: `make signoff NUM_CORES=8`, from
synthesis to the project's own checks in one command, ended with SIGNOFF PASS
fsa (29 passed) and every project check passing (floorplan, clock window and
schedule, hold-buffer share, four-state check, scan shift, `in_tready` at a
core reset, shift-mode hold, macro inputs at 90% of their limit)
(runs/21-clean-release.rst). `signoff/pending` has no row. The RTL is frozen
at commit d619ac6.

The commits after release 1.1 build the `clk_core` tree nearer its target
before routing (731ba18, runs/22-clock-target.rst). Run 23 ran the repair
stage and `make signoff` on such a block (run 22d, built in a clone at 4
threads): every check passed except the record, whose count of excepted
endpoints moved by four antenna diodes in each mode, and every project check
passed. Run 24, a clean clone of 980b54d built by `make signoff
NUM_CORES=8`, gave run 23's netlist and extraction byte for byte and the
same verdict. The eight endpoints are antenna diodes on the buffered
`rst_core_n` net, covered by the reset ports' exceptions, and no exception
changed (runs/25-start-record.rst). `signoff run --record` on run 24's
database then passed (SIGNOFF PASS fsa, 29 passed), and `runs/signoff.csv`
now holds run 24's figures. Run 24's database is the start database of the
functional change in `eco/`. Release 1.1 stays 4eb0a51, whose own record
holds run 21's figures.

Functional change 1 (release 1.2, not released) is a patch in `eco/` with
its ECO stages `flow/fsa/eco1.tcl` and `eco1_fix.tcl` and the configuration
`signoff/fsa_eco1.toml`. `make signoff` now builds and judges both the start
database and the change, so it does not end in SIGNOFF PASS until the change
is complete. Run 26 rebuilt the start database in a clean clone of da100c6
and it signed off again (SIGNOFF PASS fsa, 29 passed,
runs/26-start-rebuilt.rst). Run 27, the first ECO on it, passed equiv,
placement and slack and failed bench (the patch's testbench is not written
yet, and the planned runs exceed the limit of twelve), crossings (fixed
since), electrical (four SRAM data inputs over the slew limit after the
repair session) and frozen (no except list yet) (runs/27-eco1-first.rst).
The documents describe the patched design. The link proof, the clear-arc
timing run and the project's checks on the ECO database have not run. CI
runs only the release's checks.

## Release 1.1

Release 1.1 is commit 4eb0a51: the flow of ef5a828, which built run 21's
database, and the sign-off record of that database in `runs/signoff.csv`.
The repository carries no tag for it. To rebuild it, clone the repository,
run `git checkout 4eb0a51`, link `build/` to an empty folder and run `make
signoff NUM_CORES=8`. Run 21 repeats run 15's stages up to the routed block,
and its repair stage gave the same netlist and extraction as run 18 at 4
threads.

Release 1.1's first database, run 15c at bb812ee, signed off too, but its
repair stage was rebuilt by hand and it missed the 90% macro-input margin at
four pins (runs/15-margins.rst). Run 21 replaces it.

What changed from release 1.0:

- Margins, derived in the specification (doc/spec.rst, Margins) and carried
  where sign-off reads them: a 0.87 ns maximum transition in both modes'
  constraints and in `max_slew_ns`, and 0.07 ns of hold uncertainty, the
  specification's 0.05 ns and 0.02 ns for the chip's flat timing. The project's
  scripts hold every `clk_core` sink 0.05 ns inside the insertion window and
  every macro input at 90% of its limit (`make check-margins`).
- Each repair session routes only the nets that it touched, keeps every other
  wire and lists the nets it routed (runs/17-incremental-repair.rst). It also
  buffers the `test_mode` net, sizes up weak drivers of macro inputs, may swap
  a clock delay cell for a smaller one, and keeps the read-data registers
  under 2.47 ns on its estimate. The late page-buffer clock pin of release
  1.0 now sits at its offset (-0.103 ns for -0.12 ns).
- The specification gives the exact `in_tready` bound at a core reset (three
  `clk_in` edges), and the testbench fails at a fourth (doc/design_review.rst,
  L11).
- The four mutants that the testbench cannot kill are proved equivalent at the
  ports by `tests/formal/run.sh` (L12).
- Timing models for scan shift at slow and fast, and antenna areas on the
  LEF's signal pins, each read back by `make check-views`.

On run 21's database:

- `make signoff NUM_CORES=8` in the clean clone: **SIGNOFF PASS fsa**, 29
  passed, record 17 of 17 against release 1.1's first record, and every
  project check passed. `signoff run signoff/fsa.toml --record` on the same
  database wrote `runs/signoff.csv`.
- `signoff run signoff/fsa.toml --release` in a checkout of 4eb0a51:
  **SIGNOFF PASS fsa**, 29 passed (lock, frozen, rebuilt, levels and faults
  not applicable), electrical 19 of 19 with the 0.87 ns limit, slack 42 of
  42 with the 0.07 ns hold uncertainty, drc 3 of 3 and lvs 11 of 11 with the
  kit's main rules (its extra rules are not run at a release of over 10,000
  cells), record 17 of 17
- `make views` built the hand-off views and `make check-views` read each
  back, all passing: the LEF against the routed block (333 pins, antenna
  areas on 318 signal pins against their nets), both netlists with each
  corner's SPEF, the func models at slow, fast and typical and the shift
  models at slow and fast against flat timing (within 0.006 ns with ideal
  edges, up to 0.135 ns with the `sg13g2_buf_2` driver at `rst_core_n` in
  shift), and the four SDC views against the original constraints
- the skew schedule with its realized offsets is `doc/clock_schedule.tsv`
  and `doc/clock_schedule.rst`; the integration notes are
  `doc/integration.rst`

Open in release 1.1:

- The clock tree of release 1.1 is built about 0.2 ns early against its
  target and trimmed after routing: the first repair session puts a delay
  cell ahead of 14 of 16 taps (run 21). The flow after release 1.1 puts 7 of
  16 taps within 0.05 ns before the trim and needs 23 trim cells against 42
  (runs 22d and 23), with the taps still 0.07 ns early on average. The block
  has no spare cells, which a metal-only change would need.
- The SRAMs' fast views are characterized at -55 C against -40 C for the
  cells, the timing models' arcs are scalars with an ideal edge, and the LEF's
  antenna areas are sums over each net (doc/design_review.rst, known
  weaknesses).

## Release 1.0

Release 1.0 is commit f986d49 (the repository carries no tag for it). It is
the checkout from which run 14 was built (a clean clone of 235bcae, brought
to f986d49 during the repair stage; the two commits differ only in `runs/`
and `signoff/pending`, which no stage reads). To rebuild it, clone the
repository, run `git checkout f986d49`, link `build/` to an empty folder and
run `make signoff NUM_CORES=8`; runs repeat exactly only at that thread count.
On run 14's database `signoff run signoff/fsa.toml --release` gave SIGNOFF
PASS fsa (runs/14-release.rst). Against release 1.1's constraints that
database fails: 1,869 pins over 0.87 ns and hold -0.016 ns at fast
(runs/15-margins.rst).

## Targets and results

Figures of release 1.1 come from `signoff run signoff/fsa.toml` on run 21's
routed database, in its `make signoff`, and from the project's own scripts
on the same database (runs/21-clean-release.rst); those of release 1.0 from
run 14 (runs/14-release.rst). A margin is the block's own target inside the
specification's limit (doc/spec.rst, Margins). Moved marks a figure that
changed from release 1.0 by more than its last digit.

| Target | Limit | Margin | Release 1.1, run 21 (4eb0a51) | Release 1.0, run 14 (f986d49) | Moved |
|---|---|---|---|---|---|
| clk_core setup at the slow corner | slack 0 or more | none | +0.820 ns (parity read into `u_parity0.prd_data[38]`) | +0.245 ns | yes |
| Hold, func and shift, every corner | slack 0 or more with 0.05 ns uncertainty | 0.02 ns, in 0.07 ns uncertainty | +0.062 ns with 0.07 ns at fast in shift (`rst_cfg_n` removal at `u_reset_link_core.stage2`), +0.075 ns in func at fast | +0.0035 ns with 0.05 ns at fast (page-buffer `A_DIN[62]`) | yes |
| Transition, every pin | Liberty (2.51 ns for the cells at slow) | 0.87 ns, in both SDCs and `max_slew_ns` | 0 pins over 0.87 ns at every corner, worst 0.792 ns at slow | 1,869 pins over 0.87 ns at slow, worst 1.94 ns | yes |
| Macro input transition | 0.5952 ns at slow (Liberty) | 90%, tests/margins/macro_slew.tcl | 0.488 ns (81.9%) at `u_page_buffer.u_slot1_plane1.u_macro/A_DIN[8]`, none of 2,384 inputs over 90%; 62.8% at typical, 50.4% at fast | worst 0.589 ns (99.0%) | yes |
| clk_core insertion delay | 2.0 to 2.7 ns at every sink | 2.05 to 2.65 ns | 2.089 to 2.620 ns, every one of 5,360 sinks | 2.093 to 2.671 ns | yes |
| Skew, unscheduled clk_core | 0.6 ns | none | 0.207 ns | 0.249 ns | yes |
| Skew, other clocks | 0.5 ns | none | clk_cfg 0.407, clk_in 0.161, clk_nand 0.091 ns | 0.415, 0.041, 0.064 ns | yes |
| clk_cfg against clk_core mean | within 0.3 ns | none | 2.270 against 2.345 ns | 2.336 against 2.370 ns | yes |
| Skew schedule realized | within 0.15 ns | none | macro pins -0.091 for -0.12 ns (-0.145 to -0.055), read data +0.032 for +0.10 ns (-0.028 to +0.150) | -0.092 (-0.148 to -0.025), +0.067 (-0.015 to +0.174) | yes |
| Hold buffers | under 10% of standard-cell area | none | 1.17% (685 buffers) | 0.94% (541) | yes |
| Slew, capacitance, fanout | Liberty and SDC limits | as above | 0 pins over at every corner | 0 pins over the Liberty limits | no |
| Plane-page fill and drain | 512 core and 1,052 channel cycles at most | none | 512 and 1,052 | 512 and 1,052 | no |
| Outline | 3:2 at 53% starting utilization, die_area_um2 3,890,000 to 3,890,400 | none | die 2415.84 x 1610.28 um (3,890,179 um2), core 2381.28 x 1587.60 um | the same | no |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | none | signals on Metal2 to Metal5, 0 router violations | the same | no |
| DRC and LVS | clean, no waiver | none | drc 3 of 3, lvs 11 of 11 (main rules) | the same | no |
| Static IR drop | 3% per rail | none | 0.12% VDD, 0.10% VSS | 0.169%, 0.113% | yes |
| Placed cells | about 31,000 | none | 38,656 (the planned size is 37,577, from run 12, doc/spec.rst) | 37,550 | yes |
| Line and branch coverage | 90% | none | 98.4% lines, 97.4% branches | the same | no |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | none | 28 of 30, and 18 of 20; the four survivors proved equivalent (tests/formal/run.sh) | 28 of 30, 18 of 20, no proof | yes |
| Power at the workload | none | none | 75.9 mW at the typical corner | 75.2 mW | yes |
| Hand-off views | read back | none | all pass: LEF with antenna areas, netlists, SPEF, Liberty for func (3 corners) and shift (slow, fast) within 0.006 ns of flat timing with ideal edges, SDC views equal to 0.001 ns | func models only, no antenna values | yes |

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
| `make eco` | three sessions of clock trim and timing repair of the routed block against its extraction; since 4a14833 each session routes only the nets that it touched and lists them in `build/flow/reports/.../TAG_rerouted.txt` |
| `make gds` | the final report and the GDS |
| `make views` | after `make signoff`: GDS, LEF with antenna areas, Liberty at each corner for func and at slow and fast for scan shift, netlists, SPEF, SDC and the clock schedule table in `build/flow/views` |
| `make check-views` | reads each view back |
| `make schedule` | after `make signoff`: copies the realized skew schedule to `doc/clock_schedule.tsv` and writes the table of `doc/clock_schedule.rst` |
| `make scan` | the scan shift simulation through every chain |
| `make signoff` | `signoff run signoff/fsa.toml` and the project's own checks: floorplan, clock latency and schedule, hold-buffer share, four-state check, scan shift and `in_tready` at a core reset on the routed netlist, shift-mode hold, macro input transitions |
| `make check-margins` | after `make signoff`: every macro input at 90% of its transition limit at each corner |
| `tests/formal/run.sh` | the equivalence proofs of the four mutants that the testbench cannot kill (SymbiYosys, about 2 minutes, outside CI) |
| `make` | every stage, the views, the models and the sign-off |
| `make model` | the Murphi protocol models |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `fsa` |
| `tb/` | self-checking testbench |
| `model/` | reference model, BCH model and Murphi protocol models |
| `tests/` | vectors, the four-state check, FIFO reset runs, scan shift simulation, the `in_tready` reset run, mutant proofs, clock, margin, view and floorplan checks |
| `flow/` | the block's flow scripts and constraints by mode |
| `signoff/` | sign-off configuration and locked limits; open items go in `signoff/pending`, which release 1.1 does not need |
| `doc/` | specification, interface, clock schedule, integration notes, design review |
| `runs/` | run table and run records |
