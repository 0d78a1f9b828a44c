Run 35: one make signoff with the record hold
=============================================

Run 35 builds release 1.2 with the record hold of run 34 (doc/design_review.rst,
N5) from an empty build folder. A clean clone of 9231f6a ran one ``make signoff
NUM_CORES=8`` from 02:26. At 03:25, while the start database was in its
detailed routing and before any ECO session had run, the clone was brought to
31862ee with ``git pull``. That commit changes only ``flow/fsa/eco1_fix.tcl``,
the ECO's second session, which run 34's second attempt had shown to fail
electrical. No other file changed during the run, and make read the new
script when it reached that session. The run ended at 06:33 and exited 0, after 4 hours 7
minutes (run 33 took 5 hours 2 minutes).

Since 20c4727, ``make signoff`` judges the start database while the ECO is
built on it: ``signoff-start`` and ``signoff-eco1`` run as two jobs of one
sub-make, each sign-off on seven cores, and the flow stages keep one make job
each with NUM_CORES threads.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - start, synthesis of the start database and of the patched RTL
     - 02:26
   * - clone brought to 31862ee
     - 03:25
   * - start database routed (``5_3_fillcell.odb``)
     - 03:27
   * - start database final and GDS
     - 04:38 and 04:48
   * - ECO sessions ``5_7_eco1`` and ``5_8_fix``
     - 04:47 to 05:42 (GDS)
   * - sign-off of the start database and its checks
     - 04:48 to 05:15, checks to 05:32
   * - sign-off of the ECO database and its checks
     - 05:43 to 06:18, checks to 06:33

Results
-------

.. code-block:: text

   signoff run -j 7 signoff/fsa.toml (signoff-start)
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run -j 7 signoff/fsa_eco1.toml (signoff-eco1)
   SIGNOFF PASS fsa_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The start database's ``6_final.v`` has the md5 checksum
f9f43c872fbea8a5cf3da71f2eb5730d, as in runs 28, 32 and 33. The ECO
database's ``6_final.v`` has 275d118bb54a6ae28679362a14ddcd04, the
same as run 34's third attempt, and every check item of its sign-off reads the
same as run 34's. The start database's sign-off gives run 33's figures
(setup +0.89664 ns, hold +0.067869 ns, mutant survivors 1, 19, 94 and 107).
The lock check is not applicable in the clone, which has no locked limits
beside it.

Sign-off of the ECO database (``signoff run -j 7 signoff/fsa_eco1.toml`` in
``make signoff``):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed   (worst slew _33939_/A1 0.7947 ns, at most 0.87)
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed     (29 of 30 and 18 of 20; survivors 1, 94 and 106)
   PASS  goals        8 of 8 items passed     (611 added, 39 removed, 1 moved, 1200 nets rerouted)
   PASS  record       17 of 17 items passed
   figures: setup_slack_ns=0.89492 hold_slack_ns=0.082567 power_mw=76.382 excepted_endpoints=952

Worst paths (sign-off, ECO database):

.. code-block:: text

   setup/func/slow      +0.89492 ns  u_parity0.u_high.u_macro/B_DOUT[7] to u_parity0.prd_data[39]/D
   hold/func/fast       +0.082567 ns u_config.g_start_row[2].value[7]/Q to u_stripe_seq.next_row[23]/D
   recovery/func/slow   +2.8036 ns   u_reset_core.stage3/Q to u_channel0.g_stage[6].content[60]/RESET_B
   removal/func/fast    +0.25519 ns  u_reset_nand.stage2/Q to u_channel1.ch_data[29]/RESET_B
   output_setup/func    +2.785 ns    u_stripe_seq.seq_cmd_die[0]/Q to seq_cmd_die[0]
   output_hold/fast     +0.13925 ns  u_channel1.ch_data[20]/Q to ch1_data[20]
   slew, worst pin      0.7947 ns    _33939_/A1 at slow (at most 0.87)

