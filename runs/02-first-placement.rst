======================================
Run 2: first placement at W = 64
======================================

The first placement on the planned floorplan used the RTL before the width
decision (commit b349515). The outline came from the synthesized area at 53%
with macros: a core of 2302.08 x 1534.68 um. The flow's placement report
(``logs/ihp-sg13g2/fsa/base/report_placed.log``, slow corner, global-route
parasitics, ideal clocks) gave:

::

   report: clk_core setup worst slack  -0.592 ns, TNS   -13.5 ns (80 failing endpoints)
   report: 47505 cells, 737296 um2 cells, 1203010 um2 macros, utilization 54.9%
   Startpoint: seq_rb[4] (input port clocked by clk_core)
   Endpoint: u_stripe_seq.seq_cmd_row[22]$_DFFE_PN0P_
      3.50    3.50 v input external delay
      1.47    5.81 ^ _52613_/Y (sg13g2_a221oi_1)
      1.20    7.94 ^ place19324/X (sg13g2_buf_1)
     -0.59   slack (VIOLATED)

The failing paths ran from the 3.5 ns North input budget of ``seq_rb`` through
the die re-check into the command's die and row registers, with a fanout chain
of weak buffers. That version of the sequencer loaded the die and row in the
same cycle as the live ready check. The sequencer was changed so that only
``seq_cmd_valid`` and the next state depend on the live ``seq_rb``, while the
die and row load from registers a cycle earlier. Run 3 no longer shows the
path.

Global routing estimated 0 overflow at 27.8% usage. Hold was -0.69 ns before the
clock tree, as expected without a tree.
