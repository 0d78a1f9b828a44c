Runs 41 to 43: the ECO back within its goals, and a clean make signoff
=======================================================================

Run 40 built both databases with the antenna diodes, but the ECO database
missed two of its size goals (663 cells added for at most 627, 1,321 nets
rerouted for at most 1,263) and the record's ``excepted_endpoints`` (950 for
952). Runs 41 and 42 trace the three misses, and run 43 builds and judges
the mended flow from a clean clone.

Run 41: run 36's ECO again
--------------------------

Run 36's build folder no longer exists. Run 37's start database has the same
netlist, and the flow up to its ``6_final.odb`` is run 36's, so a clone of
de59675 ran ``make eco1 NUM_CORES=8`` on a copy of run 37's build folder.
Its repair session found 158 hold endpoints under the margin and inserted
106 hold buffers, the count of run 34's record.

The excepted endpoints
^^^^^^^^^^^^^^^^^^^^^^

Sign-off's timing audit counts, for each exception, the endpoints that it
covers, and sums them over both modes. Run 40's ECO database differs from run
36's at the two reset exceptions of ``func.sdc``, which covered 17 pins
against 18. Written with ``-from`` alone, they covered every pin that a reset
port reaches:

.. list-table::
   :header-rows: 1

   * - Pins reached from ``rst_core_n`` and ``rst_cfg_n``
     - Run 41 (run 36's ECO)
     - Run 40
   * - Clear pins of ``u_reset_core.stage1`` and ``u_reset_cfg.stage1``
     - 2
     - 2
   * - Antenna diodes ``ANTENNA_134``, ``ANTENNA_193`` to ``ANTENNA_196``
     - 5
     - 5
   * - ``ANTENNA_307/A``
     - 1
     - none
   * - Test-mode multiplexer inputs stopped by ``test_mode`` = 0
       (``_28397_``, ``_28398_`` and eight ``eco1_cone_*`` gates)
     - 10
     - 10

``ANTENNA_307`` is a diode that the router's antenna repair put on
``net25909`` in run 36's ``5_8_fix``, between the repeaters ``wire25911`` and
``wire25910`` that the electrical repair strings along ``rst_core_n``. Run
40's repair buffers that wire with other cells, and its router needed no diode
there. That one pin, counted by the ``set_max_delay`` and by the hold false
path, is the difference of two. No register, port or macro pin lost its
exception. The count had moved before, by four in run 31 and by eight
between runs 21 and 24, the latter from diodes on the ``rst_core_n`` net
(run 25).

The constraints now name the clear pins of the synchronizers with ``-to``
(``flow/fsa/func.sdc`` and ``eco/sdc.patch``). A new project check,
``tests/sdc/path_ends.tcl`` (``make check-ends``, run in ``make signoff`` on
both databases and in both modes), lists the endpoint of every constrained
path and fails on any pin that is not a data, scan or clear input of a
flip-flop, a clock gate's enable, a macro input or an output port. On run 40's
databases it failed with the constraints of da13562 and passed with the new
ones:

.. code-block:: text

   path_ends: max paths end at 21528 pins, 17 of them not at a register, macro or port   (ECO, old func.sdc)
   path_ends:   ANTENNA_134/A
   ...
   path_ends:   eco1_cone_460__28160_/A2
   path_ends: FAIL
   path_ends: max paths end at 21577 pins, 10 of them not at a register, macro or port   (start, old func.sdc)
   path_ends: FAIL
   path_ends: max paths end at 21511 pins, 0 of them not at a register, macro or port    (ECO, new)
   path_ends: PASS

``signoff run --only constrained,exceptions`` on run 40's databases with the
new constraints passed both checks and gave 928 excepted and 43,150 timed
endpoints on the start database, and 916 and 43,038 on the ECO database.
``--record`` with the same checks wrote these four figures to
runs/signoff.csv.

The hold buffers
^^^^^^^^^^^^^^^^

Most hold endpoints under the repair's margin are record paths from
``u_stripe_seq.g_context`` (``clk_core``) to ``u_config.g_store``
(``clk_cfg``), which the change's 0.22 ns of uncertainty between the two
clocks holds to 0.06 to 0.10 ns. On the start database with the change's
constraints, at fast on the ECO's own extraction, 218 endpoints lie under
0.1 ns in run 40 against 135 in run 41, and the common ones read 0.009 ns
less. The launch clock is the cause:

.. code-block:: text

                                  cap (pF)  delay (ns)  arrival (ns)
   clk_core_root/X   run 41        0.4453    0.1527      0.3598
                     run 40        0.4402    0.1498      0.3569
   clk_core_node0/X  run 41        0.2130    0.3045      0.6644
                     run 40        0.2135    0.2985      0.6554
   u_stripe_seq.g_context[1].tags[31]/CLK   0.9820 (run 41), 0.9730 (run 40)
   u_config.g_store[0].record[127]/D hold slack  +0.0717 (run 41), +0.0619 (run 40)

The diode stage routes 1,083 nets again and moves kept wires beside the
``clk_core`` trunk, whose root net ``clk_core_root_out`` then extracts 5 fF
less (0.3656 against 0.3707 pF at fast). Every ``clk_core`` register is
clocked 9 ps earlier, while ``clk_cfg`` stays where it was.

The ECO's repair also added 18 diodes at parity macro inputs that it had not
touched, because their start diodes were legalized over 20 um from the pin.

Run 42: the mended ECO on run 40's start database
-------------------------------------------------

Two changes in ``flow/fsa/eco1_fix.tcl``:

- The ECO places diodes only on nets that its repair session touched and on
  nets that session 1 touched or whose wires its router moved. The other
  macro nets keep the start database's wires and diodes.
- Hold is repaired to 0.09 ns on the session's extraction, against 0.1 ns.
  In run 40 sign-off read the endpoints that the repair left alone within
  0.006 ns of this extraction at the 1st percentile, and the repaired ones at
  most 0.019 ns under the margin (0.081 ns for 0.1). The margin of 0.09 ns
  thus keeps sign-off's hold slack near the constraints' own 0.07 ns.

``make eco1-gds NUM_CORES=8`` ran on a copy of run 40's build folder with
the flow files of a9a520c (22:45 to 23:06):

.. code-block:: text

   [INFO RSZ-0046] Found 132 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 94 hold buffers.
   diodes: 2768 macro inputs and macro-driven gates, 2768 on nets outside the scope, 0 diodes added
   eco: 277 touched nets routed, 63 kept nets moved by the router

The same 19 macro inputs lack a diode within 20 um as before the repair, so
the repair gave no macro pin a new net. ``signoff run --only frozen,goals``:
frozen 6 of 6, ``cells_added`` 599 (at most 627), ``cells_removed`` 39,
``cells_moved`` 1, ``nets_rerouted`` 1,151 (at most 1,263).

A whole ``signoff run signoff/fsa_eco1.toml -j 5`` on this database (23:09
to 23:28) passed every check but two. Its checkout still held run 40's
``signoff/pending``, whose three rows now fail because nothing fails under
them, and a9a520c removes that file:

.. code-block:: text

   PASS  frozen       6 of 6 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   FAIL  goals        8 of 10 items passed    (the two pending rows)
   FAIL  record       17 of 18 items passed   (the pending row; excepted_endpoints 916 passed)
   figures: setup_slack_ns=0.8409 hold_slack_ns=0.06513 power_mw=76.44 excepted_endpoints=916
   hold/func/fast_1p32V_m40C  +0.06513 ns  u_config.arm_toggle/Q to u_stripe_seq.armed/D

Sign-off read the worst repaired endpoint 0.025 ns under the flow's margin.

Run 43: make signoff from a clean clone
---------------------------------------

A clean clone of a9a520c ran ``make signoff NUM_CORES=8`` from an empty
build folder, untouched during the run, from 23:08 to 01:27 (138 minutes).
The start database's ``6_final.v`` has the md5 checksum
7890195aae575a169e3ba2c9a65d2c90, the same as run 40's, so the new reset
exceptions changed nothing in the flow's results. The ECO database's
``6_final.v`` (4e168ba5e0364865b68dbfcbddf6d6b1) is run 42's.

.. code-block:: text

   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS fsa_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults
     goals   8 of 8   (599 cells added, 39 removed, 1 moved, 1151 nets rerouted)
     record  17 of 17 (excepted_endpoints 916, timed_endpoints 43038)
   antenna: pass, no marker in 31 rules   (start database, 1,023 s)
   antenna: pass, no marker in 31 rules   (ECO database, 969 s)
   path_ends: max paths end at 21511 pins, 0 of them not at a register, macro or port   (ECO, func)
   macro_slew: 2384 macro inputs at slow, worst u_parity1.u_low.u_macro/B_REN 0.419 ns, 70.4% of 0.5952, 0 over 90%   (ECO)
   hold_share: 756 hold buffers, 12345 um2 of 973340 um2 in 40436 cells, 1.27% (limit 10%)   (ECO)
   tready: the flush request meets the first stage 6.008 ns after the assertion edge, bound 15.200 ns
   LINK PROOF PASS

Every project check passed on both databases: floorplan, clock latency and
schedule (``clk_core`` 2.073 to 2.586 ns on the ECO database), hold-buffer
share, the four-state check, scan shift (with its own failing copies), shift
mode hold, ``in_tready`` on the netlist and its window, macro inputs at 90%
at every corner, path ends in both modes, the clear arcs at slow and fast and
the link proof.

Worst paths (sign-off, ECO database):

.. code-block:: text

   setup/func/slow      +0.8409 ns  u_parity0.u_high.u_macro/B_DOUT[7] to u_parity0.prd_data[39]/D
   hold/func/fast       +0.06513 ns u_config.arm_toggle/Q to u_stripe_seq.armed/D (0.22 ns uncertainty)
   recovery/func/slow   +2.72 ns    u_reset_core.stage3/Q to u_channel0.g_stage[6].content[60]/RESET_B
   removal/func/fast    +0.2552 ns  u_reset_nand.stage2/Q to u_channel1.ch_data[29]/RESET_B
   output_setup/func    +2.7997 ns  u_stripe_seq.seq_cmd_die[0]/Q to seq_cmd_die[0]
   latency: clk_core 5364 sinks, early minimum 2.073 ns, late maximum 2.586 ns
   latency: clk_core unscheduled 4968 sinks, nominal 2.182 to 2.418 ns, mean 2.341 ns, skew 0.235 ns
   latency: macro_pins  12 sinks, offset -0.117 ns (-0.147 to -0.098), scheduled -0.12 ns
   latency: read_data  384 sinks, offset +0.057 ns (-0.034 to +0.122), scheduled +0.10 ns
   latency: clk_cfg   940 sinks, nominal 1.983 to 2.392 ns, mean 2.330 ns, skew 0.408 ns

After the run, in the same clone and build folder:

.. code-block:: text

   make views, make check-views      exit 0: LEF 13 of 13, netlists 6 of 6, models 5 of 5, SDC 8 of 8
     liberty: ideal   578 port checks, largest difference +0.007 ns at seq_cmd_valid setup   (func, slow)
     liberty: driven  578 port checks, largest difference +0.149 ns at seq_cmd_ready setup   (func, slow)
   make cross-clock                  hold +0.0651 ns clk_cfg to clk_core, +0.1205 ns clk_core to clk_cfg at fast,
                                     setup +2.2430 ns or more at slow
   make clock-pins                   clk_core sg13g2_buf_1 5.5 fF 0.035 ns, clk_cfg sg13g2_buf_4 7.9 fF 0.042 ns,
                                     clk_in sg13g2_buf_16 62.2 fF 0.206 ns, clk_nand sg13g2_buf_16 54.7 fF 0.182 ns (slow)
   make schedule                     doc/clock_schedule.tsv and doc/clock_schedule_table.rst
   signoff run signoff/fsa.toml --release        SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff run signoff/fsa_eco1.toml --release   SIGNOFF PASS fsa_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40
     - Run 43
   * - Sign-off, start and ECO
     - PASS, FAIL (goals, record)
     - PASS, PASS
   * - ECO cells added, nets rerouted
     - 663, 1,321
     - 599, 1,151
   * - ECO hold buffers in ``5_8_fix``, diodes
     - 158, 18
     - 94, 0
   * - Excepted endpoints, start and ECO
     - 948, 950
     - 928, 916
   * - Setup slack at slow, start and ECO (ns)
     - +0.839, +0.844
     - +0.839, +0.841
   * - Hold slack at fast, start and ECO (ns)
     - +0.076, +0.081
     - +0.076, +0.065
   * - Placed cells, start and ECO
     - 39,862, 40,518
     - 39,862, 40,436
   * - Worst macro input at slow, start and ECO
     - 70.4%, 72.7%
     - 70.4%, 70.4%
   * - Hold-buffer share, ECO
     - 1.37%
     - 1.27%
   * - Power at the workload, start and ECO (mW)
     - 76.42, 76.44
     - 76.42, 76.44

Layout of run 43's ECO database:

.. image:: 43-eco1-routed.png


Not run
-------

The kit's extra DRC rules are not run at a release of over 10,000 cells.
``tests/formal/run.sh`` (the mutant proofs), ``tests/eco/wrong_copies.sh``
and ``make model`` were not run again on this RTL, which no run here
changed. Runs 41 and 42 ran in copies of earlier build folders and are
traces, not sign-offs. The start database still gets 18 more diodes at the
same parity inputs in each of its two slow-input rounds, because its diode
step has no scope.
