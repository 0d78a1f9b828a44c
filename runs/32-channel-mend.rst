Run 32: channel output mend and the clk_cfg pin allowance
=========================================================

Release 1.2 gains the mend of two channel_out faults and two constraint
changes (doc/design_review.rst, N1 to N4) in the same patch and ECO as
functional change 1. The run was built in a clean clone of f62eaf3 with an
empty build folder: ``make gds NUM_CORES=8`` built the start database (12:01
to 14:05). Its ``6_final.v`` has the same checksum as run 28's
(f9f43c872fbea8a5cf3da71f2eb5730d). The clone was then brought to 82bb8a3,
which changes no input of the start database's stages, and ``make signoff
NUM_CORES=8`` ran from there (14:06). It applied the patches, synthesized the
patched RTL, ran both ECO sessions, the final report and the GDS (to 14:48),
and then the sign-off and the project's checks of both databases.

While ``make signoff`` judged the start database, ``signoff run
signoff/fsa_eco1.toml --record --only
size,placement,routing,power,slack,constrained,exceptions,frozen,goals,electrical``
ran on the ECO database. It wrote the fsa_eco1 rows of ``runs/signoff.csv``
and gave the goal figures. Its frozen check failed on the 25 changes of the
mend, which the clone's table did not list yet. The except list (23dc0f8), the
goals and the record (6ee93e0) were committed and pulled into the clone before
``make signoff`` reached the sign-off of fsa_eco1, so that sign-off judged
them. The clone was not brought forward after that.

The bench
---------

``reset_nand`` gains two parts. ``nand_short_pulse`` drops ``rst_nand_n`` for
1 to 9 ns at 32 phases near beat 201 and checks that no channel-0 beat leaves
before the next command is accepted and that the next die page arrives whole
and in order. ``nand_last_beat`` drops it 0 to 15 ns after beat 2,104 and
checks that the record reads 00030000. On the patched RTL of 5f181b0, before
the mend:

.. code-block:: text

   pulse of 3.0 ns at beat 205, 5.375 ns after the clk_nand edge and 4.268 ns before a clk_core edge:
     channel 0 sent 2 beats before die 0's command was accepted and 2104 beats in all,
     2104 of 2104 not the page's from beat 1
   record word 2 not 00030000 for a die page taken in full, rst_nand_n falling after its last beat
     at ns: 0.0 (00030100) 2.5 (00030100) 5.0 (00030100) 7.5 (00030100) 10.0 (00030100) 12.5 (00030100)
   BENCH FAIL: 10 errors

After the mend (1d43e1b) the twelve runs pass (25 s). The case of the fault
report itself, a 1 ns pulse 7.8 ns after the edge of beat 201, did not fail in
the bench before the mend, because its phase against ``clk_core`` differs from
the report's trace. Three other rounds of the sweep failed.

The edit
--------

