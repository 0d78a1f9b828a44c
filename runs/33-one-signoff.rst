Run 33: release 1.2 from one make signoff
=========================================

A clean clone of d396b29 with an empty build folder ran ``make signoff
NUM_CORES=8`` once, from 18:11 to 23:13, and exited 0. It built the start
database (``make gds``, to 20:41), applied the patches, synthesized the
patched RTL, ran both ECO sessions, the final report and the GDS (to 21:35),
and then ran the sign-off and the project's checks of both databases. The
clone was not changed during the run. No input of any stage differs from run
32's: the start database's ``6_final.v`` has the same checksum as runs 28 and
32 (f9f43c872fbea8a5cf3da71f2eb5730d), and the ECO's edit and repair logs
list the same cells and nets as run 32's. The ECO database's ``6_final.v`` has
the checksum 49c9d219fd7587ec4d6147d8466e551d. The realized clock schedule
is the same as run 32's, line for line, so ``doc/clock_schedule.tsv`` stays.

Beside ``make signoff``, in the same clone, ``signoff run signoff/fsa.toml
--release -j 6`` ran on the start database (20:43 to 21:12) and ``signoff run
signoff/fsa_eco1.toml --release -j 6`` on the ECO database (21:38 to 22:14),
each with its own ``--out`` folder. ``make views NUM_CORES=4`` then built the
views from the ECO database, and ``make check-views NUM_CORES=4`` read them
back (section Views).

The edit
--------

.. code-block:: text

   eco1: 35 cells without a load removed, 38 empty nets removed
   eco1: 424 cells added, 41 removed
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 623 touched nets routed, 143 kept nets moved by the router
   eco: slew 66, capacitance 1 violations                 (start of session 2)
   eco: 4 eco1_load_relief buffers
   [INFO RSZ-0038] Inserted 37 buffers in 21 nets.
   [INFO RSZ-0046] Found 145 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 106 hold buffers.
   eco: 276 touched nets routed, 81 kept nets moved by the router

Sign-off
--------

.. code-block:: text

   signoff run signoff/fsa.toml (in make signoff)
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/fsa_eco1.toml (in make signoff)
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fsa_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

   signoff run signoff/fsa.toml --release -j 6 --out ...
   figures: setup_slack_ns=0.89664 hold_slack_ns=0.067869 power_mw=76.352 excepted_endpoints=948
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/fsa_eco1.toml --release -j 6 --out ...
   PASS  goals        8 of 8 items passed   (575 added, 39 removed, 1 moved, 1119 nets rerouted)
   figures: setup_slack_ns=0.89436 hold_slack_ns=0.080019 power_mw=76.377 excepted_endpoints=952
   SIGNOFF PASS fsa_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no locked limits
beside it. At ``--release`` the drc check runs the kit's main rules and not its
extra rules, which it does not run for a release of over 10,000 cells, and it
does not check density. The mutant survivors of the start database are 1, 19,
94 and 107.

Worst paths (sign-off, ECO database):

.. code-block:: text

   setup/func/slow      +0.89436 ns  u_parity0.u_high.u_macro/B_DOUT[4] to u_parity0.prd_data[36]/D
   hold/func/fast       +0.080019 ns u_config.g_start_row[1].value[0]/Q to u_stripe_seq.next_row[8]/D
   recovery/func/slow   +2.6036 ns   u_reset_core.stage3/Q to u_channel0.g_stage[6].content[60]/RESET_B
   removal/func/fast    +0.25528 ns  u_reset_nand.stage2/Q to u_channel1.ch_data[29]/RESET_B
   output_setup/func    +2.794 ns    u_stripe_seq.seq_cmd_die[0]/Q to seq_cmd_die[0]
   output_hold/fast     +0.13938 ns  u_channel1.ch_data[20]/Q to ch1_data[20]
   slew, worst pin      0.7946 ns    _33939_/A1 at slow (at most 0.87)

