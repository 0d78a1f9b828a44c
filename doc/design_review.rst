============================
Dalianite-FSA design review
============================

Before any design work, the plan of Dalianite-FSA was reviewed from the
requirements and the plan alone. Concrete cases were worked through it step by
step, and only faults that could be shown with a failing case were kept. A
second review of the plan found R10 to R14. R15 was found by the protocol
models, and R16 and R17 by the testbench. The layout review below (L1 to L6)
read the routed block of run 11. The failing cases that functional change 1
removes (C1 to C4) and the review of its plan (F1 to F4) have their own
section. Every finding below has been folded into the specification. The
covering tests are runs of the top-level testbench (``+test=NAME``), the
project's own scripts, or sign-off checks. The status gives the commit and
run that last showed the result.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - A full stripe leaves its parity in the macros. The next stripe flushes
       at word 100 of its first page, which writes only parity addresses 0 to
       99, so 924 of the 1,024 parity words sent are the old stripe's, and
       unknown after power-up.
     - serious
     - The fill records the first page's word count (1,024 when full), and the
       parity drain sends zero at every address at or beyond it.
     - ``r1_flush``: flush at word 10 of the first page after reset and after a
       full stripe, then a full page and a 100-word page. Gate simulation from
       random and all-ones SRAM contents (sign-off gatesim).
     - ``r1_flush`` passes (8a31436). Gate simulation not run yet.
   * - R2
     - With 1,025 words and the parity die ready on an idle channel, the parity
       drain's port B read of address 0 meets the P4 write of the same address
       on one edge, and the two-port macro has no conflict handling.
     - moderate
     - A plane's parity drain starts only when its pipeline P0 to P4 is empty,
       and the pipeline model includes this interlock.
     - ``r2_short``: 1,025, 1,026 and 1,027 words against the reference model's
       vectors. ``r1_flush``: 513 words. model/murphi/parity_pipe.m.
     - passes (8a31436), model passes
   * - R3
     - After three stripe closes, a reset of ``clk_cfg`` alone clears its copy
       of the record toggle, so a phantom record and interrupt appear. A core
       reset alone does the same from the other side.
     - serious
     - Every event between ``clk_cfg`` and ``clk_core`` is a request held until
       acknowledged, with both ends reset by either reset, and the
       specification states which records each reset drops.
     - ``r3_records``: three stripes, a ``clk_cfg`` reset with a record queued,
       one more stripe, a core reset with a record queued, one more stripe,
       exact record and interrupt counts.
     - passes (8a31436)
   * - R4
     - A reset synchronizer on a scan chain loads scan data, and the first 0
       shifted into it resets the chain being loaded, so every chain reads
       zeros.
     - serious
     - In ``test_mode`` every reset synchronizer passes its raw reset port, and
       the shift constraints set that case.
     - tests/scan/run.sh: a 0011 pattern through every chain with the reset
       ports high.
     - passes on the placed and clock-tree netlists (run 4): 8 chains, 7,776
       flops, and every clk_core chain misses with ``rst_core_n`` low
   * - R5
     - A core reset at beat 600 resets both FIFO halves, the channel controller
       still expects 452 beats, and every later page on the channel is
       misframed. A status could also arrive while the core was in reset.
     - serious
     - The ``clk_nand`` half of channel_out is outside ``rst_core_n`` and
       completes a cut page with zero beats and ``chN_abort``, extended to the
       whole die page by R14. ``seq_sts_ready`` is added and held low in reset.
     - ``reset_core``: reset at beat 600, then one more page, a status offered
       during the reset held until accepted.
     - passes (8a31436)
   * - R6
     - A read-data register at 2.35 + 0.20 + 0.15 ns reaches 2.835 ns with the
       late derate, and a macro pin at 2.00 ns reaches 1.90 ns early, both
       outside the insertion window. The two-port read was taken as 6.70 ns
       instead of 6.86 ns.
     - serious
     - Every ``clk_core`` sink's nominal latency lies in 2.105 to 2.571 ns,
       with macro pins at -0.12 ns and read-data registers at +0.10 ns, and the
       two-port figure is corrected.
     - tests/clock/latency.tcl on the routed database. Sign-off setup from
       B_CLK to P2 and A_CLK to D2, and hold at the macro inputs.
     - fails narrowly on the routed block (run 11): 4 read-data registers
       at up to 2.714 ns, two macro pins 0.151 ns off their offset, hold
       -0.028 ns at one macro input; listed in signoff/pending
   * - R7
     - The west column was packed to about 68% with the ingest FIFO, fill and
       configuration in 200 um, while each plane channel held about 8% and
       every route around the macros passed through the side columns.
     - moderate
     - West column 290 um and east column 335 um. The configuration block moves
       to the west end of the plane 1 channel over the South pins.
     - Per-region utilization after global placement and global-route overflow.
     - passes: west 28.6%, east 36.7%, 0 overflow (run 3)
   * - R8
     - The unit table gives about 27,000 placed cells at W = 64 and W can only
       be 32 or 64, so the cell-count rule could not reach 31,000. Tie cells
       for about 1,850 macro pins were left out.
     - moderate
     - W stays at 64 unless the first count lies nearer 31,000 at 32. Placed
       cells, ties included, are counted at the first synthesis and placement,
       and the planned size is corrected from that count, never padded.
     - Synthesized counts at both widths (run 1) and the placed count (run 3).
     - done: 46,823 cells at W = 64 and 43,750 at W = 32, so W = 32; 44,045
       placed (runs 1 and 3)
   * - R9
     - Two slots allow only four core-limited plane pages, and the first words
       enter at the ``clk_in`` rate while the FIFO fills, which biased the fill
       figure to about 509 cycles.
     - moderate
     - fill_cycles = 512 x (t2047 - t32) / (2,015 x core period), in a run that
       starts with both slots free and ``clk_in`` at 5 ns.
     - ``fill_rate`` prints 512. An ingest stall injected at the ports raised
       it to 521.
     - passes (8a31436)
   * - R10
     - Fifty stripes are written to rows 100 to 149 and the core alone is
       reset. The row count restarts while START_ROW still holds 100, so the
       next stripe programs row 100 again on dies that hold data there. A
       ``clk_cfg`` reset alone leaves the next row undefined.
     - serious
     - A reset of ``clk_core`` or ``clk_cfg`` disarms the row, and no stripe
       starts until START_ROW is written again. LAST_ROW keeps the last issued
       row across a core reset.
     - ``reset_core``, ``reset_cfg`` and ``r3_records``: after the reset, no
       command before a START_ROW write, then the written row.
     - passes (8a31436)
   * - R11
     - Stripe N has a full first page, and its parity plane 1 is draining when
       stripe N+1 fills plane 0 with a one-word first page and a flush. The
       recorded count becomes 1, and stripe N's plane 1 parity leaves as zeros
       with valid BCH parity.
     - serious
     - The parity drain copies the count when its job starts and holds it until
       the job ends.
     - ``loading_die``: a one-word stripe while the previous parity plane 1
       drains.
     - passes (8a31436)
   * - R12
     - ``rst_nand_n`` falls just before a ``clk_core`` edge and clears the core
       side's write pointer asynchronously while the drain and encoder run. The
       drain can hang or shift later data. ``rst_in_n`` does the same to the
       fill, and ``rst_core_n`` to the side that drives ``chN_valid``.
     - serious
     - No flop of one side of a FIFO is reset by the other side's reset. The
       side in reset asks for a flush, the other side blocks, clears its
       pointers in its own clock and acknowledges, and only then does the side
       in reset clear its own.
     - tests/afifo/run.sh: each side reset alone 30 times in mid-traffic over
       seven clock ratios, also with late synchronizer resolution.
       ``reset_in``, ``reset_nand``, ``reset_core``. The sign-off crossings
       check.
     - runs pass (8a31436), and the sign-off crossings check passes on the
       scan-inserted placed database (run 4). An asynchronous pointer reset is
       not caught by any simulation, since the idle bit and the pointer arrive
       together.
   * - R13
     - Die 7 has accepted a parity command and is still loading plane 1 with
       ``seq_rb[7]`` at 1 when the next stripe's one-word page is complete. Die
       7 is the only ready die and gets a second program command.
     - serious
     - A die is busy from the acceptance of its command until its status has
       been accepted, whatever ``seq_rb`` shows.
     - ``loading_die``: the parity die is the only ready die while it loads.
       ``stress``: all dies busy for 15 us.
     - passes (8a31436)
   * - R14
     - Channel 0 has sent all 1,052 beats of plane 0 of die 0 when the core is
       reset. No plane was cut, so nothing is completed, and the next die page
       on the channel is taken as plane 1 of die 0. A reset between the command
       and the first beat leaves a command without data.
     - serious
     - The ``clk_nand`` half tracks the whole die page from its open, which
       precedes the command, and after a core reset completes it to 2,104 beats
       with ``chN_abort`` on the last.
     - ``core_planes``: core reset between the planes and between the command
       and the first beat, then one more stripe.
     - passes (8a31436)
   * - R15
     - A stripe whose first page has 512 words or fewer never writes parity
       plane 1, but its parity drain released plane 1 late. That release freed
       plane 1 while the next stripe's parity was in it, and a later first page
       overwrote it.
     - serious
     - The first word that a first page writes into a plane takes that plane,
       and the parity drain releases only the planes that it reads.
     - model/murphi/stripe.m. ``loading_die`` and ``r1_flush``.
     - model and runs pass (8a31436)
   * - R16
     - ``rst_nand_n`` falls six beats before the end of a die page whose drain
       job has issued its last word. The page is cut on the channel, but the
       record shows no drain failure.
     - serious
     - channel_out reports a die page that is open on the channel when the
       clk_nand side resets, and the sequencer sets the die's drain-failed bit.
     - ``reset_nand``: the record word must show the bit.
     - passes (d619ac6, bench 8a31436)
   * - R17
     - A page's channel open has completed, but its drain has not started, when
       ``rst_nand_n`` falls. The command cannot be withdrawn, the channel is
       opened again and the page is sent in full, yet the record marked it
       drain-failed.
     - moderate
     - Such a page is not marked failed, and the specification says so.
     - ``reset_nand``: a command held across the reset, the page expected in
       full without the bit.
     - passes (2ae8aa7, bench 8a31436)

