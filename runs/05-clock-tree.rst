==========================
Run 5: clk_core clock tree
==========================

The requirements put every clk_core sink between 2.0 and 2.7 ns at the slow
corner with 5% derates, which leaves nominal latencies of 2.105 to 2.571 ns. The
stock tree builder missed this by a wide margin on the placed block (nominal
latency at the slow corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Trial
     - Setting
     - Unscheduled clk_core latency (ns)
   * - stock
     - H-tree, buffer distance 100, cluster 8
     - 2.506 to 3.437, mean 2.781
   * - a
     - distance 200, two sink clustering levels, balanced levels
     - 2.212 to 3.387, mean 2.662
   * - b
     - distance 200, diameter 100, balanced levels
     - 2.328 to 3.350, mean 2.584
   * - trunk 1
     - own trunk, 16 bisection taps, tree below each tap
     - 2.021 to 3.066, mean 2.283
   * - trunk 3
     - 16 taps by k-means regions, port buffer, macros on their own root
     - 1.617 to 2.527, mean 2.164
   * - trunk 4
     - as trunk 3, macro branches off the trunk nodes
     - 1.865 to 2.329, mean 2.120

The stock H-tree spans the whole core and its branches detour round the macro
stack, so the regions whose branches cross it came in late. The trunk of
``flow/fsa/clock_trunk.tcl`` splits the sinks into compact regions on one side
of the macros, and the schedule step (``flow/fsa/clock_schedule.tcl``) then adds
a delay chain at the port until the latest tap reaches 2.35 ns, a chain ahead of
each earlier tap, a chain for the read-data leaf groups (+0.10 ns) and one for
each macro branch (-0.12 ns), and a chain at the clk_cfg port to the clk_core
mean.

On the tree database tests/clock/latency.tcl passed: clk_core early minimum
2.022 ns and late maximum 2.694 ns, unscheduled skew 0.326 ns, macro pins
-0.132 ns, read-data registers +0.105 ns, clk_cfg mean 2.451 ns. Hold repair
added 297 buffers, 0.51% of the standard-cell area (tests/clock/hold_share.tcl).
These figures rest on the flow's clock wire estimate, which run 7 found wrong.