.. code-block:: text

   eco: slew 0, capacitance 0 violations                  (start, change's constraints)
   worst slack min -0.038                                 (0.22 ns between clk_cfg and clk_core)
   eco1: 2 loads of u_channel0.in_valid moved behind the drop gate
   eco1: u_channel0.sent_toggle$_DFFE_PN0P_/D takes a cone of 16 cells
   eco1: 424 cells added, 41 removed
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: 623 touched nets routed, 143 kept nets moved by the router
   eco: slew 66, capacitance 1 violations                 (start of session 2)
   eco: u_channel0.open_done$_DFF_PN0_/Q (sg13g2_sdfrbp_1/Q) drives 361.1 fF for 300.0
   eco: 4 eco1_load_relief buffers
   [INFO RSZ-0038] Inserted 37 buffers in 21 nets.
   [INFO RSZ-0046] Found 145 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 106 hold buffers.
   eco: 276 touched nets routed, 81 kept nets moved by the router

The copied drop-count cones are 13 to 17 cells each, because the patched
synthesis builds the block condition from the FIFO's handshake flops again.
The new cut and page-open cones stand beside their target flops, some distance
from ``open_done`` and ``cut_judged``, so four drivers reached 85% of their
load limit and took a buffer. The second session's hold repair is larger than
run 31's (106 buffers for 5), since it meets the 0.22 ns uncertainty between
``clk_cfg`` and ``clk_core`` with its 0.1 ns margin.

Sign-off
--------

.. code-block:: text

   signoff run signoff/fsa.toml (in make signoff)
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   signoff run signoff/fsa_eco1.toml (in make signoff)
   PASS  equiv        6 of 6 items passed
   PASS  electrical   19 of 19 items passed   (worst slew _33939_/A1 0.7946 ns, at most 0.87)
   PASS  slack        42 of 42 items passed
   PASS  frozen       6 of 6 items passed
   PASS  goals        8 of 8 items passed     (575 added, 39 removed, 1 moved, 1119 nets rerouted)
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fsa_eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check is not applicable in the clone, which has no locked limits
beside it.

Worst paths (sign-off, ECO database):

.. code-block:: text

   setup/func/slow      +0.89436 ns  u_parity0.u_high.u_macro/B_DOUT[4] to u_parity0.prd_data[36]/D
   hold/func/fast       +0.080019 ns u_config.g_start_row[1].value[0]/Q to u_stripe_seq.next_row[8]/D
   recovery/func/slow   +2.6036 ns   u_reset_core.stage3/Q to u_channel0.g_stage[6].content[60]/RESET_B
   removal/func/fast    +0.25528 ns  u_reset_nand.stage2/Q to u_channel1.ch_data[29]/RESET_B
   output_setup/func    +2.794 ns    u_stripe_seq.seq_cmd_die[0]/Q to seq_cmd_die[0]

Paths between ``clk_cfg`` and ``clk_core`` with the change's constraints,
worst each way, from OpenSTA on the sign-off extraction of the record run
(``find_timing_paths -from [get_clocks A] -to [get_clocks B]``):

.. code-block:: text

   fast min clk_cfg to clk_core: slack 0.0800 ns, u_config.g_start_row[1].value[0] to u_stripe_seq.next_row[8]
   fast min clk_core to clk_cfg: slack 0.1338 ns, u_stripe_seq.g_context[1].tags[109] to u_config.g_store[0].record[205]
   slow max clk_cfg to clk_core: slack 2.9165 ns (data), 2.6036 ns (recovery)
   slow max clk_core to clk_cfg: slack 2.2247 ns, u_stripe_seq.push_pointer to u_config.g_store[0].record[178]

Run 31's worst hold path (``u_config.last_row_toggle`` to
``u_stripe_seq.last_row_pending``, +0.080 ns with 0.07 ns) now meets 0.22 ns.

Project checks on the ECO database (``make eco1-checks`` in ``make signoff``):
floorplan and scan 95 passed; clock latency all passed, but the table could
not be written (no ``build/flow/eco1`` folder yet), fixed in 8a8e64d and then
written by the same script by hand, all passed; hold-buffer share 1.30% (770
buffers); four-state check 7,055 samples, none unknown; scan shift clean on
all eight chains; ``in_tready`` on the netlist passed, window 6.106 ns for a
15.2 ns bound; shift-mode hold +0.171 and +0.144 ns; macro inputs worst
0.452 ns (76.0%) at slow, none over 90%; clear arcs passed at slow (worst setup
+0.094 ns into ``u_fill.write_data[4]``, hold +1.929 ns) and fast; LINK PROOF
PASS. ``make signoff`` exited 1 on the clock table alone.

``make views`` then built the views from this database. ``make check-views``
and a second ``make signoff`` of the same build at 8a8e64d were still running
when this record was written, and their results are not recorded here.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (run 32, as run 28)
     - Run 31
     - Run 32
   * - Setup slack, slow
     - +0.897 ns
     - +0.897 ns
     - +0.894 ns
   * - Hold slack, fast
     - +0.068 ns (0.07 ns)
     - +0.080 ns (0.07 ns)
     - +0.080 ns (0.22 ns between clk_cfg and clk_core, 0.07 ns elsewhere)
   * - Placed cells
     - 38,656
     - 38,901
     - 39,204
   * - Cell area
     - 959,290 um2
     - 961,371 um2
     - 965,620 um2
   * - Wire length
     - 3,020,990 um
     - 3,035,517 um
     - 3,057,198 um
   * - Power at the workload
     - 76.352 mW
     - 76.305 mW
     - 76.377 mW
   * - Static IR drop
     - 0.093%
     - 0.093%
     - 0.093%
   * - Cells added, removed, resized, moved
     -
     - 262, 22, 0, 1
     - 575, 39, 1, 1
   * - Nets rerouted
     -
     - 493
     - 1,119

Layout of the ECO database:

.. image:: 32-eco1-routed.png