Layout review
=============

The routed block of run 11 was read again against the plan: its constraints,
reports, layout picture and cell counts. Findings L7 to L10 come from the
sign-off and the project's checks on run 13, the first full build of the
closure flow. Each finding below names the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - The shift-mode hold exceptions named whole cells, so the scan path from
       the previous flop of a chain into each synchronizer first stage, and
       from each FIFO storage flop to the next flop of its chain, had no hold
       check. A hold miss there breaks a chain and still signs off clean.
     - serious
     - flow/fsa/shift.sdc bounds only the paths from the other clock, with the
       same ``-from`` and ``-to`` as func mode, each 40 ns bound paired with its
       hold exception.
     - tests/scan/shift_hold.tcl at the fast corner, in ``make signoff``;
       sign-off's constrained, exceptions, sdc and crossings checks.
     - constraints pass sign-off on run 11's block (a97f9f2); shift_hold.tcl +0.173 and +0.172 ns there, and fails on the old constraints
   * - L2
     - The placement estimate did not predict the routed block. Run 10 read
       +0.15 ns on the estimate and -1.52 ns on the extraction, with the
       worst endpoint at +1.595 ns estimated, and the clock tree came out
       0.2 ns early. Drivers saw 1.22 times their estimated load at the
       median and 2.13 times at the 90th percentile.
     - serious
     - flow/fsa/parasitics.tcl fits per-layer and per-length wire values to
       run 11's extraction and scales them to each corner as sign-off does
       (x1.12 at slow). repair_design keeps 20% slew and capacitance margins,
       and the repair stage limits unbuffered wires to 600 um.
     - flow/lib/correlate_rc.tcl, estimate against extraction before and
       after (runs/12-clean-closure.rst).
     - estimate +0.152 ns against -0.442 ns extracted, 1 capacitance and 3 slew pins before repair (run 12; run 11: +0.147 against -1.520, 57 and 76)
   * - L3
     - The fill in the west column drives all four page buffers, whose pins
       face inward at the top and bottom edges. u_fill.write_addr[3] reached
       427.6 fF for 300, and two macro address inputs 0.398 ns of slew for
       0.38 at fast (run 11).
     - moderate
     - flow/fsa/macro_nets.tcl gives every net that feeds more than one macro
       row a buffer per row at the middle of that row's pins, before
       placement (164 buffers on 82 nets).
     - sign-off electrical on the final block.
     - no capacitance pin over in runs 12 and 14; the last 2 slew pins (run 13) closed by L7 in run 14
   * - L4
     - The repair stage had not been rebuilt from a clean checkout: run 11 was
       run 10's build folder brought forward.
     - serious
     - The verdict comes from ``make signoff`` in a clean clone with an empty
       build folder, at a pinned thread count.
     - runs 12 and 13.
     - run 13 and run 14 built in full from clean clones; run 14's ``make signoff`` ends SIGNOFF PASS, with the project's checks passing on the same database
   * - L5
     - The specification planned 27,000 to 29,000 placed cells while run 11
       placed 48,739, and the flat synthesis had 33,664 cells besides buffers
       where the hierarchical one of the same RTL had 23,438.
     - moderate
     - ABC's area script built the flop enable and FIFO read multiplexers
       from NAND, OAI and inverter gates. ``ABC_AREA = 0`` maps them to the
       kit's multiplexers: 23,588 cells after buffer removal, 1.4% less area,
       the same setup slack on the synthesized netlist. The specification
       states the measured size.
     - flow/lib/cell_count.tcl on the final block; sign-off size.
     - 37,577 placed cells (run 12)
   * - L6
     - The four-state check on run 11's routed netlist found ``scan_out[3]``
       unknown for 2,705 samples after reset. Chain 3 ends on FIFO entries
       without reset, while the RTL ties ``scan_out`` low.
     - moderate
     - Each scan output is gated with ``test_mode`` ahead of its port buffer
       (flow/fsa/scan_stitch.tcl).
     - tests/xcheck on the routed netlist, in ``make signoff``.
     - no unknown control output in 6,984 samples on run 13's and run 14's routed netlists
   * - L7
     - Two macro inputs were slow behind a gate that gets a slow edge:
       ``u_page_buffer.u_slot1_plane0.u_macro/A_WEN`` at 0.711 ns and
       ``A_MEN`` at 0.677 ns for the SRAM's 0.5952 ns (run 13). Their nor2_1
       and o21ai_1 drivers sit 30 um from the pins, but a buf_2 feeds them a
       1.81 ns edge over 800 um, inside a standard cell's 2.51 ns limit, so
       repair_design never touched it. Seven more inputs read 0.50 to
       0.58 ns behind weak buffers on long wires.
     - serious
     - The last repair session finds every macro input over 80% of the limit
       on the extraction and buffers it: ahead of the driver's slow inputs,
       or at the pin outside the halo (9f38d3d, 235bcae).
     - sign-off electrical on the final block.
     - no slew pin over at any corner in run 14; worst 0.589 ns for 0.5952 at ``u_parity1.u_low.u_macro/B_ADDR[8]``
   * - L8
     - Nine drivers loaded 85 to 99% of their Liberty capacitance limit on
       sign-off's extraction, the worst an and3_1 at 296.9 fF for 300 over
       750 um (run 13), because repair_design judges each net on its
       estimate.
     - moderate
     - The last repair session gives each standard-cell driver over 85% of
       its limit on the extraction a 4x buffer beside it (235bcae).
     - sign-off electrical on the final block.
     - no capacitance pin over in run 14; worst a macro output, 52.3 fF for 64
   * - L9
     - 50 read-data registers left the 2.0 to 2.7 ns window with the late
       derate, up to 2.723 ns (run 13): the last trim kept them under its
       2.55 ns ceiling on its own figure, and sign-off's extraction read up
       to 0.043 ns later.
     - serious
     - The ceiling is 2.50 ns (cb62900).
     - tests/clock/latency.tcl on the final block, in ``make signoff``.
     - every sink from 2.093 to 2.671 ns with the derates in run 14
   * - L10
     - The scan shift simulation traced no chain on run 13's routed netlist:
       each chain reaches ``scan_out`` through the ``test_mode`` gate, which
       the tracer did not pass, so no routed netlist had been shifted since
       the gate went in.
     - moderate
     - The tracer passes an and2 whose other input comes from ``test_mode``
       (cd0ee2d). A copy with the gate fed from ``scan_en`` fails.
     - tests/scan/run.sh on the final netlist, in ``make signoff``.
     - all eight chains shift on run 13's and run 14's routed netlists
   * - L11
     - The interface specification gave ``in_tready`` = 0 while ``rst_core_n``
       is low, but the core reset reaches the ingest FIFO only as a flush
       request through a two-flop synchronizer in ``clk_in``. ``in_tready``
       stays 1 at two ``clk_in`` edges after the fall, and at three when the
       fall comes within 3.7 ns (slow) or 1.5 ns (fast) before an edge, and
       the testbench allowed four. Gating ``in_tready`` with the core reset,
       asserted asynchronously in ``clk_in``, was rejected: ``in_tready`` would
       then fall at any phase of ``clk_in``, inside the window where the
       router samples it against the 5.0 ns output budget while the router is
       not in reset. No check sees that path (OpenSTA does not time through
       clear arcs by default, and every simulation here is zero-delay), and
       the router's state could split or go metastable. A synchronous port
       cannot answer an asynchronous reset of another domain before its
       synchronizer has.
     - moderate
     - The specification gives the bound of three ``clk_in`` edges and states
       that the words taken at them are dropped with the FIFO's contents. The
       integration notes tell the chip to hold ``in_tvalid`` at 0 around the
       assertion where no word may be lost. The testbench fails if
       ``in_tready`` is 1 at a fourth edge.
     - ``reset_core``: eight falls in mid-traffic, one in each eighth of the
       ``clk_in`` period and of the ``clk_core`` period, each followed by a
       stripe checked beat by beat on a channel. tests/tready/run.sh on the
       routed netlist, tests/tready/window.tcl for the window.
     - three edges for a fall on a ``clk_in`` edge and two at the seven other phases, on the RTL and on run 14's routed netlist without cell delays; with ``+core_ready_edges=2`` the run fails at edge 3

   * - L12
     - Four mutants survived every run of the testbench in run 14, and three
       of them were called unobservable with no proof: ``older_slot`` also
       loaded when a parity open is aborted (stripe_seq.v line 330),
       ``job_count`` loaded whenever no job enters (line 776),
       ``parity_ready`` taken with the parity pipelines busy (line 593), and
       the drain's read address without reset (drain.v line 168).
     - moderate
     - No RTL change. Each mutant is compared with the unchanged logic from a
       core reset. The sequencer's three are compared on the clk_core logic
       of the fill, the parity pipelines, the drain and the sequencer, with
       every output, register and macro pin compared and 57 invariants of
       the unchanged logic proved with them. The drain's is compared on the
       drain, with a slot's read address compared while that slot reads.
     - tests/formal/run.sh (SymbiYosys), outside CI. Each mutant also has a
       free task, with the masking removed, that must find a difference.
     - proved: 1, 94 (both channels) and 107 by k-induction at depth 10, 19
       by PDR, in 1 min 55 s; each free task fails within 7 cycles
   * - L13
     - With the 0.87 ns transition limit, run 15 failed sign-off's electrical
       check on the ``test_mode`` port net alone: 23 loads (reset bypass
       multiplexers, configuration clock gates' SCE, scan-out gates) driven
       across the die by the port at 1.81 ns. Both modes hold ``test_mode``
       constant, and repair_design leaves a constant net alone.
     - serious
     - The repair stage lifts the case on ``test_mode`` around repair_design
       (70a90c5), so the net is buffered.
     - sign-off electrical on the final block.
     - 0 pins over 0.87 ns at every corner in runs 15c and 21 (47 in run
       15), worst 0.792 ns at slow in run 21
   * - L14
     - The 90% margin on macro input transitions failed on three page-buffer
       data inputs in run 15 and four in run 15c (up to 0.571 ns for 0.536 ns
       at slow). None was over 70% of the limit on the extraction that the
       last repair session starts from. That session then routes every net
       again, which moved one of them by 0.15 ns or more.
     - moderate
     - Each repair session routes only the nets that it touched and keeps
       every other wire (4a14833), so the inputs that the last session checks
       no longer move after the check. The last session also sizes up buf_1
       to buf_4 drivers of inputs over 70% (c559dc8).
     - tests/margins/macro_slew.tcl in ``make signoff``.
     - met in run 21, the clean-checkout build of release 1.1 (worst 0.488 ns,
       81.9% at slow, 62.8% at typical, 50.4% at fast); missed in run 15c

Functional change 1 (release 1.2)
=================================

Release 1.2 closes two open points of release 1.1 on the link between
``clk_cfg`` and ``clk_core``. The first is the reset-domain crossing of its
asynchronously asserted resets (C1 to C3), and the second is the START_ROW
write that a core reset drops after an OKAY (C4). The plan of the change was
reviewed once by working cases through it from the requirements, the plan and
the released specification, RTL and constraints alone, which found F1 to F4.
The change's RTL is the patch in eco/, and its database is the ECO on the
routed block of run 26. The covering runs are made on the patched RTL and on
the ECO database. Run 27, the first ECO database, has been through the
sign-off of signoff/fsa_eco1.toml. The testbench sequences of the change run
as later parts of four release runs (``reset_cfg``, ``core_planes``,
``r3_records`` and ``loading_die``), so that the bench keeps the twelve runs
that sign-off allows. On the patched RTL of 54970c1 every run passes in the
bench check of signoff/fsa_eco1.toml, and tests/eco/wrong_copies.sh shows each
new check failing on a wrong copy of that RTL (the patches in
tests/cases/eco1_wrong, named below). The link proof, the clear-arc timing run
and the project's checks ran on run 31's ECO database, and the sign-off of
signoff/fsa_eco1.toml at ``--release`` passed every check there but the
record, which was then renewed (runs/31-eco1-release.rst). In one run of
tests/eco/wrong_copies.sh on the testbench of 9096016 all 23 wrong copies
failed as expected and the patched copy passed.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - C1
     - ``rst_cfg_n`` falls in the setup window of the ``clk_core`` edge at
       which stripe_seq takes an arm. The link reset, asserted asynchronously
       in each clock, clears ``next_row`` and ``armed`` while they load, so a
       stripe can start at a partly cleared row and program rows that hold
       recorded data.
     - serious
     - ``rst_core_n`` and ``rst_cfg_n`` are each taken into ``clk_cfg`` by a
       capture of three stages, and the link reset is the two domain resets
       combined. Every reset of the pair is asserted at a ``clk_cfg`` edge, so
       every link flop changes after a ``clk_cfg`` edge on a path timed
       between the two clocks.
     - ``reset_cfg``, whose last two parts reset ``rst_cfg_n`` alone in ten
       rounds at each ``clk_core`` phase of ``clk_cfg``, with an arm, a record
       push and a LAST_ROW update in flight. The link proof in eco/formal
       with both resets free. tests/eco/clear_arcs.tcl at slow and fast.
       Recovery and removal in the sign-off of signoff/fsa_eco1.toml.
     - ``reset_cfg`` passes. Its rounds fail on arm_kept_cfg_reset and
       last_row_kept_cfg_reset. LINK PROOF PASS. Clear-arc run passes at
       slow and fast on run 31 (651 paths into ``clk_core``, worst setup
       +0.336 ns) and fails with a 20 ns uncertainty. Recovery +2.709 ns at
       slow in run 31
   * - C2
     - ``rst_core_n`` falls while the configuration port takes a record. The
       record context and the request toggle are cleared while the record is
       captured, so a partial record can enter the queue.
     - serious
     - As C1.
     - ``core_planes``, whose last two parts reset ``rst_core_n`` alone in
       ten rounds at each phase, with an arm, a record push and a LAST_ROW
       update in flight. The link proof in eco/formal. tests/eco/clear_arcs.tcl
       at slow and fast.
     - ``core_planes`` passes. Its rounds fail on record_toggle_cfg_only,
       last_row_toggle_cfg_only and start_row_in_link_reset. LINK PROOF
       PASS. Clear-arc run passes on run 31 (858 paths into ``clk_cfg``,
       worst setup +8.070 ns)
   * - C3
     - ``seq_sts_ready`` and ``seq_cmd_valid`` fall at any phase of
       ``clk_core`` at a core reset, while the flash command sequencer, which
       shares the clock and is not reset with the core, samples them. It can
       take a status or a command in part of its flops.
     - serious
     - The North outputs are cleared through their D inputs from the
       synchronized core reset, so each falls after a ``clk_core`` edge
       (F2).
     - ``loading_die``, whose second part takes the North handshakes across
       ten core resets at both phases with a flash command sequencer that is
       not reset, and the rounds of ``core_planes`` with one that is. Every
       run checks that the North outputs change only at a ``clk_core`` edge
       and are 0 exactly after each edge that sees the core reset. Setup and
       hold at the North ports in the sign-off of signoff/fsa_eco1.toml.
       tests/eco/clear_arcs.tcl at slow and fast.
     - slack passes in run 31 (42 of 42, North output setup +2.797 ns).
       ``loading_die`` and ``core_planes`` pass, and fail on
       north_async_clear, status_ready_in_reset, status_ready_waits_for_arm,
       capture_two_stages and capture_four_stages. Clear-arc run passes on
       run 31
   * - C4
     - A START_ROW write during a core reset is answered OKAY and dropped, so
       the configuration port takes a transfer while the logic that it arms
       is in reset.
     - moderate
     - A START_ROW write while the link is held in reset is answered SLVERR
       (``cfg_bresp`` = 2), and START_ROW keeps its value. A write at the
       first ``clk_cfg`` edge with the link up is answered OKAY and arms the
       row. Every other response stays OKAY. ``cfg_bresp[1]`` leaves the
       constant-output allowance.
     - ``reset_cfg``, whose second part writes START_ROW at the assertion
       edge of a core reset, the edge after it, its release edge and the
       first edge with the link up, during a ``clk_cfg`` reset, and with both
       resets, where CTRL and RECORD_POP writes must stay OKAY. Also
       ``reset_core``, the rounds of ``core_planes`` and the pulses of
       ``r3_records``. The link proof in eco/formal: every START_ROW write is
       refused with SLVERR or arms the row unless a reset follows it.
     - the four runs pass, and fail on slverr_missing, slverr_every_write,
       start_row_in_link_reset, start_row_refused_late, link_release_early,
       link_release_late, link_follows_cfg_only and
       write_stalled_in_link_reset. LINK PROOF PASS (start_row task)
   * - F1
     - A pulse that covers a single ``clk_cfg`` edge resets the pair after the
       port has risen. With ``rst_core_n`` low from -1.0 to 17.0 ns against
       edges at 0, 17.39 and 34.78 ns, the first stage takes 0 at 0 ns and the
       resets of the pair fall at 17.39 ns and hold to 34.78 ns. A START_ROW
       write handshaken at 17.39 ns is answered OKAY and then cleared, and a
       status or words offered after the pulse are taken and dropped.
     - serious
     - The first stage captures the port's fall at once, so no pulse is lost,
       and two stages without clear follow. The interface specification
       states the assertion and release latency, the shortest pulse whose
       assertion always falls inside it (three ``clk_cfg`` periods, 52.17 ns),
       and that a shorter pulse can act after the port has risen. The
       ``in_tready`` bound grows by the assertion latency, from three to six
       ``clk_in`` edges without delays, and to seven on the routed block.
     - ``r3_records``, whose last two parts pulse each reset over a single
       ``clk_cfg`` edge, between two edges, and at the stated shortest width
       at four phases. The link proof in eco/formal with free resets.
       ``reset_core`` with its ``in_tready`` bound of six edges without
       delays, counted from the assertion edge at eight phases of ``clk_cfg``
       and ``clk_in``. tests/eco/tready_window.tcl on the ECO database for
       the seventh edge.
     - ``r3_records`` and ``reset_core`` pass. They fail on
       capture_synchronous (pulse lost), capture_four_stages,
       capture_async_assert and ingest_block_late (a seventh edge). The
       width check fails only with ``+pulse_ns=30``, because it compares the
       stated width with the bench's own reset model. The link proof passes
       (make eco1-checks). tready_window.tcl reads 6.173 ns at slow on run
       30 against 15.2 ns for seven edges, and fails with a bound of 5.2 ns.
   * - F2
     - With synchronous assertion through clear pins, the North outputs fall
       late in a fixed cycle and nothing times them. In run 14 the core reset
       tree reaches stripe_seq about 4.1 ns after its edge at slow, and
       clear-to-Q adds 0.6 to 0.8 ns, so ``seq_sts_ready`` and
       ``seq_cmd_valid`` settle 4.8 to 5.0 ns after the edge, against the
       4.43 ns that the 4.0 ns output budget leaves. The sequencer shares
       ``clk_core``, is not reset with the core and can take a status in part
       of its flops.
     - serious
     - Every output port driven by a flop of the pair, North and South, is
       cleared through its D input from the synchronized reset, so sign-off
       times it as an ordinary output.
     - Setup and hold at the North and South ports in the sign-off of
       signoff/fsa_eco1.toml. tests/eco/clear_arcs.tcl at slow and fast,
       covering every output port. In every bench run, the North and South
       outputs change only at an edge of their clock, and fall one edge
       after the assertion edge in the rounds of ``core_planes`` and
       ``loading_die`` and the pulses of ``r3_records``.
     - slack passes in run 31 (42 of 42). The bench checks fail on
       release_reset_scheme (edge), north_async_clear and south_async_clear
       (fall time). Clear-arc run passes on run 31; it finds no path from a
       clear pin to an output port, since every output is driven by a flop
       that is cleared through D
   * - F3
     - The [frozen] table and the scan plan cannot take the cells that the
       change removes or re-clocks. The link synchronizers lose their task,
       the ``rst_core_n`` synchronizer moves to ``clk_cfg`` while its flops
       sit on ``clk_core`` chains, and the tie on ``cfg_bresp[1]`` goes.
       [frozen] placement fails on each removed cell, clock_tree on each
       removed or re-clocked sink, and a re-clocked flop left in place mixes
       clocks in a chain.
     - moderate
     - Every removed cell and every added, removed or re-clocked sink is
       listed under except in signoff/fsa_eco1.toml with its reason. A flop
       that changes clock moves to a chain of its new clock.
     - The sign-off of signoff/fsa_eco1.toml with its [frozen] table. The
       scan shift simulation and the floorplan and scan check on the ECO
       database.
     - frozen passes 6 of 6 in runs 30 and 31 with the except list. The
       floorplan and scan check passes 95 of 95 on run 31 (eight chains of
       one clock each), and every chain shifts clean
   * - F4
     - A reset held from power-on no longer holds the ports. Without an
       asynchronous clear the pair keeps its power-up state until ``clk_cfg``
       has made two or three edges with the reset low, indefinitely while the
       divider is stopped, and for four to six ``clk_core`` edges the North
       and South outputs come from random flops.
     - moderate
     - The interface specification and the integration notes state the
       power-up order. The clocks run for at least four ``clk_cfg`` cycles
       with both resets low before the flash command sequencer and the
       AXI4-Lite master leave their own reset, and the North and South ports
       are unknown until then.
     - The four-state check from power-up, with the clocks running for four
       ``clk_cfg`` cycles before any port is read.
     - passes on run 31's netlist (7,055 samples, no unknown control
       output). Gate simulation from random starts passes 24 of 24 once the
       testbench leaves the North ports alone before the power-up order ends
       (run 29)

