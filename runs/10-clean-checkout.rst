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
   PASS  drc          3 of 3 items passed, 13155 s
   ERROR record       runs/signoff.csv has no row for fsa
   SIGNOFF FAIL fsa (not signed off): 26 passed; failed: record; open: slack, electrical

The slack and electrical misses are run 8's (setup -1.52 ns in func at the slow
corner, hold -0.13 ns at the macro inputs in both modes, removal -0.007 ns in
shift, slew, capacitance and fanout), each in signoff/pending. ``lock`` was not
applicable in the clone, which has no locked limits beside it.

The kit's DRC deck ran as the main rules and six partitions of the extra rules,
four at a time, and found nothing, but took 3 h 39 min. The block's sign-off now
leaves the extra rules out, as a release of a block of over 10,000 cells does.
The ``record`` check failed because no figures had been recorded yet. The
project's own scripts then ran: tests/check_floorplan.tcl passed its 96 items,
and tests/clock/latency.tcl failed as in run 8 (2,278 sinks outside the window).
tests/clock/hold_share.tcl did not run, because ``make check-clock`` stopped at
the first failure; it now runs both scripts and fails at the end.