Paths between ``clk_cfg`` and ``clk_core`` (``make cross-clock`` in the clone
at 817bc44, on the extraction of ``make signoff``'s fsa_eco1 sign-off; the
same script by hand on the ``--release`` run's extraction gave the same
figures):

.. code-block:: text

   slow max clk_cfg to clk_core (data, 85 endpoints): slack 2.9165 ns, u_reset_core.stage3 to u_stripe_seq.seq_cmd_row[10]/D
   slow max clk_cfg to clk_core (clear, 4232 endpoints): slack 2.6036 ns, u_reset_core.stage3 to u_channel0.g_stage[6].content[60]/RESET_B
   slow max clk_core to clk_cfg (data, 861 endpoints): slack 2.2247 ns, u_stripe_seq.push_pointer to u_config.g_store[0].record[178]/D
   fast min clk_cfg to clk_core (data, 85 endpoints): slack 0.0800 ns, u_config.g_start_row[1].value[0] to u_stripe_seq.next_row[8]/D
   fast min clk_cfg to clk_core (clear, 4232 endpoints): slack 0.2892 ns, u_reset_cfg.stage3 to u_stripe_seq.arm_toggle/RESET_B
   fast min clk_core to clk_cfg (data, 861 endpoints): slack 0.1338 ns, u_stripe_seq.g_context[1].tags[109] to u_config.g_store[0].record[205]/D

No path from ``clk_core`` ends at a ``clk_cfg`` clear pin.

Clock (``tests/clock/latency.tcl`` in ``make eco1-checks``):

.. code-block:: text

   latency: clk_core 5364 sinks, early minimum 2.079 ns, late maximum 2.593 ns
   latency: clk_core unscheduled 4968 sinks, nominal 2.188 to 2.434 ns, mean 2.351 ns, skew 0.245 ns
   latency: macro_pins  12 sinks, offset -0.120 ns (-0.144 to -0.085), scheduled -0.12 ns
   latency: read_data  384 sinks, offset +0.058 ns (-0.038 to +0.119), scheduled +0.10 ns
   latency: clk_cfg   940 sinks, nominal 1.981 to 2.390 ns, mean 2.325 ns, skew 0.408 ns
   latency: clk_in   1325 sinks, nominal 0.733 to 0.891 ns, mean 0.862 ns, skew 0.159 ns
   latency: clk_nand  166 sinks, nominal 0.663 to 0.736 ns, mean 0.685 ns, skew 0.073 ns
   latency: all passed

Clock pins (``make clock-pins`` in the clone at 817bc44, as above):

.. code-block:: text

   clock_pins: clk_core sg13g2_buf_1 load 5.5 fF, rising transition 0.035 ns   (fast: 5.1 fF, 0.014 ns)
   clock_pins: clk_cfg sg13g2_buf_4 load 7.1 fF, rising transition 0.040 ns    (fast: 6.8 fF, 0.016 ns)
   clock_pins: clk_in sg13g2_buf_16 load 62.6 fF, rising transition 0.207 ns   (fast: 55.0 fF, 0.077 ns)
   clock_pins: clk_nand sg13g2_buf_16 load 54.7 fF, rising transition 0.182 ns (fast: 48.9 fF, 0.069 ns)

Project checks
--------------

On the start database (in ``make signoff``): floorplan 96 passed; clock
latency and schedule all passed; hold-buffer share 1.12% (659 buffers);
four-state check 6,984 samples, none unknown; scan shift clean on all eight
chains, and with ``rst_core_n`` low every ``clk_core`` chain and the
``clk_cfg`` chain miss, as they must; shift-mode hold +0.171 and +0.144 ns;
``in_tready`` at a core reset on the netlist passed; macro inputs worst
0.452 ns (76.0%) at slow, none over 90%.