Channel output at a clk_nand reset (release 1.2)
================================================

Two faults of channel_out, present in releases 1.1 and 1.2 alike, and two
constraints weaker than their reasons were found after the change above.
A third fault (N5) came with the mend of N2. All are mended in the same patch
and ECO as functional change 1 (the RTL in eco/rtl.patch, the constraints in
eco/sdc.patch). The bench cases are later parts of ``reset_nand``. The parts
for N1 and N2 failed with 10 errors on the patched RTL before their mend, and
the part for N5 with 8 errors before its own.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - N1
     - A ``rst_nand_n`` pulse shorter than about 10 ns blocks the channel's
       core side for about seven cycles. The drain stops only when
       ``chan_reset`` rises, and a word it issued in the block's first cycle
       reaches the staging FIFO after the block has ended. It waits in the
       flushed channel FIFO and leaves ahead of the next die page, so every
       later die page on that channel is two beats out of step.
     - serious
     - The staging FIFO takes no word until seven cycles after the block
       ends (the issue-to-input latency at W = 32), whatever the block's
       length. The drain issues again ten cycles after the block at the
       earliest.
     - ``reset_nand``, part ``nand_short_pulse``: pulses of 1 to 9 ns at 32
       phases near beat 201. No beat may leave before the next command is
       accepted, and the next die page must arrive whole and in order.
     - fails on the patched RTL of 5f181b0 (three rounds send two
       stale beats), passes at 1d43e1b
   * - N2
     - ``rst_nand_n`` falls 0 to 15 ns after beat 2,104 of a die page is
       taken. The reset clears the page-sent toggle before the core has
       sampled it, or the core judges the cut from a flag that has not yet
       seen the toggle, and the record reports the page drain-failed.
     - moderate
     - The toggle has no reset of its own and is cleared with the FIFO's read
       pointer after the core has seen the block. The core judges the cut one
       cycle after ``chan_reset`` rises, from a flag set by the open and
       cleared by a seen toggle.
     - ``reset_nand``, part ``nand_last_beat``: falls 0 to 15 ns after beat
       2,104 in steps of 2.5 ns. Record word 2 must read 00030000.
     - fails at 0 to 12.5 ns on the patched RTL of 5f181b0, passes at
       1d43e1b
   * - N3
     - The ingest read pointer into ``clk_in`` and the channel write pointers
       into ``clk_nand`` were bounded by 10 ns, the capturing period. They
       are launched by ``clk_core`` at 8.695 ns and can step at consecutive
       edges, so bits of two steps could meet at a capturing edge as a code
       one step from neither.
     - moderate
     - Both are bounded by 8.695 ns in the change's constraints, so the bits
       of a pointer arrive within one launching period of each other.
     - Sign-off of signoff/fsa_eco1.toml (slack) with eco/sdc.patch.
     - met in runs 32, 33, 35 and 36 (slack 42 of 42 with the 8.695 ns bounds; runs 33, 35 and 36 from one make signoff)
   * - N4
     - The integration notes let the ``clk_cfg`` and ``clk_core`` pins differ
       by 0.15 ns, but release 1.2's worst hold path runs between them
       (``u_config.last_row_toggle`` to ``u_stripe_seq.last_row_pending``,
       +0.080 ns at fast with 0.07 ns, run 31) and fails with clk_core 0.15 ns
       late.
     - moderate
     - Paths between the two clocks carry the 0.15 ns on top of the 0.07 ns
       hold uncertainty (0.22 ns) and the setup uncertainty, in both
       directions, and the ECO's hold repair meets it.
     - Sign-off of signoff/fsa_eco1.toml (slack) with eco/sdc.patch.
     - met in runs 32, 33, 35 and 36: worst hold at fast +0.083 ns from clk_cfg to clk_core and +0.130 ns the other way with 0.22 ns (run 36)
   * - N5
     - With the cut judged one cycle after ``chan_reset`` rises (N2), four
       ``clk_core`` edges after ``rst_nand_n`` falls, a program status taken
       at the second edge completes the stripe's context, because its drain
       job has already issued the die page's last word. The record leaves
       for ``clk_cfg`` before ``page_cut`` sets the drain-failed bit of a die
       page that the reset cut (word 2 00030000 instead of 00030200).
     - serious
     - A context is complete only when no channel holds a started die page
       of it that is neither taken in full nor judged cut. channel_out
       brings out its page flag, and the ECO gates the D inputs of
       ``record_toggle`` and ``record_sending`` with it.
     - ``reset_nand``, part ``nand_cut_status``: die 1's parity page cut
       from beat 2,073 at eight ``clk_core`` phases, with the sequencer
       model reporting die 1's status at the fall. Record word 2 must read
       00030200.
     - fails in 4 of 8 rounds on the patched RTL of 63fd8df, passes at
       9ca65d3. Runs 35 and 36 sign off the ECO database with the mend

