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

![Routed block, run 43 (release 1.2)](runs/43-eco1-routed.png)

The page buffers sit along the top and bottom edges, the parity macros back to back
across the middle, ingest and fill in the west column, and the encoder and channel
outputs in the east column.

## Status

Release 1.2 is functional change 1 made as an ECO on the routed database
of release 1.1's flow, with the mend of three channel output and record
faults and two constraint changes folded into the same change. The patch in
`eco/` changes the RTL, the testbench, the tests and the constraints,
`flow/fsa/eco1.tcl` and `eco1_fix.tcl` change the routed start database, and
`signoff/fsa_eco1.toml` judges the result with the release's limits and a
`[frozen]` table against the start database. The flow puts an antenna diode
beside every macro input and every gate that a macro output drives, after
the start database's last repair (doc/design_review.rst, N6). `make signoff`
builds and judges both databases, runs the project's checks on each and
reads both GDS files with a strict copy of the kit's antenna deck.

Release 1.2 is signed off. Run 43, one untouched `make signoff NUM_CORES=8`
from a clean clone of a9a520c with an empty build folder, ended **SIGNOFF
PASS fsa** and **SIGNOFF PASS fsa_eco1**, and every project check passed on
both databases, the strict antenna check included
(runs/41-eco-goals.rst). `signoff run --release` then passed on both. The
hand-off views, `doc/clock_schedule.tsv` and the figures of
doc/integration.rst come from run 43's ECO database. Later commits change
only comments and documents.

The RTL of the start database is frozen at commit d619ac6, and the patched
RTL is `eco/rtl.patch` on it. Release 1.1 stays 4eb0a51.

## Release 1.2

What changed at the ports (doc/interface.rst and doc/integration.rst give the
details):

- `rst_core_n` and `rst_cfg_n` are taken into `clk_cfg` by a capture of three
  stages each. Each is asserted inside the block at the second `clk_cfg` edge
  after the port falls (the third when the fall lies in the first edge's setup
  window) and released at the third or fourth edge after it rises. A pulse is
  never lost, and only a pulse of at least three `clk_cfg` periods (52.17 ns)
  always contains its assertion. A core reset needs `clk_cfg` running.
- At power-up the clocks run for at least four `clk_cfg` cycles with both
  resets low before the flash command sequencer and the AXI4-Lite master
  leave their reset. The North and South outputs are unknown until then.
- The North and South outputs are cleared through their D inputs, so each
  falls at an edge of its own clock and sign-off times it against its output
  budget.
- A START_ROW write while the link between `clk_cfg` and `clk_core` is held
  in reset is answered SLVERR (`cfg_bresp` = 2) and leaves START_ROW unchanged,
  so `cfg_bresp[1]` is no longer constant.
- `in_tready` can stay 1 at up to seven `clk_in` edges after `rst_core_n`
  falls (three in release 1.1), six without delays. On the routed block the
  flush request reaches the ingest synchronizer later than six edges allow
  (Targets and results).

- A `rst_nand_n` pulse of any width drops every word of the cut die page, so
  no beat leaves on a channel before the next die page's command is accepted,
  and a die page whose last beat was taken before the fall is not marked
  drain-failed (doc/design_review.rst, N1 and N2).
- A stripe's record is not pushed while one of its started die pages is still
  on a channel and has been neither taken in full nor judged cut, so a
  program status taken just after `rst_nand_n` falls cannot push the record
  without the cut die's drain-failed bit (N5).
- Sign-off holds every path between `clk_cfg` and `clk_core` to the 0.15 ns
  pin allowance of the integration notes, in both directions, and the Gray
  pointers launched by `clk_core` are bounded by one `clk_core` period (N3,
  N4).

Release 1.2 is built by `make signoff NUM_CORES=8` from commit a9a520c or
later. On run 43's databases:

- `signoff run signoff/fsa_eco1.toml` (in `make signoff`): **SIGNOFF PASS
  fsa_eco1**, 30 passed. Electrical 19 of 19 with the 0.87 ns limit (worst
  0.794 ns), slack 42 of 42 with 0.22 ns of hold uncertainty between
  `clk_cfg` and `clk_core` and 0.07 ns elsewhere, frozen 6 of 6 against the
  start database, goals 8 of 8, record 17 of 17, antenna, drc 3 of 3 (the
  kit's main rules; its extra rules are not run at a release of over 10,000
  cells), lvs 11 of 11, equiv with the patched synthesis, gate simulation 24
  of 24, coverage 98.5% of lines and 97.3% of branches, mutants 29 of 30 and
  18 of 20 (the survivors are those that `tests/formal/run.sh` proves
  equivalent on the patched RTL).
- `signoff run signoff/fsa.toml` (in `make signoff`): **SIGNOFF PASS fsa**,
  29 passed, record 17 of 17.
- `signoff run --release` on both configurations in the same build folder:
  **SIGNOFF PASS fsa** (29 passed) and **SIGNOFF PASS fsa_eco1** (30
  passed), with nothing open.
- The strict antenna check (`make antenna`, `make eco1-antenna`): no marker
  in 31 rules on either GDS (1,023 s and 969 s at 4 threads).
- The project's checks passed on both databases: floorplan and scan,
  clock latency and schedule, hold-buffer share, the four-state check from
  power-up, scan shift through every chain, `in_tready` at a core reset on
  the netlist, shift-mode hold, macro inputs at 90%, constrained paths ending
  at registers, clock gates, macros or ports (`make check-ends`), and on the
  ECO database the `in_tready` window, the clear-arc run at slow and fast
  and the link proof.
- `make views` built the hand-off views from the ECO database, and `make
  check-views` read each back, all passing: the LEF against the routed block
  (333 pins, antenna areas on the signal pins against their nets), both
  netlists with each corner's SPEF, the func models at slow, fast and typical
  and the shift models at slow and fast against flat timing (within 0.007 ns
  with ideal edges, up to +0.149 ns with the `sg13g2_buf_2` driver at
  `seq_cmd_ready` setup), and the four SDC views against the original
  constraints. `make clock-pins` and `make cross-clock` ran on the same
  extraction.
- The bench: `reset_nand` has the parts `nand_short_pulse` and
  `nand_last_beat`, which failed with 10 errors on the patched RTL before the
  mend of N1 and N2 (5f181b0), and `nand_cut_status`, which failed in 4 of 8
  rounds before the mend of N5 (63fd8df). `reset_cfg` has the part
  `write_order`, and every run checks the configuration write channel, which
  fail in all 12 runs when `write_ready` takes `cfg_wvalid` alone (N7). All
  pass now.

Open in release 1.2:

- `in_tready` can stay 1 at up to seven `clk_in` edges after a core reset,
  against six in the RTL without delays.
- A North or South handshake on the edge after a reset's assertion edge
  reaches logic already in reset; a START_ROW write between the port's fall
  and the assertion edge is answered OKAY and then disarmed; LAST_ROW can be
  one stripe behind after a core reset (doc/spec.rst, Open points).
- The clk_core leaf `clkbuf_leaf_61_clk_core_tap9_out` lost its only sinks,
  the old core reset synchronizer, and keeps its dummy load, since the tree
  is frozen.
- In the view check the func and shift models at slow differ from flat
  timing by +0.149 ns at `seq_cmd_ready` setup with the `sg13g2_buf_2`
  driver, against the check's 0.150 ns allowance.
- The start database keeps release 1.1's constraints (10 ns Gray pointer
  bounds, 0.07 ns between `clk_cfg` and `clk_core`), apart from the reset
  exceptions, which name their clear pins in both databases. Only the ECO
  database is built and signed off with the change's constraints.
- The block still has no spare cells for a metal-only change.
- 19 parity macro inputs have their diode more than 20 um from the pin,
  because the rows at the pins are full. Each of the start database's two
  slow-input rounds adds another diode at 18 of them, and the strict antenna
  check passes with them.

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