On the ECO database (``make eco1-checks`` in ``make signoff``): floorplan and
scan 95 passed; clock latency and schedule all passed, table written;
hold-buffer share 1.30% (770 buffers); four-state check 7,055 samples, none
unknown; scan shift clean on all eight chains (7,783 flops: 1,067, 1,072,
1,071, 1,072, 940, 1,325, 166 and 1,070); shift-mode hold +0.171 and
+0.144 ns; ``in_tready`` on the netlist passed, window 6.106 ns for a
15.2 ns bound; macro inputs 0.452 ns (76.0%) at slow, 58.6% at typical, 55.6%
at fast, none over 90%; clear arcs passed at slow (worst setup +0.094 ns into
``u_fill.write_data[4]``, hold +1.929 ns) and at fast (hold +0.466 ns); LINK
PROOF PASS. ``make signoff`` exited 0.

Views
-----

``make views NUM_CORES=4`` built the views from the ECO database (22:58 to
23:13). The first ``make check-views NUM_CORES=4`` at d396b29 passed the LEF
(13 of 13, 333 pins), both netlists at every corner, the flat port timing of
all five models, four of the five Liberty models and all eight SDC sessions,
and failed one check:

.. code-block:: text

   liberty: shift mode, wrapper .../fsa_top_shift_fast.v with 54 ports
   liberty: ideal   618 port checks, largest difference +0.055 ns at rst_core_n hold
   liberty: FAIL ideal 1 port checks differ from flat timing beyond 0.020 ns: rst_core_n hold +0.055 ns

The flat session reads the mode's SDC, whose 0.22 ns of hold uncertainty
between ``clk_cfg`` and ``clk_core`` applies to ``rst_core_n`` (timed
against ``clk_core`` in shift) into the ``clk_cfg`` capture, while the
model's session set only each clock's own 0.07 ns. From 325ff7a the model's
session applies the SDC's uncertainty lines between clocks too, and fails on
a line that it cannot parse (seen on a copy with ``-rise_from``). The clone was
brought to 325ff7a, which changes only ``tests/views``, ``flow/lib``, the
Makefile's report targets and documents, and ``make check-views
NUM_CORES=4`` ran again on the same views:

.. code-block:: text

   lef: 13 passed, 0 failed                               (333 pins, antenna areas on 173 and 150 pins)
   netlist: pass                                          (6 of 6: fsa.v and fsa_physical.v at slow, fast, typ)
   liberty: func slow   ideal +0.005 ns, driven +0.150 ns at seq_cmd_ready setup (allowed 0.020 and 0.150)
   liberty: func fast   ideal -0.006 ns, driven +0.033 ns
   liberty: func typ    ideal -0.006 ns, driven +0.073 ns
   liberty: shift slow  ideal +0.005 ns, driven +0.150 ns (allowed 0.020 and 0.250)
   liberty: shift fast  ideal -0.006 ns, driven +0.033 ns
   sdc: pass                                              (8 of 8, largest difference 0.0000 ns)
   make check-views: exit 0

The func model at slow meets the driven allowance of 0.150 ns with nothing to
spare.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run 33)
     - Run 32
     - Run 33
   * - Setup slack, slow
     - +0.897 ns
     - +0.894 ns
     - +0.894 ns
   * - Hold slack, fast
     - +0.068 ns (0.07 ns)
     - +0.080 ns (0.22 ns between clk_cfg and clk_core, 0.07 ns elsewhere)
     - +0.080 ns (the same)
   * - Placed cells
     - 38,656
     - 39,204
     - 39,204
   * - Cell area
     - 959,291 um2
     - 965,620 um2
     - 965,620 um2
   * - Wire length
     - 3,020,986 um
     - 3,057,198 um
     - 3,057,198 um
   * - Power at the workload
     - 76.352 mW
     - 76.377 mW
     - 76.377 mW
   * - Static IR drop
     - 0.093%
     - 0.093%
     - 0.093%
   * - Cells added, removed, resized, moved
     -
     - 575, 39, 1, 1
     - 575, 39, 1, 1
   * - Nets rerouted
     -
     - 1,119
     - 1,119

Layout of the ECO database (the same picture as run 32's, bit for bit):

.. image:: 33-eco1-routed.png