Paths between ``clk_cfg`` and ``clk_core`` (``make cross-clock`` on run 34's
ECO database and its sign-off extraction, whose ``6_final.v`` is run 35's):

.. code-block:: text

   slow max clk_cfg to clk_core (data, 85 endpoints): slack 3.1176 ns, u_reset_core.stage3 to u_stripe_seq.seq_cmd_row[10]/D
   slow max clk_cfg to clk_core (clear, 4232 endpoints): slack 2.8036 ns, u_reset_core.stage3 to u_channel0.g_stage[6].content[60]/RESET_B
   slow max clk_core to clk_cfg (data, 861 endpoints): slack 2.2248 ns, u_stripe_seq.push_pointer to u_config.g_store[0].record[178]/D
   fast min clk_cfg to clk_core (data, 85 endpoints): slack 0.0826 ns, u_config.g_start_row[2].value[7] to u_stripe_seq.next_row[23]/D
   fast min clk_cfg to clk_core (clear, 4232 endpoints): slack 0.2800 ns, u_reset_cfg.stage3 to u_stripe_seq.arm_toggle/RESET_B
   fast min clk_core to clk_cfg (data, 861 endpoints): slack 0.1304 ns, u_stripe_seq.g_context[1].tags[68] to u_config.g_store[2].record[164]/D

Clock (``tests/clock/latency.tcl`` in ``make eco1-checks``):

.. code-block:: text

   latency: clk_core 5364 sinks, early minimum 2.080 ns, late maximum 2.596 ns
   latency: clk_core unscheduled 4968 sinks, nominal 2.190 to 2.434 ns, mean 2.351 ns, skew 0.245 ns
   latency: macro_pins  12 sinks, offset -0.120 ns (-0.144 to -0.085), scheduled -0.12 ns
   latency: read_data  384 sinks, offset +0.059 ns (-0.038 to +0.121), scheduled +0.10 ns
   latency: clk_cfg   940 sinks, nominal 1.984 to 2.392 ns, mean 2.331 ns, skew 0.408 ns
   latency: clk_in   1325 sinks, nominal 0.733 to 0.891 ns, mean 0.862 ns, skew 0.159 ns
   latency: clk_nand  166 sinks, nominal 0.663 to 0.736 ns, mean 0.685 ns, skew 0.073 ns
   latency: all passed

Clock pins (``make clock-pins`` on run 34's ECO database, as above):

.. code-block:: text

   clock_pins: clk_core sg13g2_buf_1 load 5.5 fF, rising transition 0.035 ns   (fast: 5.1 fF, 0.014 ns)
   clock_pins: clk_cfg sg13g2_buf_4 load 7.9 fF, rising transition 0.042 ns    (fast: 7.5 fF, 0.017 ns)
   clock_pins: clk_in sg13g2_buf_16 load 62.6 fF, rising transition 0.207 ns   (fast: 55.0 fF, 0.077 ns)
   clock_pins: clk_nand sg13g2_buf_16 load 54.7 fF, rising transition 0.182 ns (fast: 48.9 fF, 0.069 ns)

Project checks
--------------

On the start database (``signoff-start`` in ``make signoff``, 05:15 to
05:32): floorplan 96 passed; clock latency and schedule all passed (clk_core
2.078 to 2.589 ns, unscheduled skew 0.246 ns); hold-buffer share 1.12% (659
buffers); four-state check 6,984 samples, none unknown; scan shift clean on
all eight chains, and with ``rst_core_n`` low every ``clk_core`` chain and the
``clk_cfg`` chain miss, as they must; shift-mode hold +0.171 and +0.144 ns;
``in_tready`` at a core reset on the netlist passed; macro inputs worst
0.452 ns (76.0%) at slow, none over 90%. The figures are run 33's.

On the ECO database (``make eco1-checks`` in ``signoff-eco1``): floorplan
and scan 95 passed; clock latency and schedule all passed, table
written; hold-buffer share 1.30% (770 buffers); four-state check 7,055
samples, none unknown; scan shift clean on all eight chains (7,783 flops:
1,067, 1,072, 1,071, 1,072, 940, 1,325, 166 and 1,070); shift-mode hold
+0.171 and +0.144 ns; ``in_tready`` on the netlist passed, window 5.914 ns
for a 15.2 ns bound; macro inputs 0.452 ns (76.0%) at slow, 58.6% at typical,
55.6% at fast, none over 90%; clear arcs passed at slow (worst setup
+0.124 ns into ``u_fill.write_data[4]``, hold +1.902 ns) and at fast (hold
+0.459 ns); LINK PROOF PASS.

Outside ``make signoff``, at 9ca65d3 or later: ``tests/formal/run.sh`` proves
the four mutants equivalent (FORMAL PASS), ``eco/formal/run.sh`` passes
(LINK PROOF PASS), and ``tests/eco/wrong_copies.sh`` finds every wrong copy
failing its named runs ("wrong copies: all as expected").

Views
-----

``make views`` and ``make check-views`` ran on run 34's ECO database in its
working clone (04:38 to 05:27), whose ``6_final.v`` has the same checksum as
run 35's. Every view read back passed: LEF 13 of 13 (333 pins, antenna areas
on 173 gate and 150 diffusion pins), netlists 6 of 6, the five timing models
(ideal edges within 0.006 ns of flat timing, up to +0.150 ns at
``seq_cmd_ready`` setup with the ``sg13g2_buf_2`` driver in the func model at
slow, at the check's allowance) and the SDC views (largest difference
0.0000 ns). They were not rebuilt from run 35's own folder.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (runs 33 and 35)
     - Run 33
     - Run 35
   * - Setup slack, slow
     - +0.897 ns
     - +0.894 ns
     - +0.895 ns
   * - Hold slack, fast
     - +0.068 ns (0.07 ns)
     - +0.080 ns
     - +0.083 ns
   * - Placed cells
     - 38,656
     - 39,204
     - 39,266
   * - Cell area
     - 959,290 um2
     - 965,620 um2
     - 966,297 um2
   * - Power at the workload
     - 76.352 mW
     - 76.377 mW
     - 76.382 mW
   * - Static IR drop
     - 0.093%
     - 0.093%
     - 0.093%
   * - Cells added, removed, resized, moved
     -
     - 575, 39, 1, 1
     - 611, 39, 2, 1
   * - Nets rerouted
     -
     - 1,119
     - 1,200

Layout of the ECO database:

.. image:: 35-eco1-routed.png

Not run: ``signoff run --release`` on either database.
