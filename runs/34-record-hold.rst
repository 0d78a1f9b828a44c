Run 34: record hold on run 33's start database
===============================================

Release 1.2's channel output mend judges a ``clk_nand`` cut one cycle after
``chan_reset`` rises, four ``clk_core`` edges after ``rst_nand_n`` falls. A
stripe's context counted as complete once its drain jobs had issued their last
word and its program statuses had been taken. A status taken at the second
edge after the fall therefore handed the record to ``clk_cfg`` before
``page_cut`` set the drain-failed bit of the die page that the reset cut
(doc/design_review.rst, N5). The mend (9ca65d3) makes a context complete only
when no channel holds a started die page of it that is neither taken in full
nor judged cut. ``channel_out`` brings out its page flag, and the ECO gates the
D inputs of ``u_stripe_seq.record_toggle`` and ``u_stripe_seq.record_sending``
with it, so no start cell is removed.

Run 34 made the change on a copy of run 33's routed start database, whose
``6_final.v`` has the same checksum as every start database since run 28, in
a working clone with the ECO stages run by ``make eco1-gds`` and
``signoff run signoff/fsa_eco1.toml`` by hand. It took three attempts.

The bench
---------

``reset_nand`` gains the part ``nand_cut_status``. The flash command sequencer
model reports a cut die's status at the fall, so that ``seq_sts_valid`` rises
after the next ``clk_core`` edge and is taken at the one after. Eight rounds
cut die 1's parity page from beat 2,073 on, with the fall in each eighth of
the ``clk_core`` period before an edge, and check that record word 2 reads
00030200. A round fails by itself when the status is not taken within two
``clk_core`` periods of the fall. On the patched RTL of 63fd8df, before the
mend:

.. code-block:: text

   CUT_STATUS phases 1 and 0: fall at 3922704.925 ns, 0.802 ns before a clk_core edge, status taken 9.499 ns after it, record word 2 00030200
   CUT_STATUS phases 4 and 1: fall at 3975688.675 ns, 1.780 ns before a clk_core edge, status taken 10.477 ns after it, record word 2 00030000
   CUT_STATUS phases 7 and 2: fall at 4028672.425 ns, 2.758 ns before a clk_core edge, status taken 11.455 ns after it, record word 2 00030200
   CUT_STATUS phases 2 and 3: fall at 4081656.175 ns, 3.736 ns before a clk_core edge, status taken 12.433 ns after it, record word 2 00030000
   ...
   4 of 8 rounds without the drain-failed bit of the cut die
   BENCH FAIL: 8 errors

With the mend all eight rounds read 00030200 and the twelve runs pass
(24.5 s of simulation in all, ``reset_nand`` 6.3 s). The same failure was seen
again from the committed bench of 9ca65d3 against the RTL of 63fd8df. Built
with the model's switch left off, every round fails on the two-period check,
which shows that the part cannot pass without reaching the case.

The mutant proofs of ``tests/formal/run.sh`` failed mutant 1's induction at
the harness invariant that a record being sent stays complete, because the
new page flag was a free input of the sequencer harness. The harness now lets
it rise only in the cycle after ``open_done``, as the channel does, and all
four mutants prove equivalent again (FORMAL PASS). The link proof passes on
the mended RTL.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edit
     - Result
   * - 1 (9ca65d3)
     - and3 of ``channel_started``, the page flag's Q and an xnor2 of the
       channel's context with the push pointer's Q, per channel
     - electrical failed: the page flag's Q net of channel 0 took a ninth
       load, and repair_design's fanout repair split it with a
       ``sg13g2_dlygate4sd3_1`` that drove the wire to the sequencer at
       1.744 ns at slow (limit 0.87 ns). Everything else passed.
   * - 2 (9231f6a)
     - the page flags and the push pointer read from their flops' free Q_N
       pins (xor2, nand2, nor2)
     - electrical failed again, 15 pins at slow, worst 1.649 ns. The patched
       synthesis shapes the channel-mend cones slightly differently, and
       channel 0's ``page_open`` and ``open_done`` nets gained a ninth load
       from them. The fanout repair split both with the same delay cell. All
       other 29 checks passed, goals 8 of 8 (611 added, 39 removed, 2
       resized, 1 moved, 1,215 nets rerouted).
   * - 3 (31862ee)
     - repair_design in the second session runs with the three delay cells
       excluded as well as ``sg13g2_buf_1`` and ``sg13g2_buf_2``
     - SIGNOFF PASS fsa_eco1, 30 passed. The fanout repair now splits with
       ``sg13g2_buf_4``, and no delay cell drives a fanout net. Only the
       second session ran again, on attempt 2's first session.

