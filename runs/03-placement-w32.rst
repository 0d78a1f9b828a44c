=================================
Run 3: placement at W = 32
=================================

The RTL of commit 9c56d43 (32-bit encoder, channels in turn) was placed on an
outline derived afresh from its synthesized area: a core of 2284.80 x
1523.34 um and a die of 2319.36 x 1546.02 um, 3:2 at 53.1% starting
utilization with macros. The flow's placement report gave, at the slow corner
with global-route parasitics, 5% derates and ideal clocks:

::

   report: clk_core setup worst slack   0.257 ns, TNS     0.000 ns (0 failing endpoints)
   report: clk_cfg  setup worst slack   3.146 ns, TNS     0.000 ns (0 failing endpoints)
   report: clk_in   setup worst slack   0.801 ns, TNS     0.000 ns (0 failing endpoints)
   report: clk_nand setup worst slack   0.962 ns, TNS     0.000 ns (0 failing endpoints)
   worst slack min -0.71
   report: 44045 cells, 695131 um2 cells, 1203010 um2 macros, utilization 54.5%
   report: region west      314 x  1523 um, density  28.6% of its rows
   report: region east      361 x  1523 um, density  36.7% of its rows
   report: region plane0   1609 x   344 um, density  26.9% of its rows
   report: region plane1   1609 x   347 um, density  36.0% of its rows
   report: region middle   1609 x   450 um, density  37.8% of its rows

The worst clk_core path is the encoder's context update. Global routing ended
with 0 overflow at 22.8% usage, so the side columns carry the routes around the
macro stack (review finding R7). The flow's own placement check passed in both
modes, ``signoff run --early`` on this database gave PARTIAL with lock, sdc,
constrained and exceptions passing, and tests/check_floorplan.tcl passed 79
items.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - clk_core WNS
     - -0.592 ns
     - +0.257 ns
   * - placed cells
     - 47,505
     - 44,045
   * - standard-cell area
     - 0.737 mm2
     - 0.695 mm2
   * - global-route overflow
     - 0
     - 0

What this run left out: scan flops were not yet inserted, so the timing does
not include the scan multiplexers (about 0.18 ns a path by the flow notes), and
the clocks were ideal. Hold is repaired only after the clock tree.

.. image:: 03-placed.png
   :width: 600
