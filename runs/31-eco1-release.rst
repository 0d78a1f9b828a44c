Run 31: functional change 1 signed off
======================================

Run 28's clone was brought to 05947af, which keeps ``sg13g2_buf_1`` and
``sg13g2_buf_2`` out of the repair session's electrical repair, and ``make
signoff NUM_CORES=8`` started at 00:21. The start database and the patched
synthesis were up to date, so the run rebuilt both ECO sessions, the final
report and the GDS (to 00:54), and then ran the sign-off of fsa and the
project's checks on the start database. During the run the clone was brought
to 86ffaf8, which changes only documents and records.

The ECO database was judged besides, while ``make signoff`` worked on the
start database: ``signoff run signoff/fsa_eco1.toml --release``, the
project's checks of ``make eco1-checks`` with that run's extraction, the
floorplan and scan check, ``make views`` and ``make check-views``.

The edit
--------

.. code-block:: text

   eco1: 251 cells added, 24 removed
   eco: 377 touched nets routed, 75 kept nets moved by the router, listed in 5_7_eco1_rerouted.txt
   eco: slew 7, capacitance 0 violations                      (start of session 2)
   eco1: 36234 start nets held out of the repair, 452 touched or moved nets free
   [INFO RSZ-0038] Inserted 8 buffers in 3 nets.
   [INFO RSZ-0032] Inserted 5 hold buffers.
   eco: 21 touched nets routed, 5 kept nets moved by the router, listed in 5_8_fix_rerouted.txt

Sign-off
--------

.. code-block:: text

   signoff run signoff/fsa.toml (in make signoff)
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/fsa_eco1.toml --release
   PASS  electrical   19 of 19 items passed   (worst slew _33939_/A1 0.7945 ns, at most 0.87)
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed
   FAIL  record       16 of 17 items passed
           fail excepted_endpoints: 950, recorded as 954 (within 0.02)
   SIGNOFF FAIL fsa_eco1 (not signed off): 30 passed; failed: record

The record held run 30's figures, and the repair of this run changed four
excepted endpoints. ``signoff run --record`` with the checks that give the
record's figures then renewed the fsa_eco1 rows of ``runs/signoff.csv`` from
this database (``--record --only size,placement,routing,power,slack,constrained,exceptions``:
7 passed, 13 figures written).

Worst paths and clocks (sign-off, slow corner unless named):

.. code-block:: text

   setup/func/slow      +0.89665 ns  u_parity0.u_high.u_macro/B_DOUT[4] to u_parity0.prd_data[36]/D
   hold/func/fast       +0.079724 ns u_config.last_row_toggle/Q to u_stripe_seq.last_row_pending/D
   recovery/func/slow   +2.7093 ns   u_reset_core.stage3/Q to u_channel0.g_stage[6].content[60]/RESET_B
   removal/func/fast    +0.25573 ns  u_reset_nand.stage2/Q to u_channel1.ch_data[29]/RESET_B
   output_setup/func    +2.7972 ns   u_stripe_seq.seq_cmd_die[0]/Q to seq_cmd_die[0]
   latency: clk_core 5356 sinks, early minimum 2.077 ns, late maximum 2.588 ns
   latency: clk_core unscheduled 4960 sinks, nominal 2.186 to 2.432 ns, mean 2.348 ns, skew 0.246 ns
   latency: macro_pins  12 sinks, offset -0.119 ns (-0.143 to -0.084), scheduled -0.12 ns
   latency: read_data  384 sinks, offset +0.058 ns (-0.038 to +0.116), scheduled +0.10 ns
   latency: clk_cfg   940 sinks, nominal 1.978 to 2.389 ns, mean 2.328 ns, skew 0.411 ns

Project checks on the ECO database
----------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan (tests/check_floorplan.tcl on 6_final.odb)
     - 95 passed; eight chains, one clock each, 7,775 of 7,775 scan flops
   * - clock latency and schedule (tests/clock/latency.tcl)
     - all passed
   * - hold-buffer share
     - 1.13% (663 buffers)
   * - four-state check from power-up
     - 7,055 samples, none with an unknown control output
   * - scan shift through every chain
     - every chain shifts 1,341 cycles clean; with ``rst_core_n`` low the
       five ``clk_core`` chains miss, as they must, and so does the
       ``clk_cfg`` chain, whose link flops the core reset now clears in test
       mode too
   * - ``in_tready`` at a core reset (netlist, no delays)
     - six edges at most over eight phases
   * - ``in_tready`` window (tests/eco/tready_window.tcl, slow)
     - 6.173 ns, under 15.2 ns for seven edges
   * - shift-mode hold at fast
     - +0.171 and +0.144 ns
   * - macro inputs at 90% of their limit
     - worst 0.454 ns (76.4%) at slow, 58.6% at typical, none over 90%
   * - clear-arc run at slow and fast (tests/eco/clear_arcs.tcl)
     - passed; worst setup +0.336 ns (``u_reset_cfg.stage3`` into
       ``u_fill.write_data[4]``), worst hold +2.016 ns at slow; 858 paths
       from the core reset into ``clk_cfg`` and 651 from the configuration
       reset into ``clk_core``
   * - link proof (eco/formal/run.sh)
     - LINK PROOF PASS

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run 28)
     - Run 31
   * - Setup slack, slow
     - +0.897 ns
     - +0.897 ns
   * - Hold slack, fast (0.07 ns uncertainty)
     - +0.068 ns
     - +0.080 ns
   * - Placed cells
     - 38,656
     - 38,901
   * - Cell area
     - 959,290 um2
     - 961,371 um2
   * - Wire length
     - 3,020,990 um
     - 3,035,517 um
   * - Power at the workload
     - 76.352 mW
     - 76.305 mW
   * - Static IR drop
     - 0.093%
     - 0.093%
   * - Cells added, removed, resized, moved
     -
     - 262, 22, 0, 1
   * - Nets rerouted
     -
     - 493

The layout picture is ``31-eco1-routed.png``.

make signoff's own verdict
--------------------------

.. code-block:: text

   SIGNOFF PASS fsa_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
   check_floorplan: FAIL cannot read .../eco1/3_place.odb
   clear_arcs: PASS (slow), clear_arcs: PASS (fast), tready: PASS, LINK PROOF PASS
   make: *** [Makefile:246: signoff] Error 1

Every other step of ``make eco1-checks`` passed. The recipe of 05947af ran
the floorplan check on the ECO database without ``FSA_PLACED_ODB``, so it
looked for a placement stage that the ECO does not have. c332c31 fixes the
recipe, and the check passes 95 of 95 on this database by hand. The start
database's checks all passed in the same run.