Antenna ratios at the macros and the write channel (release 1.2)
================================================================

Two faults passed every check of releases 1.1 and 1.2. The antenna fault is
in the layout of both databases and is mended in the flow, without an RTL
change. The second is a gap in the testbench: a wrong write handshake in
``configuration.v`` passed every run.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - N6
     - An SRAM input's own wire takes up to 41% of the antenna limit, and
       ``check_antennas`` sees neither that wire nor the macro's gates. It
       also counts a diode or driver that only a higher metal joins. On the
       GDS of run 37, which has the netlist of run 36,
       ``u_parity0.u_high.u_macro/A_ADDR[5]`` (net ``net21789``) reads
       260.8 against 200 once Metal3 is made and 266.7 from Metal4 on, with
       the macro's wires and gates counted.
     - serious
     - A diode is placed beside every macro input and every gate that a macro
       output drives (a tie cell beside a tied input counts), in a stage of
       its own after the last repair of the start database
       (flow/fsa/diodes.tcl), and again by the ECO's repair where it gives a
       macro pin a new net.
     - ``make antenna`` and ``make eco1-antenna`` (in ``make signoff``): a
       copy of the kit's antenna deck that counts a diode only on the layers
       that join it, on each GDS with the macros. tests/antenna/selftest.sh
       (in ``make test``) must fail a macro pin with a long Metal4 wire, pass
       it with a diode at the pin, and fail a Metal3 wire whose diode joins
       only on Metal4, which the kit's own deck passes.
     - fails on run 37's start database (10 markers at that pin), passes on
       both databases of runs 38 (start only), 39, 40 and 43. Run 43 signs
       off both databases
   * - N7
     - With ``write_ready`` taken from ``cfg_awvalid | cfg_wvalid`` in
       ``configuration.v``, the port raises ``cfg_awready`` while only the
       write data is offered, and takes a second write while the first
       response waits for ``cfg_bready``, which loses a response. Every run
       of the testbench passed.
     - moderate
     - The testbench checks the write channel at every ``clk_cfg`` edge:
       address and data taken at the same edge, ``cfg_awready`` high for one
       cycle, ``cfg_bvalid`` held until ``cfg_bready`` and only for a waiting
       write, and no write taken while a response is outstanding.
     - ``reset_cfg``, part ``write_order``: address and data offered up to
       five cycles apart, and the next write offered while ``cfg_bready``
       holds back the previous response for three to six cycles. Each write
       must get exactly one OKAY response, and CTRL and START_ROW must read
       back as written.
     - every run fails on that change, on the base and on the patched RTL
       (first error ``cfg_awready high for a second cycle``), and passes on
       the design (6167cb5)

