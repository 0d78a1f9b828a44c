Run 30: functional change 1 from make signoff
=============================================

Run 28's clone (a clean clone of 0817611 whose ``make gds`` built the start
database) was brought to 08aab35, and ``make signoff NUM_CORES=8`` started
the change from the patched sources. It was stopped twice. At 23:14, in the
repair session, run 29 had shown the long link-gate net and the repair of
untouched row nets, so 298b9af fixed both, the ECO outputs were deleted and
``make signoff`` started again at 23:15. At 23:57, with the ECO's GDS built
and the sign-off of fsa started, the clone was brought to 3e30b1b (the
testbench's power-up fix, ECO synthesis that depends on the RTL patch alone,
the frozen except list and the goals) and ``make signoff`` started again.
Nothing of either database was built again by that start. At 00:21 it was
stopped for the fix of run 31, while the sign-off of fsa was still running.
No stage of the start database ran in this run.

``signoff run signoff/fsa_eco1.toml --record`` judged the ECO database and
wrote the fsa_eco1 rows of ``runs/signoff.csv``.

The edit
--------

.. code-block:: text

   eco1: 18 cells without a load removed, 21 empty nets removed
   eco1: 251 cells added, 24 removed
   eco: 377 touched nets routed, 75 kept nets moved by the router, listed in 5_7_eco1_rerouted.txt
   eco: slew 7, capacitance 0 violations                      (start of session 2)
   eco1: 36234 start nets held out of the repair, 452 touched or moved nets free
   [INFO RSZ-0038] Inserted 7 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco1: 0 of 0 resized start cells held in place
   eco: 20 touched nets routed, 10 kept nets moved by the router, listed in 5_8_fix_rerouted.txt

Of the 251 cells that session 1 adds, two are ties that the sweep takes
again, and ``u_reset_core.stage1`` reuses the name of a removed start cell,
so ``eco1_cells.txt`` lists 249 added and 22 removed cells. Session 1 added 5
antenna diodes and session 2 two more.

Sign-off
--------

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
     slew/func/slow_1p08V_125C: 3 pins over; worst wire25857/A 0.9667 ns (at most 0.87),
     ANTENNA_276/A 0.9667 ns (at most 0.87)
   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF FAIL fsa_eco1 (not signed off): 29 passed; failed: electrical

Every other check passed, drc (3 of 3) and lvs (11 of 11) among them. The
three pins are on ``rst_core_n``, which the copied cones of the configuration
logic read in test mode: the repair strung ``sg13g2_buf_1`` repeaters from
the North edge to the configuration logic, and ``wire25858`` drives 860 um
to ``wire25857``. Run 31 keeps ``sg13g2_buf_1`` and ``sg13g2_buf_2`` out of
that repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run 28)
     - Run 30
   * - Setup slack, slow
     - +0.897 ns
     - +0.897 ns
   * - Hold slack, fast (0.07 ns uncertainty)
     - +0.068 ns
     - +0.079 ns
   * - Placed cells
     - 38,656
     - 38,902
   * - Cell area
     - 959,290 um2
     - 961,258 um2
   * - Wire length
     - 3,020,990 um
     - 3,035,195 um
   * - Power at the workload
     - 76.352 mW
     - 76.304 mW
   * - Timed and excepted endpoints
     - 43,160 and 948
     - 43,029 and 954
   * - Worst page-buffer data input, typical
     -
     - 0.279 ns for 0.476 ns
   * - Cells added, removed, resized, moved
     -
     - 261, 22, 0, 1
   * - Nets rerouted
     -
     - 496

The one moved cell is ``u_reset_core.stage1``, rebuilt in ``clk_cfg`` under
its old name. ``_28398_``, the bypass mux that moved in run 29, kept its size
and place.

Goals
-----

signoff/fsa_eco1.toml bounds the change's size from this run. The edit adds
249 cells and removes 22 by script, so ``cells_removed`` is at most 22. The
repair of the changed nets added 12 cells here, and ``cells_added`` may
reach 275, which leaves room for 26. No start cell may move, so
``cells_moved`` is at most 1, for ``u_reset_core.stage1``. ``nets_rerouted``
is at most 550, about 10% over this run's 496, because the router moves kept
nets where a new route cannot pass.

The ``in_tready`` window (tests/eco/tready_window.tcl) on this database read
6.173 ns from the ``clk_cfg`` assertion edge to the ingest synchronizer at
slow, against 15.2 ns for seven ``clk_in`` edges. The project's other checks
were not run on this database. The layout picture is
``30-eco1-routed.png``.
