===========================================================
Runs 22 and 23: the clk_core tree at target before routing
===========================================================

Run 22 rebuilt the CTS and route stages from run 15's placement four times,
each with a further change to the clock scripts (22a to 22d). It ran in a
clone of ef5a828 with 4 threads. The build folder started from run 15's
stage 1 to 3 files, copied in stage order, so make rebuilt only
``4_cts.odb`` and the routed block. Run 22a's ``4_1_cts.odb`` equals run 15's
byte for byte, and runs 22c and 22d change the trunk itself. Every run was
judged at global route (``5_1_grt``) and, except 22c, on the extraction of the
routed block before any trim, made as the repair stage's first session makes
it. Of the repair stage, only the first session ran, once, on run 22d's
block. Sign-off was not run.

Causes
======

The placement estimate gives every clock net one pair of wire values, fitted
on the short leaf nets. The long trunk nets route on Metal4 and Metal5, so the
estimate puts ``clk_core_port_out`` at 2,913 ohm against 1,064 ohm extracted
in run 15, and that one net makes every tap about 0.14 ns too late on the
estimate.
No other single pair fits either. With 0.98 ohm/um and 0.200 fF/um on every
clock net, run 15's taps under nodes 2 and 3 still came out 0.20 ns later than
extracted and tap 6 0.11 ns earlier. The error follows each net's route: the
estimate puts node 2 0.170 ns from the root buffer and the extraction 0.107
ns, while node 0 is 0.27 ns away in both. Run 16's global-route correction
sees the routes, so it was kept.

Antenna repair caused run 16's late macro branches. A global route of run
16's CTS database alone took ``clk_core_macro_root_out`` south through the
channel between the central macro pairs (x = 1,200 um), as in run 15. In the
route stage, antenna repair put eight diodes on the net, whose loads were the
small first cells of the macro chains, and the incremental route that followed
went round the west end of the west pair at x = 417 um. In runs 15 and 16,
antenna repair put diodes only on trunk nets that ended at small cells (the
macro root 12 and 8 times, nodes 0 and 1 once each at a buf_4 of a tap chain).
Nets that ended at buf_16 inputs got none.

The channel itself is the weak point of one macro root. In run 22c, where
the taps moved between nodes, the first global route of the route stage
already took the macro root round the east end of the east pair, with no
diode on it (832 fF, 0.89 ns of wire, a 1.76 ns edge at
``clk_core_macro2_entry_24943/A``). The branches came out 2.338 to 3.174 ns,
and hold at global route was -0.613 ns.

Quarters of the taps by position hung tap 6, which stands south of the east
macro pair, on node 1 north of it. That net ran 1.9 mm round the pair's east
end in runs 15, 16, 22a and 22b. It carried the worst trunk edge at global
route in runs 15, 22a and 22b (0.616 to 0.730 ns at tap 6), and tap 6 was the
tap whose extraction differed most from its global route (0.10 to 0.26 ns
early).

The timing repair of the CTS stage timed the placement estimate, on which
run 16's corrected taps stand up to 0.55 ns apart. In run 16 it added 109 hold
buffers more than in run 15, for a skew that the routed block does not have.

What no estimate before routing sees is the detailed route of the nets that
every tap shares. The wire of ``clk_core_port_out`` and the root buffer, whose
delay follows the load of ``clk_core_root_out``, took 0.45 to 0.48 ns
together on the global routes of runs 15, 16, 22a and 22b, and 0.373 to 0.455
ns on their extractions. The port net itself extracted at 367 fF in run 15
(844 um on Metal5) and at 259 fF in run 22a (502 um on Metal3), at about the
same length, against 304 and 292 fF on the global routes. So the taps' mean
moved by -0.02 to -0.14 ns from global route to extraction, a shift common
to every tap.

Fix
===

