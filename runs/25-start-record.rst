Run 25: the record of the clock flow's database
================================================

Run 24 (a clean clone of 980b54d, ``make signoff NUM_CORES=8``) ended SIGNOFF
FAIL on the ``record`` check alone, because ``excepted_endpoints`` read 948
against 940 in runs/signoff.csv, which still held run 21's figures (release
1.1). Run 25 traces those eight endpoints and then records run 24's database.

The eight endpoints
-------------------

Sign-off's timing audit (``timing/func/slow_1p08V_125C/audit.tsv``) counts the
endpoints that each exception covers. Run 21 and run 24 differ at two lines of
flow/fsa/func.sdc, both on the reset ports, and at no other exception:

.. list-table::
   :header-rows: 1

   * - Constraint (func.sdc line)
     - Run 21
     - Run 24
   * - ``set_max_delay 8.695 -from rst_core_n rst_cfg_n`` (131)
     - 12
     - 16
   * - ``set_false_path -hold`` from the four reset ports (133)
     - 18
     - 22

The four new timed pins are ``ANTENNA_193/A`` to ``ANTENNA_196/A``. In run 24
they are antenna diodes on net18039, the output of ``wire18041``, which buffers
``rst_core_n`` ahead of the core synchronizer and its test-mode multiplexer.
In run 21 that net had no diode (its diode ``ANTENNA_140`` sat on the port net
itself, as ``ANTENNA_134`` does in run 24). The clock flow of 731ba18 routes the
reset net on another track, and antenna repair put four diodes on it. Each
diode input is a timed endpoint covered by both exceptions, so the count rose
by four in each of the two modes. No exception, constraint or reset path
changed.

Record
------

``signoff run signoff/fsa.toml --record`` in a clone of ad408a4 on run 24's
database (08:12): SIGNOFF PASS fsa, 29 passed, and 15 figures written to
runs/signoff.csv. Run 24's database is therefore the start database of the
functional change that follows.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.1)
     - Run 24, recorded by run 25
   * - setup_slack_ns
     - 0.8199
     - 0.8966
   * - hold_slack_ns
     - 0.0616
     - 0.0679
   * - excepted_endpoints
     - 940
     - 948
   * - timed_endpoints
     - 43,156
     - 43,160
   * - power_mw
     - 75.90
     - 76.35
   * - cell_area_um2
     - 958,529
     - 959,291
   * - wire_length_um
     - 3,046,180
     - 3,020,990