Release 1.1 has two faults in `rtl/channel_out.v` that release 1.2 mends
(doc/design_review.rst, N1 and N2). A `rst_nand_n` pulse shorter than about
10 ns can leave a word of the cut die page in the channel path, which then
leaves ahead of a later die page and puts every later die page on that channel
two beats out of step. A `rst_nand_n` fall up to about 15 ns after a die
page's last beat marks that page drain-failed in the record. Its constraints
also bound the Gray pointers launched by `clk_core` by 10 ns rather than one
`clk_core` period (N3), and its pin allowance between `clk_cfg` and
`clk_core` (0.15 ns) rests on run 21's hold slack of 0.166 ns alone (N4).
Its layout breaks the kit's antenna rule at
`u_parity0.u_high.u_macro/A_ADDR[5]`, 266.7 against 200 from Metal4 on once
the SRAM's own wire and gates are counted (run 37, the same netlist as run
36), which neither sign-off's antenna check nor the kit's deck shows. Release
1.2's flow mends it (N6).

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

Figures of release 1.2 come from run 43's ECO database: the sign-off of
`signoff run signoff/fsa_eco1.toml` in `make signoff`, the project's own
scripts on its extraction and `make cross-clock` (runs/41-eco-goals.rst). The
start database's figures come from `signoff run signoff/fsa.toml` and the
project's checks on run 43's start database. Release 1.1's come from run 21
(runs/21-clean-release.rst). A margin is the block's own target inside the
specification's limit (doc/spec.rst, Margins).