``clock_offsets.tcl`` and ``clock_schedule.tcl`` size the chains on the
placement estimate plus each sink's difference between a global route and the
estimate, as in run 16, kept at the slow and the fast corner. Each tap's
chain now stands behind the tap and drives its tree, and each macro branch's
chain stands between a new buf_16 at the end of the macro root net and the
branch buffer, so that every trunk net ends at a buf_16 input. Once the
chains are in, the session routes the block globally again and takes out a
chain cell or adds one where a tap or branch is more than 0.025 ns off.
buf_8 joins the chain cells, because behind a tap it adds 0.10 ns, as
little as any buffer there, where buf_4 adds 0.14 ns.

``clock_repair.tcl`` times each tap, macro branch and the clk_cfg drive
buffer with its estimated delay plus the mean correction of its sinks
(``set_assigned_delay`` at both corners), so the repair of the CTS stage sees
the corrected clock. The assignment is never written out, and
``4_cts.sdc`` holds no assigned delay. For the taps under nodes 2 and 3 the
assigned delay is negative (down to -0.15 ns), because the correction of the
whole trunk above a tap is put on that one arc, and the timer adds it as
given.

``clock_trunk.tcl`` moves a node that falls inside a macro to the macro's
nearest edge, where the placer put it anyway, and hangs each tap on the node
that it reaches with the shortest wire round the macros (tap 6 on node 0, tap
1 on node 1). The macros get two roots, one north and one south of the
middle. The north root hangs on the port buffer and the south root on node 0,
so no trunk net uses the channel between the central pairs.

Results
=======

From ``clock_split.tcl`` on run 22d, at global route and then on the
extraction of the routed block::

   clock split: taps 2.315 to 2.418 ns, mean 2.365 ns, 3 of 16 off 2.35 by more than 0.04 ns
   clock split: macro branches 4 of 8 off 2.23 by more than 0.04 ns
   clock split: taps 2.181 to 2.375 ns, mean 2.279 ns, 9 of 16 off 2.35 by more than 0.04 ns
   clock split: macro branches 7 of 8 off 2.23 by more than 0.04 ns

The same lines for run 15's global route::

   clock split: taps 2.048 to 2.507 ns, mean 2.165 ns, 15 of 16 off 2.35 by more than 0.04 ns
   clock split: macro branches 8 of 8 off 2.23 by more than 0.04 ns

The CTS stage's repair, from ``4_2_schedule.log``::

   run 15   [INFO RSZ-0032] Inserted 373 hold buffers.
   run 22d  [INFO RSZ-0032] Inserted 351 hold buffers.

The table counts a tap or branch within 0.05 ns of its target (2.35 and
2.23 ns).

.. list-table::
   :header-rows: 1

   * - Slow corner, nominal
     - Run 15
     - Run 22a
     - Run 22b
     - Run 22d
   * - changes
     - none
     - global-route correction, trunk nets end at buf_16, assigned delays
     - and a second global route
     - and taps regrouped, two macro roots
   * - taps at global route
     - 2.048 to 2.507 ns, 1 of 16 within 0.05
     - 2.255 to 2.506 ns, 10 of 16
     - 2.275 to 2.384 ns, 13 of 16
     - 2.315 to 2.418 ns, 15 of 16
   * - taps extracted, before trim
     - 2.038 to 2.408 ns, mean 2.146, 1 of 16
     - 2.084 to 2.367 ns, mean 2.239, 1 of 16
     - 2.078 to 2.297 ns, mean 2.221, 0 of 16
     - 2.181 to 2.375 ns, mean 2.279, 7 of 16
   * - macro branches at global route, for 2.23 ns
     - 1.994 to 2.045 ns
     - 2.233 to 2.295 ns
     - 2.166 to 2.302 ns
     - 2.229 to 2.334 ns
   * - macro branches extracted
     - 2.021 to 2.057 ns
     - 2.164 to 2.221 ns
     - 2.069 to 2.177 ns
     - 2.061 to 2.236 ns (north 2.170 to 2.236, south 2.061 to 2.072)
   * - setup and hold slack at global route
     - +0.961, +0.013 ns
     - +0.829, +0.051 ns
     - +0.812, +0.007 ns
     - +0.935, +0.053 ns
   * - hold buffers, CTS stage and global route
     - 373 and 46
     - 346 and 119
     - 342 and 29
     - 351 and 35
   * - clock delay cells (and entry buffers)
     - 154
     - 223 (8)
     - 217 (8)
     - 190 (8)
   * - worst trunk edge, global route
     - 0.616 ns, tap 6's chain
     - 0.730 ns, tap 6
     - 0.689 ns, tap 6
     - 0.599 ns, node 0
   * - worst trunk edge, extracted
     - 0.569 ns, node 0
     - 0.536 ns, node 0
     - 0.587 ns, node 0
     - 0.586 ns, node 0
   * - antenna diodes on trunk nets
     - 12
     - 0
     - 0
     - 0