Exception coverage and the ECO's size (release 1.2)
===================================================

Two sign-off misses of run 40's ECO database came from the flow and the
constraints, not from the design.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 22 8

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - N8
     - The reset exceptions were written with ``-from`` alone, so they also
       covered every antenna diode on the reset nets and every test-mode
       multiplexer input that the case analysis of ``test_mode`` stops. The
       excepted endpoints moved with each diode that a router put there, and
       run 40's ECO database read 950 against the recorded 952 because run
       36's had one more diode (``ANTENNA_307``) on the ``rst_core_n``
       repeater chain.
     - minor
     - The reset exceptions name the synchronizers' clear pins with ``-to``,
       in both databases' constraints.
     - ``make check-ends`` (in ``make signoff``, tests/sdc/path_ends.tcl):
       every constrained path must end at a register, a clock gate, a macro
       input or an output port, in both modes.
     - fails on run 40's databases with the old constraints (10 and 17
       pins), passes with the new ones (run 41) and on both databases of
       run 43
   * - N9
     - The ECO's repair added a diode at 18 parity macro inputs that it had
       not touched, because their start diodes were legalized over 20 um
       from the pin. The diode stage also moves kept wires beside the
       ``clk_core`` trunk, so ``clk_core`` arrives 9 ps earlier at fast, and
       the ECO's hold repair to 0.1 ns took 158 buffers against 106. The ECO
       missed its goals (663 cells added for 627, 1,321 nets rerouted for
       1,263).
     - minor
     - The ECO places diodes only on the nets that it touched or whose wires
       its router moved, and repairs hold to 0.09 ns, since sign-off read
       the repaired endpoints of run 40 at most 0.019 ns under the flow's
       margin.
     - ``signoff run signoff/fsa_eco1.toml`` (goals and frozen)
     - run 40 missed both goals, run 42 met them on run 40's start
       database (599 cells added, 1,151 nets rerouted), and run 43 signs
       off with the same figures

