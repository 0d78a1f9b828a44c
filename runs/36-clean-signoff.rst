Run 36: make signoff from an untouched clean clone
==================================================

Run 36 builds release 1.2 from a clean clone of b2f50e8 with an empty build
folder. One ``make signoff NUM_CORES=8`` ran from 07:06 and exited 0 at
11:01, after 3 hours 54 minutes. Nothing in the clone was changed during the
run.

Timeline
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - start, synthesis of the start database and of the patched RTL
     - 07:06
   * - start database routed (``5_3_fillcell.odb``)
     - 08:15
   * - start database GDS
     - 09:27
   * - ECO database GDS
     - 10:13
   * - sign-off of both databases and the project's checks
     - to 11:01

Results
-------

.. code-block:: text

   signoff run -j 7 signoff/fsa.toml (signoff-start)
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run -j 7 signoff/fsa_eco1.toml (signoff-eco1)
   SIGNOFF PASS fsa_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The start database's ``6_final.v`` has the md5 checksum
f9f43c872fbea8a5cf3da71f2eb5730d and the ECO database's
275d118bb54a6ae28679362a14ddcd04, both the same as run 35's. Every figure and
every check item of both ``report.json`` files equals run 35's (compared item
by item; only the run times differ). The lock check is not applicable in the
clone, which has no locked limits beside it.

Sign-off of the ECO database:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed   (worst slew 0.7947 ns, at most 0.87)
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed     (29 of 30 and 18 of 20)
   PASS  goals        8 of 8 items passed     (611 added, 39 removed, 1 moved, 1200 nets rerouted)
   PASS  record       17 of 17 items passed
   figures: setup_slack_ns=0.89492 hold_slack_ns=0.082567 power_mw=76.382 excepted_endpoints=952

Project checks on the ECO database (``make eco1-checks`` in the run):
floorplan and scan 95 passed; clock latency and schedule all passed
(``clk_core`` 2.080 to 2.596 ns, unscheduled mean 2.351 ns, skew 0.245 ns,
macro pins -0.120 ns, read data +0.059 ns); the schedule table equals
``doc/clock_schedule.tsv``; hold-buffer share 1.30% (770 buffers); four-state
check 7,055 samples, none unknown; scan shift clean on all eight chains;
shift-mode hold +0.171 and +0.144 ns; ``in_tready`` on the netlist passed,
window 5.914 ns for a 15.2 ns bound; macro inputs 76.0% at slow, 58.6% at
typical, 55.6% at fast; clear arcs passed (setup +0.124 ns, hold +1.902 ns at
slow); LINK PROOF PASS. On the start database: floorplan 96 passed and every
check passed.

After the run, in the same build folder:

.. code-block:: text

   make cross-clock NUM_CORES=4
   slow max clk_cfg to clk_core (data):  slack 3.1176 ns
   slow max clk_cfg to clk_core (clear): slack 2.8036 ns
   slow max clk_core to clk_cfg (data):  slack 2.2248 ns
   fast min clk_cfg to clk_core (data):  slack 0.0826 ns, u_config.g_start_row[2].value[7] to u_stripe_seq.next_row[23]/D
   fast min clk_cfg to clk_core (clear): slack 0.2800 ns
   fast min clk_core to clk_cfg (data):  slack 0.1304 ns

   make clock-pins NUM_CORES=4
   clk_core sg13g2_buf_1 5.5 fF 0.035 ns, clk_cfg sg13g2_buf_4 7.9 fF 0.042 ns,
   clk_in sg13g2_buf_16 62.6 fF 0.207 ns, clk_nand sg13g2_buf_16 54.7 fF 0.182 ns (slow)

   make views NUM_CORES=4 and make check-views NUM_CORES=4: exit 0
   LEF 13 of 13, netlists 6 of 6 (307 antenna diodes), the five timing models
   (ideal edges within 0.006 ns of flat timing, driven up to +0.150 ns at
   seq_cmd_ready setup in the func and shift models at slow, the func check's
   allowance), SDC views largest difference 0.0000 ns

   signoff run -j 6 signoff/fsa.toml --release --out /var/cache/rel36-fsa
   SIGNOFF PASS fsa: 29 passed
   signoff run -j 5 signoff/fsa_eco1.toml --release --out /var/cache/rel36-eco1
   SIGNOFF PASS fsa_eco1: 30 passed

Layout of the ECO database:

.. image:: 36-eco1-routed.png
