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

The flow builds the schedule in three steps. ``flow/fsa/clock_trunk.tcl`` buffers
the port, splits the ``clk_core`` sinks into 16 compact regions on either side
of the macro stack, and gives each region a tap and the macros their own branch.
The tree builder then builds the tree below each tap. ``flow/fsa/clock_schedule.tcl``
adds a delay chain at the port until the latest tap reaches 2.35 ns, a chain
ahead of every earlier tap, a chain ahead of each read-data leaf group and each
macro branch, and a chain at the ``clk_cfg`` port. tests/clock/latency.tcl
measures the result.

.. list-table::
   :header-rows: 1
   :widths: 24 10 36 30

   * - Sinks
     - Offset
     - Reason
     - Realized, run 8 (extracted, slow corner)
   * - every macro clock pin (12 pins of 8 macros)
     - -0.12 ns
     - Launches the 6.86 ns two-port read early, and cuts the 0.85 to 1.05 ns
       hold needed at the macro inputs.
     - -0.046 ns mean, -0.097 to +0.015 ns
   * - parity P2 and drain D2 read-data registers (384)
     - +0.10 ns
     - Captures the macro output late.
     - +0.111 ns mean, -0.036 to +0.277 ns; 13 registers of u_parity0 are
       more than 0.15 ns off
   * - all other clk_core registers (4,964)
     - 0, at 2.35 ns
     -
     - mean 2.153 ns, 1.909 to 2.319 ns, skew 0.410 ns
   * - clk_cfg registers (937)
     - clk_core mean
     - Its paths to clk_core are timed as synchronous.
     - mean 2.383 ns, 0.230 ns above clk_core's

The schedule is not met on run 8. The chains were sized against the placement
estimate of the tree, which put the ``clk_core`` mean at 2.383 ns (run 5), while
the extracted block has it at 2.153 ns, and 2,278 sinks fall below 2.0 ns once
derated. The macro offset came out at a third of its target for the same
reason. signoff/pending keeps the miss with these figures.
