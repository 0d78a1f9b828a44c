=============================
Dalianite-FSA clock schedule
=============================

The flash command sequencer shares ``clk_core`` at 2.35 ns, so you must find
every ``clk_core`` sink, macro clock pins included, between 2.0 and 2.7 ns at the
slow corner with the 5% derates. That leaves nominal latencies of 2.105 to
2.571 ns. Unscheduled sinks are centred on 2.35 ns, and the scheduled groups
below sit at a fixed offset from that centre. ``clk_cfg`` is balanced to the
mean of ``clk_core`` within 0.3 ns. The specification derives the window and the
parity read budget.

The flow builds the schedule in four steps. ``flow/fsa/clock_trunk.tcl`` buffers
the port, splits the ``clk_core`` sinks into 16 compact regions on either side
of the macro stack, and gives each region a tap and the macros their own branch.
The tree builder then builds the tree below each tap. ``flow/fsa/clock_schedule.tcl``
adds a delay chain at the port until the latest tap reaches 2.35 ns, a chain
ahead of every earlier tap, a chain ahead of each read-data leaf group and each
macro branch, and a chain at the ``clk_cfg`` port. These chains are sized on the
placement estimate, which differs from the extracted tree by up to 0.3 ns a
tap. After routing, ``flow/fsa/eco_clock.tcl`` and ``flow/fsa/eco.tcl`` therefore
extract the block and trim it (``make eco``). They add a buffer level under
every clock buffer with more than eight loads, then delay cells behind each tap
until its registers reach 2.31 ns, and ahead of each macro branch buffer until
its pins sit 0.12 ns before the unscheduled mean. Each edit is judged on the
placement estimate plus the sink's difference between extraction and estimate,
because new nets have no extracted wires. The first session trims and routes
again, and the second trims what the new routes moved. The target of 2.31 ns
sits below the window's centre so that the latest read-data registers stay
inside it. tests/clock/latency.tcl measures the result.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Sinks
     - Offset
     - Reason
     - Realized, run 11 (extracted, slow corner)
   * - every macro clock pin (12 pins of 8 macros)
     - -0.12 ns
     - Launches the 6.86 ns two-port read early, and cuts the 0.85 to 1.05 ns
       hold needed at the macro inputs.
     - -0.068 ns mean, -0.150 to +0.031 ns; the two pins of u_parity0.u_high
       are 0.151 ns off
   * - parity P2 and drain D2 read-data registers (384)
     - +0.10 ns
     - Captures the macro output late.
     - +0.088 ns mean, -0.040 to +0.236 ns
   * - all other clk_core registers (4,964)
     - 0, at 2.35 ns
     -
     - mean 2.348 ns, 2.177 to 2.452 ns, skew 0.275 ns
   * - clk_cfg registers (937)
     - clk_core mean
     - Its paths to clk_core are timed as synchronous.
     - mean 2.381 ns, 0.033 ns above clk_core's

Four read-data registers reach 2.704 to 2.714 ns with the late derate, just
over the window, and the two macro pins above miss their offset by 0.001 ns.
Both stay in signoff/pending. Before the trim (run 10) the mean was 2.153 ns
and 2,278 sinks fell below 2.0 ns.