| Target | Limit | Margin | Release 1.2, ECO run 43 | Start database, run 43 | Release 1.1, run 21 |
|---|---|---|---|---|---|
| clk_core setup at the slow corner | slack 0 or more | none | +0.841 ns | +0.839 ns | +0.820 ns |
| Hold, func and shift, every corner | slack 0 or more with 0.05 ns uncertainty | 0.02 ns, in 0.07 ns uncertainty; 0.22 ns between `clk_cfg` and `clk_core` in release 1.2 (the 0.15 ns pin allowance on top) | +0.065 ns at fast (`u_config.arm_toggle` to `u_stripe_seq.armed`, with 0.22 ns) | +0.076 ns (0.07 ns) | +0.062 ns (0.07 ns) |
| Paths between `clk_cfg` and `clk_core`, each way | slack 0 or more | the 0.15 ns pin allowance in the uncertainty, release 1.2 | hold +0.065 ns cfg to core, +0.121 ns core to cfg at fast; setup 2.24 ns or more at slow (`make cross-clock`) | not judged with the allowance | not judged with the allowance |
| Recovery and removal of the reset pair | slack 0 or more | none | recovery +2.720 ns from `u_reset_core.stage3` at slow, removal +0.255 ns at fast | met | met |
| Clear arcs of the reset pair into the other domain | slack 0 or more (tests/eco/clear_arcs.tcl) | none | setup +0.088 ns, hold +1.934 ns at slow, hold +0.473 ns at fast | not applicable | not applicable |
| Transition, every pin | Liberty (2.51 ns for the cells at slow) | 0.87 ns, in both SDCs and `max_slew_ns` | 0 pins over 0.87 ns, worst 0.794 ns at slow | 0 pins over, worst 0.794 ns | 0 pins over, worst 0.792 ns |
| Macro input transition | 0.5952 ns at slow (Liberty) | 90%, tests/margins/macro_slew.tcl | 0.419 ns (70.4%), none of 2,384 over 90%; 55.7% at typical, 48.4% at fast | 0.419 ns (70.4%) | 0.488 ns (81.9%) |
| clk_core insertion delay | 2.0 to 2.7 ns at every sink | 2.05 to 2.65 ns | 2.073 to 2.586 ns, 5,364 sinks | 2.071 to 2.584 ns, 5,360 sinks | 2.089 to 2.620 ns |
| Skew, unscheduled clk_core | 0.6 ns | none | 0.235 ns | 0.235 ns | 0.207 ns |
| Skew, other clocks | 0.5 ns | none | clk_cfg 0.408, clk_in 0.159, clk_nand 0.073 ns | 0.411, 0.159, 0.073 ns | 0.407, 0.161, 0.091 ns |
| clk_cfg against clk_core mean | within 0.3 ns | none | 2.330 against 2.341 ns | 2.322 against 2.340 ns | 2.270 against 2.345 ns |
| Skew schedule realized | within 0.15 ns | none | macro pins -0.117 for -0.12 ns (-0.147 to -0.098), read data +0.057 for +0.10 ns (-0.034 to +0.122) | -0.116, +0.057 | -0.091, +0.032 |
| Hold buffers | under 10% of standard-cell area | none | 1.27% (756 buffers) | 1.11% (659) | 1.17% (685) |
| Slew, capacitance, fanout | Liberty and SDC limits | as above | 0 pins over at every corner | 0 | 0 |
| Plane-page fill and drain | 512 core and 1,052 channel cycles at most | none | 512 and 1,052 | 512 and 1,052 | 512 and 1,052 |
| `in_tready` at a core reset | stated in the specification | none | seven `clk_in` edges; six without delays, and the request reaches the synchronizer 6.008 ns after the assertion edge | three edges | three edges |
| Outline | 3:2 at 53% starting utilization, die_area_um2 3,890,000 to 3,890,400 | none | die 2415.84 x 1610.28 um (3,890,179 um2), unchanged | the same | the same |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | none | signals on Metal2 to Metal5, 0 router violations | the same | the same |
| DRC and LVS | clean, no waiver | none | drc 3 of 3, lvs 11 of 11 (main rules) | the same | the same |
| Antenna ratio with the macros' wires and gates | 200 (kit's rule) | none | no marker (strict deck, tests/antenna/run.sh) | no marker | not judged with the strict deck |
| Static IR drop | 3% per rail | none | 0.093% | 0.093% | 0.12% VDD, 0.10% VSS |
| Placed cells | about 31,000 | none | 40,436 | 39,862 | 38,656 |
| ECO size | goals of signoff/fsa_eco1.toml, runs/34-record-hold.rst | none | 599 cells added (at most 627), 39 removed (39), 2 resized, 1 moved (1), 1,151 nets rerouted (1,263) | not applicable | not applicable |
| Line and branch coverage | 90% | none | 98.5% lines, 97.3% branches | 98.4%, 97.4% | 98.4%, 97.4% |
| Mutants caught | 26 of 30, and 14 of 20 in control logic | none | 29 of 30, and 18 of 20; the three survivors proved equivalent on the patched RTL (tests/formal/run.sh) | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 |
| Power at the workload | none | none | 76.4 mW | 76.4 mW | 75.9 mW |
| Hand-off views | read back | none | all passed (`make views`, `make check-views` on run 43's ECO database) | not delivered | all pass |

## Tools

The project needs the installed `signoff` command, which is its sign-off, together
with OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus
Verilog, KLayout, Python 3 with docutils, the IHP SG13G2 kit in `$PDK_ROOT`, and
rumur for the protocol models (`make model`, outside CI), `patch`, and SymbiYosys
with Yices for the proofs (outside CI). Only SIGNOFF PASS from `signoff run
signoff/fsa.toml` and `signoff run signoff/fsa_eco1.toml` counts as signed off.

## Use

The test command is

    make test

which builds the testbench with Verilator and runs its twelve runs, runs the
four-state reset check in Icarus, runs the asynchronous FIFO reset runs, and
runs the strict antenna check on three small layouts that it builds from the
kit's 512x64 macro and `sg13g2_antennanp` (tests/antenna/selftest.sh, about
80 s). A long Metal4 wire on `A_ADDR[5]` must fail with Ant.b_Metal4 without a
diode and pass with the diode joined at the pin, and a long Metal3 wire whose
diode joins only on Metal4 must fail with Ant.b_Metal3, which the kit's own
deck passes. In every run the testbench checks that each configuration write
is taken whole, only while no response is outstanding, and answered exactly
once. CI
(`.ci/run`) runs it, then `signoff run signoff/fsa.toml --only
lock,design,bench,coverage,mutants`, the flow through placement with its checks,
`signoff run --early` on the placed database and `tests/check_floorplan.tcl`.
Beside them it applies the patch of release 1.2 (`make eco-sources`) and runs
`signoff run signoff/fsa_eco1.toml --only lock,design,bench,coverage,mutants`.
The rest of the patched design's sign-off (gate simulation, equivalence,
layout, timing, decks, frozen, goals and record) and its project checks are
left to `make signoff`, which takes hours.

