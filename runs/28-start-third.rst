Run 28: the start database built again
======================================

The build folder of run 26 was not kept, so the start database of functional
change 1 was built a third time. A clean clone of 0817611 with an empty build
folder ran ``make gds NUM_CORES=8`` from 20:06 to 22:23 (2 h 17 min, from
synthesis to the GDS). The commits after da100c6 change no input of the start
database's stages.

``signoff run signoff/fsa.toml --release`` on the result passed, with the
record check at 17 of 17 against ``runs/signoff.csv`` (run 24's figures):

.. code-block:: text

   figures: bench_drain_cycles=1052 bench_fill_cycles=512 synth_cells=33929
   cell_area_um2=9.5929e+05 wire_length_um=3.021e+06 power_mw=76.352
   period_ns=8.695 setup_slack_ns=0.89664 hold_slack_ns=0.067869
   timed_endpoints=43160 exceptions=32 excepted_endpoints=948
   SIGNOFF PASS fsa: 30 passed; not applicable: frozen, rebuilt, levels, faults

The routed netlist ``6_final.v`` has the MD5 sum
f9f43c872fbea8a5cf3da71f2eb5730d. This database is the start of runs 29 and
30.
