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
placement estimate, whose wire values ``flow/fsa/parasitics.tcl`` fits to the
extraction at each corner. After routing, three sessions of ``make eco`` extract
the block with sign-off's wire factors and trim it against that extraction.
``flow/fsa/eco_clock.tcl`` adds a buffer level under every clock buffer with
more than eight loads, then delay cells behind each tap until its registers
reach 2.35 ns, and ahead of each macro branch buffer until its pins sit 0.12 ns
before the unscheduled mean. ``flow/fsa/eco.tcl`` trims what the new routes
moved. ``flow/fsa/eco_fix.tcl`` trims both ways: a tap, macro branch or
read-data group that routing made late loses the delay cell whose delay best
fits the excess, and one made early gets another. Each edit is judged on the
placement estimate plus the sink's difference between extraction and estimate,
because new nets have no extracted wires. tests/clock/latency.tcl measures the
result on sign-off's extraction, at the slow corner for the checks and at the
fast corner for the chip's clock tree.

.. list-table::
   :header-rows: 1
   :widths: 26 9 27 13 13 12

   * - Sinks
     - Offset
     - Reason
     - Slow, nominal: offset (latency)
     - Slow, derated: early to late
     - Fast, nominal: offset (latency)
   * - ``u_page_buffer.u_slot0_plane0.u_macro/A_CLK``
     - -0.12 ns
     - Launches the 6.73 ns single-port read to D2 early, and cuts the hold
       needed at the macro inputs.
     - -0.161 (2.276)
     - 2.127 to 2.389
     - -0.043 (1.105)
   * - ``u_page_buffer.u_slot0_plane1.u_macro/A_CLK``
     - -0.12 ns
     - Launches the 6.73 ns single-port read to D2 early, and cuts the hold
       needed at the macro inputs.
     - -0.006 (2.430)
     - 2.270 to 2.552
     - +0.018 (1.165)
   * - ``u_page_buffer.u_slot1_plane0.u_macro/A_CLK``
     - -0.12 ns
     - Launches the 6.73 ns single-port read to D2 early, and cuts the hold
       needed at the macro inputs.
     - -0.164 (2.272)
     - 2.126 to 2.386
     - -0.048 (1.100)
   * - ``u_page_buffer.u_slot1_plane1.u_macro/A_CLK``
     - -0.12 ns
     - Launches the 6.73 ns single-port read to D2 early, and cuts the hold
       needed at the macro inputs.
     - -0.066 (2.370)
     - 2.215 to 2.489
     - -0.007 (1.141)
   * - ``u_parity0.u_high.u_macro/A_CLK``
     - -0.12 ns
     - Write port. Cuts the 0.85 to 1.05 ns hold needed at the write inputs from
       P4.
     - +0.035 (2.471)
     - 2.313 to 2.595
     - +0.074 (1.221)
   * - ``u_parity0.u_high.u_macro/B_CLK``
     - -0.12 ns
     - Read port. Launches the 6.86 ns two-port read to P2 early.
     - +0.035 (2.471)
     - 2.313 to 2.595
     - +0.074 (1.221)
   * - ``u_parity0.u_low.u_macro/A_CLK``
     - -0.12 ns
     - Write port. Cuts the 0.85 to 1.05 ns hold needed at the write inputs from
       P4.
     - -0.154 (2.282)
     - 2.133 to 2.396
     - -0.044 (1.103)
   * - ``u_parity0.u_low.u_macro/B_CLK``
     - -0.12 ns
     - Read port. Launches the 6.86 ns two-port read to P2 early.
     - -0.154 (2.282)
     - 2.133 to 2.396
     - -0.044 (1.103)
   * - ``u_parity1.u_high.u_macro/A_CLK``
     - -0.12 ns
     - Write port. Cuts the 0.85 to 1.05 ns hold needed at the write inputs from
       P4.
     - -0.099 (2.337)
     - 2.179 to 2.454
     - +0.015 (1.162)
   * - ``u_parity1.u_high.u_macro/B_CLK``
     - -0.12 ns
     - Read port. Launches the 6.86 ns two-port read to P2 early.
     - -0.099 (2.337)
     - 2.179 to 2.454
     - +0.015 (1.162)
   * - ``u_parity1.u_low.u_macro/A_CLK``
     - -0.12 ns
     - Write port. Cuts the 0.85 to 1.05 ns hold needed at the write inputs from
       P4.
     - -0.028 (2.408)
     - 2.251 to 2.529
     - +0.008 (1.156)
   * - ``u_parity1.u_low.u_macro/B_CLK``
     - -0.12 ns
     - Read port. Launches the 6.86 ns two-port read to P2 early.
     - -0.028 (2.409)
     - 2.251 to 2.529
     - +0.008 (1.156)
   * - every macro clock pin (12 pins of 8 macros)
     - -0.12 ns
     - Launches the 6.86 ns two-port read early, and cuts the 0.85 to 1.05 ns
       hold needed at the macro inputs.
     - -0.074 (2.362)
     - 2.126 to 2.595
     - +0.002 (1.149)
   * - parity P2 and drain D2 read-data registers (384)
     - +0.10 ns
     - Captures the macro output late.
     - +0.093 (2.529)
     - 2.217 to 2.811
     - +0.056 (1.204)
   * - latest of them, ``u_parity0.prd_data[5]``
     - +0.10 ns
     - 
     - +0.241 (2.677)
     - 2.485 to 2.811
     - +0.155 (1.302)
   * - all other clk_core registers (4,964)
     - 0, at 2.35 ns
     - 
     - 0 (2.436)
     - 2.094 to 2.672
     - 0 (1.147)
   * - clk_cfg registers (937)
     - clk_core mean
     - Its paths to clk_core are timed as synchronous.
     - -0.034 (2.403)
     - 1.920 to 2.594
     - -0.102 (1.046)

Every figure is in ns and comes from run 11's routed database (``6_final.odb``)
timed on sign-off's extraction of that database at each corner, slow at 1.08 V
and 125 C and fast at 1.32 V and -40 C, by tests/clock/latency.tcl. The kit's
fast SRAM models are characterized at -55 C, the nearest it offers. An offset
counts from the mean of the unscheduled ``clk_core`` sinks at the same corner,
and the derated figures are the earliest arrival with the 0.95 early derate and
the latest with the 1.05 late derate.

Run 11 misses the schedule in three places. The two pins of ``u_parity0.u_high``
come in at +0.035 ns, 0.155 ns from their offset. The unscheduled mean is
2.436 ns, 0.086 ns above the centre, and with their offset on top 117
read-data registers reach beyond 2.7 ns with the late derate (up to 2.811 ns).
No other sink leaves the window. The flow's own nominal extraction
(``6_final.spef``) reads the same database 0.09 ns earlier, with the
unscheduled mean at 2.348 ns and four read-data registers late, and those are
the figures in the run 11 record. Sign-off's slow extraction carries 12% more
wire capacitance, as its slow corner asks.

At the fast corner the tree runs about 2.1 times quicker and the offsets
shrink, so the macro pins sit +0.002 ns from the unscheduled mean on average.
The fast figures are reported only, because the window and the offsets are
defined at the slow corner, and hold at fast is judged by the sign-off on these
same latencies.

The same figures go to the chip's clock team as a plain table.
tests/clock/latency.tcl writes it as tab-separated text when ``FSA_TABLE``
names a file, and ``make check-clock`` writes ``clock_schedule.tsv`` in the
build folder, which is delivered with the views. Its first lines say that it is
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
