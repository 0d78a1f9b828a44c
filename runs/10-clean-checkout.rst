======================================
Run 10: sign-off from a clean checkout
======================================

A fresh clone of commit 78ef88a ran ``make signoff NUM_CORES=8`` with an empty
build folder. Synthesis, scan flops, floorplan, placement with the chains, the
clock trees with the schedule, routing, the final report and the GDS took 58
minutes. The routed block is run 8's: its extraction gives the same 48,084 nets
and 247,771 RC segments, and every timing figure below equals run 8's.

``signoff run signoff/fsa.toml`` then judged both modes at the three corners::

   PASS  design size bench structure equiv crossings placement coverage antenna
         parasitics corners grid macros gatesim mutants clocks constrained
         exceptions sdc power routing ir rtl
   PASS  lvs          11 of 11 items passed, 1308 s
   OPEN  electrical   5 of 19 items passed
   OPEN  slack        34 of 42 items passed
   DRC_RESULT

The slack and electrical misses are run 8's (setup -1.52 ns in func at the slow
corner, hold -0.13 ns at the macro inputs in both modes, removal -0.007 ns in
shift, slew, capacitance and fanout), each in signoff/pending. ``lock`` was not
applicable in the clone, which has no locked limits beside it.

DRC_PARAGRAPH