Run 16 had 13 of 16 taps within 0.05 ns on its extraction and its macro branches 0.17 to 0.75 ns late. Run 22c reached
global route only: taps 2.288 to 2.423 ns, macro branches 2.338 to 3.174 ns,
hold -0.613 ns. Its route stage was stopped.

Run 22d's routed block is the best of the four. At global route 15 of 16
taps and 5 of 8 branches lie within 0.05 ns, no trunk net carries a diode,
and the CTS stage and global route together added 386 hold buffers against
run 15's 419. On the extraction the taps spread over 0.19 ns against run 15's
0.37 ns, with 7 of 16 within 0.05 ns. They are still 0.07 ns early on
average, because a long trunk net with its driver came out of the detailed
router up to 0.05 ns faster than on its global route, and that adds up with
depth. Node 0's taps (0, 2, 3 and 6) sit 0.10 to 0.17 ns early, and so do the four
southern macro branches, which hang four long nets below the port
(``clk_core_macro_root_south`` arrives 0.108 ns earlier than on the global
route). The northern branches, two nets below the port, are 0.06 ns early to
0.01 ns late. The schedule's chain cells add steps of about 0.1 ns, so a tap
planned 0.03 to 0.08 ns early gets no cell (taps 0 and 6 at 2.310 ns in run
22d's schedule).

The repair stage's first session (``eco_clock.tcl``) was run once on run
22d's routed block, to count the trim. It added 13 delay cells on 13 of the
24 taps and branches, beside the 10 buffers that split over-loaded clock
drivers, 23 cells in all, and routed 41 touched nets::

   eco: 23 cells new, resized or moved
   eco: 41 touched nets routed, 5 kept nets moved by the router, listed in 5_4_clock_rerouted.txt

On run 15's routed block the same session added 29 delay cells on 22 groups
and 13 split buffers, 42 cells in all (runs 15 and 18), and routed 70 touched
nets in run 18.

Each stage's difference between global route and extraction is the next
thing to remove. A fit of the trunk nets' global-route estimate to their
extraction over runs 22a to 22d, or a trim of the common part at the port
chain in the repair stage's first session, would bring the mean to the
target with a cell or two. Shorter trunk nets with repeaters would shrink the
difference itself, at the cost of insertion delay.

``runs/22-trunk-routes.png`` shows the routed trunk nets of runs 15, 16 and
22d, drawn by flow/lib/trunk_routes.tcl and flow/lib/trunk_picture.py from
each run's routed block: the port net in orange, the root net in blue, nodes 0 to
3 in green, red, brown and cyan, the macro roots in violet (north) and pink
(south). Run 16's macro root runs round the west pair, and node 1's net runs
round the east pair to tap 6 in runs 15 and 16.

Run 23: repair stage and sign-off on run 22d
=============================================

Run 23 is ``make signoff NUM_CORES=8`` in run 22's clone on run 22d's routed
block, so make rebuilt the repair stage (flow of ef5a828, every session
routing only the touched nets), the GDS and the sign-off. The first session
put one delay cell ahead of 9 of the 16 taps and 4 of the 8 macro branches,
where run 21 put one ahead of 14 taps and one to three ahead of each branch::

   eco: 23 cells new, resized or moved
   eco: 41 touched nets routed, 5 kept nets moved by the router, listed in 5_4_clock_rerouted.txt

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.1)
     - Run 23
   * - first repair session, cells and touched nets
     - 42 and 70
     - 23 and 41
   * - second and third sessions, touched nets
     - 296 and 706
     - 274 and 681
   * - setup, func, slow
     - +0.820 ns
     - +0.897 ns (parity read into ``u_parity0.prd_data[36]``)
   * - hold, with 0.07 ns uncertainty
     - +0.062 ns
     - +0.068 ns (``rst_cfg_n`` removal at ``u_reset_link_core.stage2``)
   * - worst macro input at slow
     - 81.9%
     - 76.0% (``u_page_buffer.u_slot1_plane0.u_macro/A_DIN[14]``)
   * - ``clk_core`` sinks, derated
     - 2.089 to 2.620 ns
     - 2.078 to 2.589 ns
   * - unscheduled mean and skew
     - 2.345 ns, 0.207 ns
     - 2.349 ns, 0.246 ns
   * - macro pins, read data
     - -0.091 ns, +0.032 ns
     - -0.119 ns, +0.058 ns
   * - hold buffers
     - 1.17% (685)
     - 1.12% (659)
   * - static IR drop, VDD
     - 0.12%
     - 0.09%
   * - power at the workload
     - 75.9 mW
     - 76.4 mW

