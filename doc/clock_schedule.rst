=============================
Dalianite-FSA clock schedule
=============================

The flash command sequencer shares ``clk_core`` at 2.35 ns, so you must find
every ``clk_core`` sink, macro clock pins included, between 2.0 and 2.7 ns at the
slow corner with the 5% derates. The block keeps 0.05 ns of that window free at
each end for the chip's tree, so its sinks must lie in 2.05 to 2.65 ns, which
leaves nominal latencies of 2.158 to 2.524 ns. Unscheduled sinks are centred on 2.35 ns, and the scheduled groups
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
placement estimate, whose wire values ``flow/fsa/parasitics.tcl`` fits to the
extraction at each corner. After routing, three sessions of ``make eco`` extract
the block with sign-off's wire factors and trim it against that extraction.
``flow/fsa/eco_clock.tcl`` adds a buffer level under every clock buffer with
more than eight loads, then delay cells behind each tap until its registers
reach 2.35 ns, and ahead of each macro branch buffer until its pins sit 0.12 ns
before the unscheduled mean. ``flow/fsa/eco.tcl`` trims what the new routes
moved. ``flow/fsa/eco_fix.tcl`` trims both ways: a tap, macro branch or
read-data group that routing made late loses the delay cell, or swaps it for
the next smaller one, whichever best fits the excess, and one made early gets
another. A read-data cell that takes its group's latest register past 2.47 ns
is taken back. Each edit is judged on the
placement estimate plus the sink's difference between extraction and estimate,
because new nets have no extracted wires. tests/clock/latency.tcl measures the
result on sign-off's extraction, at the slow corner for the checks and at the
fast corner for the chip's clock tree.

The table is generated from ``doc/clock_schedule.tsv`` by
``tests/clock/schedule_rst.py`` (``make schedule``), and the table file is
``doc/clock_schedule_table.rst``.

.. include:: clock_schedule_table.rst

Every figure is in ns and comes from run 43's ECO database (release 1.2,
``6_final.odb``), timed on sign-off's extraction of that database at each
corner, slow at 1.08 V and 125 C and fast at 1.32 V and -40 C, by
tests/clock/latency.tcl. The kit's fast SRAM models are characterized at
-55 C, the nearest it offers. An offset counts from the mean of the
unscheduled ``clk_core`` sinks at the same corner, and the derated figures are
the earliest arrival with the 0.95 early derate and the latest with the 1.05
late derate.

Run 43 meets the schedule. The ECO left the ``clk_core`` tree as it was, apart
from the leaf that lost the old core reset synchronizer, and hung its new
flops on existing leaves. Every ``clk_core`` sink lies between 2.073 and
2.586 ns with the derates, inside the 2.05 to 2.65 ns that the block keeps for
itself. The unscheduled mean is 2.341 ns, 0.009 ns below the centre, with
0.235 ns of skew. The macro clock pins sit 0.117 ns before it on average, from
0.147 to 0.098 ns before it, each within 0.15 ns of its -0.12 ns offset. The
read-data registers sit +0.057 ns after the mean on average, from -0.034 to
+0.122 ns, and the latest, ``u_parity0.prd_data[59]``, reads 2.586 ns with
the late derate. The ``clk_cfg`` mean is 0.011 ns below the ``clk_core`` mean,
with the new synchronizer stages and the write error flop on its existing
leaves. At the fast corner the tree runs about 2.2 times quicker and the
offsets shrink, so the macro pins sit 0.036 ns before the unscheduled mean.
Release 1.1's figures (run 21) are in runs/21-clean-release.rst.

The fast figures are reported only, because the window and the offsets are
defined at the slow corner, and hold at fast is judged by the sign-off on these
same latencies.

The same figures go to the chip's clock team as a plain table.
tests/clock/latency.tcl writes it as tab-separated text when ``FSA_TABLE``
names a file, and ``make check-clock`` writes ``clock_schedule.tsv`` in the
build folder, which is delivered with the views. The table of run 43 is
committed as ``doc/clock_schedule.tsv``. Its first lines say that it is
generated, by which script and from which database. It has one row for each
macro clock pin, each scheduled group, the latest read-data register, the
unscheduled group and each other clock, with the columns below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Column
     - Contents
   * - clock, group, sink
     - the clock, the group, and the pin or the group's name
   * - sinks
     - the number of sinks in the row
   * - scheduled_offset
     - the offset of the schedule, empty for clk_in and clk_nand
   * - realized_offset_slow, latency_slow
     - nominal offset and mean latency at slow
   * - early_min_slow, late_max_slow
     - earliest early-derated and latest late-derated arrival at slow
   * - realized_offset_fast, latency_fast
     - nominal offset and mean latency at fast