The edit of attempt 2, from the first session's log:

.. code-block:: text

   worst slack max 0.897                                   (start, change's constraints)
   worst slack min -0.038                                  (0.22 ns between clk_cfg and clk_core)
   eco1: u_channel0.page_open$_DFF_PN0_/D takes a cone of 6 cells (5 in run 33)
   eco1: u_channel1.drop_count\[0\]$_SDFFE_PP1P_/D takes a cone of 15 cells (13 in run 33)
   eco1: 446 cells added, 41 removed                       (424 in run 33)
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 656 touched nets routed, 188 kept nets moved by the router
   eco: slew 96, capacitance 0 violations                  (start of session 2)
   eco: u_channel0.page_open$_DFF_PN0_/Q (sg13g2_sdfrbp_1/Q) drives 280.0 fF for 300.0
   [INFO RSZ-0035] Found 7 fanout violations.
   [INFO RSZ-0038] Inserted 50 buffers in 28 nets.
   [INFO RSZ-0032] Inserted 106 hold buffers.
   eco: 298 touched nets routed, 80 kept nets moved by the router

Attempt 2's slew report at slow (``max_slew.rpt``):

.. code-block:: text

   ANTENNA_289/A                           0.870000    1.648632   -0.778632 (VIOLATED)
   eco1_cone_650__27964_/A                 0.870000    1.648632   -0.778632 (VIOLATED)
   u_drain.pb_rd_addr[15]$_DFFE_PN0P_/SCD    0.870000    1.637051   -0.767051 (VIOLATED)
   fanout25880/X                           0.870000    1.636953   -0.766953 (VIOLATED)
   eco1_cone_668__28122_/A                 0.870000    1.502658   -0.632658 (VIOLATED)
   fanout25867/X                           0.870000    1.493155   -0.623155 (VIOLATED)

``fanout25880`` and ``fanout25867`` are ``sg13g2_dlygate4sd3_1`` cells on
``u_channel0.open_done`` and ``u_channel0.page_open``. Run 33 also had five
delay cells from the fanout repair, all on short nets.

The change's size goals in signoff/fsa_eco1.toml follow the larger edit:
446 cells added by the first session, 22 more than in run 32 (the ten gates of
the record hold and 12 in the copied cones).

Sign-off of attempt 3 (``signoff run signoff/fsa_eco1.toml -j 7``, 04:18):

.. code-block:: text

   PASS  electrical   19 of 19 items passed   (worst slew _33939_/A1 0.7947 ns, at most 0.87)
   PASS  slack        42 of 42 items passed   (setup +0.89492 ns at slow, hold +0.082567 ns at fast)
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed     (611 added, 39 removed, 2 resized, 1 moved, 1200 nets rerouted)
   PASS  mutants      2 of 2 items passed     (29 of 30, 18 of 20; survivors 1, 94 and 106)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fsa_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

Its ``6_final.v`` has the md5 checksum 275d118bb54a6ae28679362a14ddcd04.
Run 35 repeats the change from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 34, attempt 3
   * - Setup slack, slow
     - +0.894 ns
     - +0.895 ns
   * - Hold slack, fast
     - +0.080 ns
     - +0.083 ns
   * - Worst transition, slow
     - 0.795 ns
     - 0.795 ns
   * - Placed cells
     - 39,204
     - 39,266
   * - Cell area
     - 965,620 um2
     - 966,297 um2
   * - Power at the workload
     - 76.377 mW
     - 76.382 mW
   * - Cells added, removed, resized, moved
     - 575, 39, 1, 1
     - 611, 39, 2, 1
   * - Nets rerouted
     - 1,119
     - 1,200
