Run 27: first ECO of functional change 1
========================================

The patched sources (``make eco-sources``) were synthesized with the
block's settings (``make eco1-synth``, 4 threads), and the two ECO sessions
ran on run 26's routed database at 8 threads, each through ORFS ``run`` with
``FLOW_VARIANT=eco1``: ``flow/fsa/eco1.tcl`` (stage ``5_7_eco1``) and
``flow/fsa/eco1_fix.tcl`` (stage ``5_8_fix``). ``do-finish`` and ``do-gds``
followed, and ``signoff run signoff/fsa_eco1.toml`` judged the result.

Two faults of the first attempt were fixed before this run. The sweep of
cells without a load also took 23 of the clock tree's dummy loads
(``clkload*``), which have no load by design, so the cells without a load in
the start database are now left alone. A register rebuilt under the name of
a removed start cell (``u_reset_core.stage1``) was locked in place as if it
were a start cell and overlapped ``u_reset_cfg.stage2`` (DPL-0033), so the
removed names are taken out of the start snapshot before placement.

Edits
-----

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells added
     - Cells removed
     - Nets rerouted
     - Worst setup / hold after (flow's extraction)
   * - start (run 26)
     -
     -
     -
     - +0.897 / +0.081 ns
   * - 5_7_eco1
     - 249
     - 22
     - 375 touched, 80 kept nets moved by the router
     - +0.731 / +0.081 ns, 24 slew and 1 capacitance violations
   * - 5_8_fix
     - 26 (20 buffers, 6 hold buffers), 2 resized
     -
     - 45 touched, 18 kept nets moved
     - not reported

The 249 added cells are the three new clk_cfg synchronizer stages of the two
reset ports and the rebuilt ``u_reset_core`` stages, the write error flop,
two AND gates for the link resets, 66 AND gates that clear the North and
South output registers through D, the copied enable cones of the three
START_ROW byte gates and the write error (about 100 cells, with their ties)
and the ``cfg_bresp[1]`` output buffer. The removed cells are the four link
synchronizer flops, the old ``u_reset_core.stage2``, the link reset logic
(``_28400_`` to ``_28404_``), the old START_ROW enables (``_28147_`` to
``_28149_``, ``_28328_``), the tie on ``cfg_bresp[1]``, five hold delay
cells on the old ``u_reset_cfg.stage2`` clear and two buffers left without a
load.

Sign-off
--------

The run was read while drc and lvs were still running. Passed: lock, size,
structure, equiv (the final netlist against the patched RTL's synthesis),
placement, antenna, parasitics, slack (42 of 42), corners, grid, macros,
power, constrained, clocks, exceptions, sdc, routing, ir. Failed:

.. code-block:: text

   FAIL  design       fail bench/runs: 20 runs (at most 12)
   FAIL  bench        15 of 26 items passed
   FAIL  crossings    fail reset/rst_core_n: u_reset_core.stage2, u_reset_core.stage3:
                      matches no crossing that an earlier entry has not taken
   FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst
                      u_page_buffer.u_slot1_plane0.u_macro/A_DIN[14] 1.455 ns (at most 0.5952)
   FAIL  frozen       placement: 24 changes: _28147_ (removed) ... _28398_ (was 1948.32 302.4 MX,
                      is 1949.76 298.62 R0) and 19 more
                      clock_tree: 11 changes: clkbuf_leaf_61_clk_core_tap9_out (removed),
                      u_config.write_error$_SDFFE_PN0P_ (added) ... and 6 more

Causes, as far as they were read:

- The testbench of the patch is not written yet, so the new runs are unknown
  tests and three release runs fail on the intended changes. The plan of
  eight new runs beside the twelve release runs breaks the limit of twelve
  runs, so the new checks have to go into fewer runs.
- The reset crossings listed the second and third stages, which the port
  does not reach. With only the first stage listed, ``--only crossings``
  passed.
- The macro input slew comes from session 2's electrical repair. It put a
  ``sg13g2_buf_1`` (``load_slew25863``) at x = 652 um on the net of
  ``A_DIN[14]``, whose macro pin is at x = 1201 um. The start database had no
  slew violation, so the 24 violations that session 2 started from, and this
  repair, are to be read before the next attempt.
- ``[frozen]`` has no except list yet. Besides the expected removed cells and
  sinks, the bypass mux ``_28398_`` moved, and the clock buffer
  ``clkbuf_leaf_61_clk_core_tap9_out``, whose only sinks were the old
  ``u_reset_core`` flops, was swept.

The clear-arc timing run (``tests/eco/clear_arcs.tcl``), the project's
checks on the ECO database and the link proof were not run. The layout
picture is ``27-eco1-routed.png``.