Every sign-off check passed except the record::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   FAIL  record       16 of 17 items passed, 0 s
         fail excepted_endpoints: 948, recorded as 940 (within 0.02)
   SIGNOFF FAIL fsa (not signed off): 28 passed; failed: record

The four endpoints more in each mode are input pins of antenna diodes on
nets under a timing exception (``ANTENNA_134/A`` and four others, against
one in run 21), because antenna repair placed its diodes differently on the
new tree. No exception changed. Every project check passed on the same
database: check_floorplan 96 passed, latency.tcl, hold_share, the four-state
check, the scan shift, shift-mode hold, the ``in_tready`` run and
macro_slew.tcl at three corners.

The routed block of run 23 is ``runs/23-routed.png``.

The change is kept in the flow (flow/fsa/clock_trunk.tcl, clock_offsets.tcl,
clock_schedule.tcl, clock_repair.tcl). Run 23 is not a clean-checkout build:
its stages up to placement are run 15's, the CTS and route stages ran at 4
threads as run 22d, and the repair stage at 8. The taps are still 0.07 ns
early on average before the trim.

Run 24: the clock flow from a clean checkout
============================================

Run 24 is ``make signoff NUM_CORES=8`` in a clean clone of 980b54d with an
empty build folder. The metrics of every stage up to the routed block equal
run 22d's, which ran at 4 threads, the repair stage routed 41, 274 and 681
touched nets as in run 23, and ``6_final.v`` and ``6_final.spef`` (past its
date line) are byte for byte run 23's. The sign-off ended as in run 23,
every check passing but the record::

   FAIL  record       16 of 17 items passed, 0 s
         fail excepted_endpoints: 948, recorded as 940 (within 0.02)
   SIGNOFF FAIL fsa (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

and every project check passed on the same database (check_floorplan 96
passed, latency.tcl, hold_share, the four-state check, the scan shift,
shift-mode hold, the ``in_tready`` run, and macro_slew.tcl at three corners,
76.0% at slow). The record holds release 1.1's figures, so the flow after
release 1.1 signs off once ``signoff run --record`` takes run 24's figures;
that was not run.

Not checked
===========

Runs 22a to 22c got no repair stage, and their slack was read at global
route only. Their clk_cfg, read-data and fast-corner latencies were not
measured, and trunk edges were read at the slow corner only. Each variant ran
once, so the spread between two route stages of one database is not known.
The assigned delays were checked to change the timed arrivals and to stay out
of ``write_sdc``. The views were not written for run 23.
