==============================
Run 7: first routed block
==============================

The first block routed to GDS (flow run of 19:10, RTL of commit d619ac6) was
judged by the flow's final report, by the project's latency script on the
extracted parasitics, and by a full ``signoff run`` on a copy of its database.

Timing from the flow's final report (both corners, extracted parasitics)::

   setup WS -0.565 TNS -1.28 (6 endpoints), hold WS -0.404 TNS -25.7 (413 endpoints)

tests/clock/latency.tcl failed on the extracted block::

   clk_core unscheduled 1.491-1.861 nominal, mean 1.744 (the tree step had estimated 2.383)
   early minimum 1.382 ns; macro offset -0.051 ns; read data +0.048 ns; clk_cfg 0.639 ns from clk_core

The flow estimates clock wires with the platform's clock resistance, which is
Metal2's, while the trunk routes on Metal4 and Metal5. Measured on the routed
database, the clk_core mean was 1.747 ns from the extracted parasitics against
2.392 ns from the estimate. A clock wire model of 6.5e-4 kohm/um and 1.10e-4 pF/um
gave 1.749 ns, and the tree step now sets it before the schedule.

The sign-off run (``build/signoff`` report of this copy) passed lock, design,
size, bench, coverage, mutants, antenna, placement, corners, grid, macros,
constrained, clocks, exceptions, sdc, routing and lvs. It failed or could not
run the rest:

* Yosys could not read the final netlist, because 31 trunk buffers of the clock
  script share their names with their output nets (``Cannot add cell
  \clk_core_macro0 because a signal with the same name was already created``).
  This stopped rtl, structure, crossings, equiv, power, ir and the final
  gatesim. ``flow/fsa/clock_trunk.tcl`` now names each trunk net NAME_out, and
  the routed databases of runs 7 and 8 had their 31 trunk nets renamed in the
  same way, without a change of geometry.
* parasitics: 28 of 48,071 loaded nets, the same trunk nets, had none.
* electrical: 76 slew, 57 capacitance and 6 fanout misses, among them a tap
  buffer driving 32 clock buffers against the limit of 8.
* slack: setup -1.40 ns at the slow corner on 45 endpoints, from the page-buffer
  plane-select register through a buffer of 390 fF load and 2.44 ns slew to the
  drain's transport register. Hold -0.35 ns at the slow corner on the macro data
  inputs, and -0.79 ns in shift mode on the FIFO crossings, which the shift
  constraints did not yet bound.
* drc was stopped after an hour when the next database was ready.