Known weaknesses
================

These were found while building and testing the design and are not fixed.

* ``in_tready`` can stay high at up to seven ``clk_in`` edges after
  ``rst_core_n`` falls (three in release 1.1, L11), because the core reset is
  first taken into ``clk_cfg`` and reaches the ingest side only through the
  FIFO's synchronized flush request. The block thus takes words while the
  logic behind the port is in reset, and drops them with the FIFO. The bound
  is derived from the RTL's synchronizer chain, and ``reset_core`` checks six
  edges at eight phases in a simulation without delays. On the ECO database
  the request reaches the synchronizer's first flop, with its setup time,
  6.008 ns (run 43) after the assertion edge (tests/eco/tready_window.tcl), over
  the 5.2 ns that six edges allow, so a seventh edge can come. Seven hold up
  to 15.2 ns.
* A North or South output keeps its value until the clock edge after the
  assertion edge of its domain's reset, so a handshake on that edge reaches
  logic already in reset. A write or read that the configuration port takes
  there during a ``clk_cfg`` reset gets no response. The interface
  specification asks for the AXI4-Lite master's interface to be reset with
  ``rst_cfg_n`` or kept idle during that reset.
* Some checks of the change's bench sequences cannot fail on a wrong design
  and were seen to fail only on bench arguments or not at all. The
  assertion-edge checks of the link rounds and of ``reset_core``, and the
  pulse-width check (``+pulse_ns=30``), compare the stimulus with the bench's
  own reset model. The sweep checks of the link rounds fail only with fewer
  rounds (``+rounds=3``). The checks for unknown North and South outputs
  cannot fail under Verilator, which has two states, and a North or South
  output cleared by a clear pin from the synchronized reset changes at a
  clock edge, so only the fall-time checks of the rounds and pulses see it.
