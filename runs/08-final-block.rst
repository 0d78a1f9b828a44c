=========================================
Run 8: first sign-off of the routed block
=========================================

The first full pass ends with the routed block of run 7's flow (tree built with
the platform's clock wire model, repair at global route, 0 router violations,
0 antenna violations), with its 31 trunk nets renamed so that the netlist can be
read back. A second route in between (flow run of 19:50) used a clock wire
model that had been fitted to run 7's extraction. That extraction had dropped
the parasitics of the same 31 trunk nets, whose names equalled their buffers'
(``STA-1652`` when the SPEF was read), so the fit was wrong: after the rename the
second block measured a clk_core mean of 3.018 ns and a skew of 1.093 ns, and it
was set aside. The fitted model, the macro-input hold padding and the skipped
repair at global route, which all rested on that extraction, were taken out of
the scripts again.

``signoff run`` with the timing and layout checks on this block gave::

   PASS  antenna, placement, parasitics, corners, grid, macros, power, clocks,
         constrained, sdc, routing, ir
   OPEN  electrical  slew 76 pins (3.58 ns), capacitance 57 pins (504 fF), fanout 6 pins (32)
   OPEN  slack       setup/func/slow -1.5201 ns, u_page_buffer.read_data_plane[0] to
                     u_drain.enc_data[29], 47 endpoints
                     hold/func/slow -0.1314 ns, fast -0.1002 ns (macro data and address inputs)
                     hold/shift/slow -1.1843 ns, FIFO crossings into synchronizer first stages
   FAIL  exceptions  14 of 36 exceptions match no path in any mode (func.sdc lines 100 to 128)

The worst setup paths run from the page-buffer plane-select register and the
drain's tag register through weak gates on long routed nets to the drain's
transport register, the same paths as in run 7. The shift-mode hold misses are
the asynchronous FIFO crossings, which the shift constraints time as synchronous
because all four clocks run at 40 ns there. The exceptions miss was not seen on
the block of the 19:50 route with the same constraints and has not been
diagnosed.

The project's own scripts on the same database:

::

   latency: clk_core 5360 sinks, early minimum 1.774 ns, late maximum 2.552 ns
   latency: FAIL 2278 clk_core sinks outside 2.0 to 2.7 ns
   latency: clk_core unscheduled 4964 sinks, nominal 1.909 to 2.319 ns, mean 2.153 ns, skew 0.410 ns
   latency: macro_pins  12 sinks, offset -0.046 ns (-0.097 to +0.015), scheduled -0.12 ns
   latency: read_data  384 sinks, offset +0.111 ns (-0.036 to +0.277), scheduled +0.10 ns
   latency: FAIL 13 of 384 sinks in read_data miss their offset by more than 0.15 ns
   latency: clk_cfg   937 sinks, nominal 2.057 to 2.453 ns, mean 2.383 ns, skew 0.396 ns
   hold_share: 315 hold buffers, 5144 um2 of 953424 um2 in 48510 cells, 0.54% (limit 10%)

The tree step had estimated a clk_core mean of 2.383 ns and every sink inside
the window (run 5). On the extracted block the mean is 0.2 ns lower, so the
delay chains at the port and the taps must be set against extracted latency
rather than the placement estimate. That, repair of the electrical limits after
the tree and at global route, and the crossing exceptions in the shift
constraints are the next work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - setup slack, func slow
     - -1.40 ns
     - -1.52 ns
   * - hold slack, func slow
     - -0.35 ns
     - -0.13 ns
   * - hold slack, shift slow
     - -0.79 ns
     - -1.18 ns
   * - clk_core mean latency (extracted)
     - 1.744 ns, parasitics incomplete
     - 2.153 ns
   * - standard cells
     - not counted
     - 48,510, 0.953 mm2
   * - utilization
     - not counted
     - 57.0%
   * - power at the workload
     - not run
     - 75.8 mW
   * - static IR drop
     - not run
     - 0.18%

The drop is fed over every TopMetal1 pin of the block, not at the chip's
TopMetal2 crossings, so it understates the drop that the requirements mean.

.. image:: 08-routed.png
   :width: 600
