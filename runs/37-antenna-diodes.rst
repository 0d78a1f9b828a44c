Runs 37 to 40: antenna diodes at the macros
=============================================

An SRAM input's own wire already takes up to 41% of the antenna limit, and
``check_antennas`` sees neither that wire nor the macro's gates. It also
counts a diode or a driver that only a higher metal joins, and so does the
kit's deck, which takes a net with any diode as protected on every layer.
tests/antenna/run.sh writes a copy of the kit's deck that counts a diode only
on the layers that join it, and reads the GDS with the macros. The runs below
judge both databases with it.

Run 37: the fault
-----------------

A clean clone of de59675 ran ``make gds NUM_CORES=8`` from an empty build
folder (17:24 to 18:55). Its ``6_final.v`` has the md5 checksum
f9f43c872fbea8a5cf3da71f2eb5730d, the same as runs 35 and 36. The strict
check (6167cb5, four threads) took 1,094 s and failed:

.. code-block:: text

   antenna: Ant.b_Metal3 at (1594.51, 982.34) ... [#m2_ratio] 75.27 [#m3_ratio] 184.61 [#sum_m1_m3] 260.79
   antenna: Ant.b_Metal4 at (1594.51, 982.34) ... [#m4_ratio] 5.88 [#sum_m1_m4] 266.67
   antenna: Ant.b_Metal3: 2 markers
   antenna: Ant.b_Metal4: 2 markers
   antenna: Ant.b_Metal5: 2 markers
   antenna: Ant.b_TopMetal1: 2 markers
   antenna: Ant.b_TopMetal2: 2 markers
   antenna: FAIL, 10 markers in 5 rules

Both markers are the two gates of ``u_parity0.u_high.u_macro/A_ADDR[5]``
(net ``net21789``, pin at x 1596.97 um on the macro's top edge). The ratio
is 260.8 once Metal3 is made and 266.7 from Metal4 on, against 200. The
sign-off antenna check and the kit's deck pass this net.

Run 38: diodes in one session
-----------------------------

A new stage after the last repair places a ``sg13g2_antennanp`` beside every
macro input and every gate that a macro output drives, unless a diode or a
tie cell of the net is already within 20 um (flow/fsa/macro_diodes.tcl). It
ran on run 37's ``5_6_fix.odb`` (checksums equal) in a copy of its build
folder. Of 2,768 macro inputs and macro-driven gates, 1,114 got a diode, and
the others have a tie cell or a diode of their net beside them. Their 1,023 nets were
routed again among the kept wires, with 0 router violations, and the router
moved 60 kept nets.

The strict check on this GDS took 1,107 s and passed with no marker in 31
rules. Five parity address inputs then read 0.641 to 0.788 ns at slow on the
flow's extraction behind ``sg13g2_buf_8`` drivers (limit 0.5952 ns, at most
0.452 ns before). A second round in the same session buffered 27 slow macro
inputs, but the second extraction compounds the corner factors of
``adjust_rc`` and showed every path about 0.5 ns slower, so each round is a
session of its own from run 39 on.

Run 39: two sessions and make signoff
-------------------------------------

At 81ccc6a the stage ran as ``5_7_diodes`` (the diodes, 1,114 added) and
``5_8_sharp`` (27 buffers at the slow pins, 41 drivers up to ``sg13g2_buf_8``,
37 diodes for the new nets, 119 nets routed, 52 kept nets moved). A fresh
extraction of ``5_8_sharp.odb`` showed setup +0.839 ns, hold +0.064 ns and no
slew or capacitance violation. ``make signoff NUM_CORES=8`` then ran in the
same folder from 20:01 to 20:49.

.. code-block:: text

   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL fsa_eco1 (not signed off): 28 passed; failed: goals, record
     goals   cells_added 663 (at most 627), nets_rerouted 1315 (at most 1263)
     record  excepted_endpoints 950, recorded as 952
   antenna: pass, no marker in 31 rules   (start database, 884 s)
   antenna: pass, no marker in 31 rules   (ECO database, 942 s)
   macro_slew: FAIL u_page_buffer.u_slot1_plane1.u_macro/A_DIN[12] 0.537 ns for 0.536 (90% of 0.5952)

Every other project check passed on both databases. The slow data pin sits
on a kept net that the router moved in ``5_8_sharp`` (its round had read it
under 0.476 ns). From 943b49f the round runs a second time as ``5_9_sharp``
on its own extraction.

Run 40: the second round
------------------------

At 943b49f the round runs twice. Run 40 took run 39's ``5_8_sharp.odb``
(the first round's script changed only in comments and in taking its names
from the make rule), and ``make signoff NUM_CORES=8`` ran from 20:31 to 21:24
in a copy of run 39's build folder. The second round found the two inputs on
that net (0.511 and 0.537 ns on the flow's extraction), buffered them, sized
one driver up and routed 22 nets, with one kept net moved. It also added 18
diodes at parity inputs whose earlier diodes were legalized more than 20 um
from the pin, and the ECO's repair added 18 more of the same kind.

.. code-block:: text

   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   FAIL  goals        6 of 8 items passed    cells_added 663 (at most 627), nets_rerouted 1321 (at most 1263)
   FAIL  record       16 of 17 items passed  excepted_endpoints 950, recorded as 952
   SIGNOFF FAIL fsa_eco1 (not signed off): 28 passed; failed: goals, record
   antenna: pass, no marker in 31 rules   (start database, 823 s)
   antenna: pass, no marker in 31 rules   (ECO database, 799 s)
   macro_slew: 2384 macro inputs at slow, worst u_parity1.u_low.u_macro/B_REN 0.419 ns, 70.4% of 0.5952, 0 over 90%   (start)
   macro_slew: 2384 macro inputs at slow, worst u_parity0.u_high.u_macro/B_ADDR[8] 0.433 ns, 72.7% of 0.5952, 0 over 90%   (ECO)

Every project check passed on both databases: floorplan (96 and 95),
clock latency and schedule (``clk_core`` 2.073 to 2.586 ns on the ECO
database), hold-buffer share 1.11% and 1.37%, four-state check, scan shift,
shift-mode hold, ``in_tready`` (window 6.591 ns), clear arcs (setup +0.090 ns
at slow) and the link proof. ``make cross-clock`` gave hold +0.081 ns from
``clk_cfg`` to ``clk_core`` and +0.129 ns the other way at fast.

The two goals and the record item stand in signoff/pending. The ECO's repair
adds 158 hold buffers and 54 repair buffers in ``5_8_fix`` on the new start
database. The excepted endpoints of the ECO database are 950 in runs 39 and
40, and the start database keeps its recorded 948 and 43,160 timed
endpoints, so the two missing endpoints come from the ECO. Their cause was
not found, and the record was not renewed.

A run of ``signoff run signoff/fsa_eco1.toml`` with the pending list, in the
same build folder, ended SIGNOFF OPEN fsa_eco1 (28 passed; open: goals, record).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 39
     - Run 40
   * - Strict antenna markers, start database
     - 10 (run 37, same netlist)
     - 0
     - 0
   * - Strict antenna markers, ECO database
     - not run
     - 0
     - 0
   * - Setup slack at slow, start and ECO (ns)
     - +0.897, +0.895
     - +0.839, +0.843
     - +0.839, +0.844
   * - Hold slack at fast, start and ECO (ns)
     - +0.068, +0.083
     - +0.076, +0.080
     - +0.076, +0.081
   * - Placed cells, start and ECO
     - 38,656, 39,266
     - 39,840, 40,495
     - 39,862, 40,518
   * - Worst macro input at slow, start and ECO
     - 76.0%, 76.0%
     - 90.2%, 70.4%
     - 70.4%, 72.7%
   * - ECO cells added, nets rerouted
     - 611, 1,200
     - 663, 1,315
     - 663, 1,321
   * - Power at the workload, start and ECO (mW)
     - 76.35, 76.38
     - 76.41, 76.44
     - 76.42, 76.44

Layout of run 40's ECO database:

.. image:: 40-eco1-routed.png

Not run
-------

``make views``, ``make check-views``, ``make clock-pins`` and ``signoff run
--release`` were not run on these databases, and ``make cross-clock`` only on
run 40's. No single ``make signoff`` from a clean clone has built the flow of
943b49f.