| Command | Result |
|---|---|
| `make place` | synthesis, scan flops, floorplan, power grid, placement and chains in `build/flow` |
| `make cts`, `make route` | clock trees with the schedule, routing |
| `make eco` | three sessions of clock trim and timing repair of the routed block against its extraction, then the antenna diodes at the macros (`5_7_diodes`); each session routes only the nets that it touched and lists them in `build/flow/reports/.../TAG_rerouted.txt` |
| `make gds` | the final report and the GDS |
| `make eco-sources` | copies `rtl/`, `tb/` and `tests/` to `build/eco1/src` and applies `eco/*.patch` |
| `make eco1`, `make eco1-gds` | release 1.2: synthesis of the patched RTL, the ECO sessions `5_7_eco1` and `5_8_fix` on the start database, the final report and the GDS, in `build/flow/results/ihp-sg13g2/fsa/eco1` |
| `make eco1-checks` | after `make signoff`: the project's checks on the ECO database, the clear-arc run at slow and fast, the `in_tready` window and the link proof |
| `make views` | after `make signoff`, from the ECO database: GDS, LEF with antenna areas, Liberty at each corner for func and at slow and fast for scan shift, netlists, SPEF, SDC and the clock schedule table in `build/flow/views` |
| `make check-views` | reads each view back |
| `make cross-clock` | after `make signoff`: the worst path each way between `clk_cfg` and `clk_core` on the ECO database, setup at slow and hold at fast (a report) |
| `make clock-pins` | after `make signoff`: each clock pin's first cell, load and transition on the ECO database at slow and fast (a report for the integration notes) |
| `make schedule` | after `make signoff`: copies the realized skew schedule to `doc/clock_schedule.tsv` and writes the table of `doc/clock_schedule.rst` |
| `make scan` | the scan shift simulation through every chain |
| `make signoff` | for the start database and for the ECO database, `signoff run` of `signoff/fsa.toml` and `signoff/fsa_eco1.toml` and the project's own checks: floorplan, clock latency and schedule, hold-buffer share, four-state check, scan shift and `in_tready` at a core reset on the routed netlist, shift-mode hold, macro input transitions, the ends of constrained paths, the strict antenna check; on the ECO database also `make eco1-checks` |
| `make antenna`, `make eco1-antenna` | the strict antenna check on the GDS of the start database and of the ECO database, with the macros' own wires and gates (tests/antenna/run.sh, about half an hour each); both run in `make signoff` |
| `make check-margins` | after `make signoff`: every macro input at 90% of its transition limit at each corner |
| `make check-ends` | after `make signoff`: every constrained path of both modes ends at a register, a clock gate, a macro input or an output port (tests/sdc/path_ends.tcl), so that no exception covers a diode or a pin that the case analysis stops |
| `tests/formal/run.sh` | the equivalence proofs of the four mutants that the testbench cannot kill (SymbiYosys, about 2 minutes, outside CI) |
| `eco/formal/run.sh` | the link proof of release 1.2 between configuration and `stripe_seq` with both resets free (SymbiYosys, about 1 minute) |
| `tests/eco/wrong_copies.sh` | the testbench against 23 wrong copies of the patched RTL (`tests/cases/eco1_wrong/`), each of which must fail its named runs |
| `make` | every stage, the views, the models and the sign-off |
| `make model` | the Murphi protocol models |

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file, top `fsa` |
| `tb/` | self-checking testbench |
| `eco/` | release 1.2: RTL, testbench and test patches, the patched design's description and the link proof |
| `model/` | reference model, BCH model and Murphi protocol models |
| `tests/` | vectors, the four-state check, FIFO reset runs, scan shift simulation, the `in_tready` reset run, mutant proofs, clock, margin, view and floorplan checks |
| `flow/` | the block's flow scripts and constraints by mode |
| `signoff/` | sign-off configurations of the start database (`fsa.toml`) and of release 1.2 (`fsa_eco1.toml`) and the locked limits; open items go in `signoff/pending` |
| `doc/` | specification, interface, clock schedule, integration notes, design review |
| `runs/` | run table and run records |