* A START_ROW write answered OKAY between the fall of ``rst_core_n`` and the
  assertion edge, two or three ``clk_cfg`` edges later, stores the row and is
  then disarmed by the reset. Only ``row_armed`` shows it.
* Four mutants of the sign-off draw survive every run of the testbench
  (28 of 30 and 18 of 20 caught). No input sequence makes them differ at the
  ports, and tests/formal/run.sh proves this for each one from a core reset
  with SymbiYosys, in about 2 minutes on three cores, outside CI (L12). The
  sign-off command still counts them as survivors, because it cannot use
  these proofs. The mutants are rebuilt as text patches from the command's
  descriptions, so they are not shown identical to the netlist mutations
  that it ran. The drain's proof takes the kit's SRAM model as given, in
  which a macro ignores its address while A_MEN is low, and the other clock
  domains enter the sequencer proofs as free inputs on every core cycle.
  On the patched RTL of functional change 1 the draw of signoff/fsa_eco1.toml
  leaves three of them (1, 94 and 106, which is 107 above), 29 of 30 and 18 of
  20 caught, and tests/formal/run.sh proves the three again there with the
  North outputs started at their reset value.
* The four-state check on the RTL is optimistic about unknowns: forcing the
  core reset synchronizer's input to X made only ``in_tready`` unknown,
  because ``if (!rst_n)`` with an X takes the else branch. The run on the
  routed netlist (``make check-netlist``) catches more.
