Run 26: the start database rebuilt
==================================

The build folder of the earlier runs was not kept, so the start database of
functional change 1 was built again. A clean clone of da100c6 with an empty
build folder ran ``make gds NUM_CORES=8`` (171 min 53 s wall time, from
synthesis to the GDS), and ``signoff run signoff/fsa.toml`` then ran on the
result.

The routed netlist ``6_final.v`` has the same MD5 sum in both places where
it was built this time, and the sign-off figures equal run 24's, which
``runs/signoff.csv`` holds:

.. code-block:: text

   figures: synth_cells=33929 cell_area_um2=9.5929e+05 wire_length_um=3.021e+06
   power_mw=76.352 period_ns=8.695 setup_slack_ns=0.89664 hold_slack_ns=0.067869
   timed_endpoints=43160 exceptions=32 excepted_endpoints=948
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks (``make check-clock check-netlist check-margins``
and the floorplan check) were not run on this build.