* The clock tree still comes out early against the placement estimate,
  because one pair of clock wire values cannot fit the long trunk nets on
  Metal4 and Metal5 and the short leaf nets. In release 1.1 the taps came out
  2.038 to 2.408 ns extracted for 2.35 ns (run 15, the same block as run 21
  up to routing), and the repair stage trimmed 14 of 16 taps with one delay
  cell each. Since 731ba18 the chains are sized on a global-route correction,
  and 7 of 16 taps lie within 0.05 ns before the trim (run 22d), but the
  detailed route of the shared trunk nets still leaves them 0.07 ns early on
  average, and the first repair session adds 23 cells (run 23).
* Hold at the fast corner keeps 0.062 ns beyond the 0.07 ns uncertainty in
  run 21, at the shift-mode removal check of ``rst_cfg_n`` at
  ``u_reset_link_core.stage2``. Release 1.2 removes that flop, and its worst
  hold in run 43 is +0.065 ns at fast beyond 0.22 ns of uncertainty, from
  ``u_config.arm_toggle`` to ``u_stripe_seq.armed``, with removal at
  +0.255 ns.
* The read-data registers sit +0.032 ns after the unscheduled mean on average
  in run 21, against +0.10 ns planned, because a delay cell is taken back
  where it would take its group's latest register past 2.47 ns. Each group is
  within 0.15 ns of its offset, and the worst setup path is now the parity
  read at +0.820 ns.
* The block has no spare cells, so a metal-only change would first need
  spares placed at global placement.
* The timing models are written for func and shift mode, and each early model
  (``_min.lib``) shifts the clock-to-output tables of the late one by a
  measured difference. Their setup, hold, recovery and removal arcs are
  scalars taken with an ideal edge. With the specification's ``sg13g2_buf_2``
  on the inputs they read up to 0.132 ns too good in func mode and 0.225 ns in
  shift mode at slow, the latter at ``rst_core_n`` (run 14). There is no
  typical shift model. The LEF's antenna areas are sums over each pin's net,
  not connectivity layer by layer. The gate area counts on every layer, and
  the diffusion only from the highest layer the net reaches, which OpenROAD's
  check applies on every layer. No maximum antenna ratio is given, and the
  block's diodes on port nets are not declared.
