==============================================
Run 12: the closure flow from a clean checkout
==============================================

Run 12 is the first build of the closure changes from a clean clone with an
empty build folder (``make signoff NUM_CORES=8``). It changed five things
against run 11, each from a finding on run 11's block:

- synthesis maps with ABC's speed script (``ABC_AREA = 0``): 33,937 cells
  with ABC's buffers and 23,588 after their removal, against 43,750 and
  33,664;
- the estimates read flow/fsa/parasitics.tcl, fitted to run 11's
  extraction and scaled 12% up at slow and down at fast as sign-off does,
  and repair keeps 20% slew and capacitance margins;
- flow/fsa/macro_nets.tcl buffers the fill's 82 nets that feed both page
  buffer rows, one buffer per row at the row's pin edge;
- each ``scan_out`` is gated with ``test_mode``;
- the repair stage has a third session, flow/fsa/eco_fix.tcl, that trims
  the clock both ways and repairs with wider margins, and the clock
  schedule is measured on the extraction with sign-off's 1.12 wire factor.

Four attempts failed before the flow ran through, each on the first run of
a new script:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stopped at
     - Tool's line
     - Cause and fix
   * - 4340592^
     - global placement
     - ``[ERROR RSZ-3006] Failed to insert buffer before loads for net u_page_buffer.addr_slot1[8]``
     - The row buffers were dont_touch, so the placer's repair could not buffer their input nets. Their output nets are held instead, and released before placement repair.
   * - 4340592
     - clock tree
     - ``clock trunk: macro_row_4287 (sg13g2_buf_4) on clk_core is neither a register nor a macro``
     - The row buffering took clk_core at the macro clock pins. Clock and tied nets are skipped (61ea893).
   * - 61ea893
     - repair session 2
     - ``[INFO RSZ-0037] Found 729 long wires.`` then over 20 minutes in ``grt::FastRouteCore::mazeRouteMSMD`` under ``global_route -end_incremental``
     - A 600 um wire limit in repair_design inserted 868 buffers, and incremental global routing of 975 changed cells did not end. The limit went (259955d). The run's checkout was brought to 259955d and ``make signoff`` rebuilt the repair stage from its routed block.
   * - 259955d
     - (CI rehearsal, early sign-off on the placed block)
     - ``2 of 34 exceptions match no path in any mode: set_max_delay at flow/fsa/func.sdc:80, set_false_path at flow/fsa/func.sdc:81``
     - The scan_out bounds matched nothing once test_mode gated the ports. They went (18c8f91).

Estimate against extraction
===========================

flow/lib/correlate_rc.tcl compares the placement and global-route estimates
with the extraction of the routed block (before the repair stage) at the slow
corner, sign-off's 1.12 wire factor included. Run 11's routed block was
judged with the platform's wire values, run 12's with the fitted ones::

   Timing and limits            placement   global route   extraction
   run 11  worst setup (ns)        0.147        0.276         -1.520
           TNS (ns)                0.0          0.0          -13.719
           capacitance pins        0            2             57
           slew pins               7            4             76
   run 12  worst setup (ns)        0.152        0.378         -0.442
           TNS (ns)                0.0          0.0           -6.508
           capacitance pins        0            0              1
           slew pins              48            6              3

.. list-table::
   :header-rows: 1

   * - Figure, extraction over estimate
     - Run 11
     - Run 12
   * - driver load on nets of 100 fF and up, placement, median and 90th percentile
     - 1.068 and 1.769
     - 0.954 and 1.251
   * - the same at global route
     - 1.023 and 1.491
     - 0.993 and 1.176
   * - wire capacitance of signal nets (placement, global route, extraction)
     - 527.9, 622.9, 586.9 pF
     - 559.8, 541.0, 518.9 pF
   * - net of the worst run-11 capacitance pin (``u_fill.write_addr[3]``)
     - 348.2 fF extracted, routed 1,512 um for 747 um
     - split at each page-buffer row

The signal wires now correlate within a few percent, and the worst endpoints
moved from the drain (-1.52 ns) to the encoder's context registers
(-0.442 ns at ``u_bch_encoder.context1[199]``). The clock tree still came
out early: the placement estimate put the taps at 2.29 to 2.44 ns and the
extraction at 1.96 to 2.27 ns. The fitted clock wire resistance is too high
for the long trunk nets, so the schedule's delay cells were sized too small.
The repair stage's first session added one delay cell behind every tap.

Repair stage
============

.. list-table::
   :header-rows: 1

   * - Session
     - Before (extracted, slow)
     - Edits
   * - 5_4_clock
     - taps 1.96 to 2.27 ns
     - 14 buffers under clock buffers of 10 to 16 loads, one delay cell behind every tap, 1 to 3 ahead of each macro branch; taps then 2.33 to 2.44 ns
   * - 5_5_eco
     - setup -0.313 ns, hold -0.367 ns, 3 slew and 1 capacitance pin
     - 43 buffers and 3 resized by repair_design, setup met at +0.268 ns with its 0.1 ns margin, 12 resized and 4 buffers for hold, 6 delay cells on the configuration reset
   * - 5_6_fix
     - setup +0.200 ns, hold -0.366 ns, 2 slew and 1 capacitance pin
     - 2 tap and 6 macro-branch delay cells and 11 read-data chain cells taken out, 23 buffers, 69 hold buffers

Sign-off
========

``signoff run signoff/fsa.toml --record`` ran on run 12's database after
18c8f91, which only takes two scan_out exceptions out of the functional
constraints (they match no path). It failed::

   PASS  design size bench coverage placement corners antenna grid macros
         constrained clocks sdc exceptions mutants routing goals
   PASS  lvs          11 of 11 items passed, 892 s
   PASS  drc          3 of 3 items passed, 964 s
   ERROR rtl structure crossings equiv power ir gatesim
         yosys: final.v:157874: ERROR: Failed to detect width for identifier \macro_row_4412!
   FAIL  parasitics   153 of 37069 loaded nets have no or partial parasitics: macro_row_4319 ...
   OPEN  electrical   2 slew pins, u_page_buffer.u_slot1_plane0.u_macro/A_WEN 0.788 ns for 0.595
   FAIL  slack        hold -0.357 ns at u_page_buffer.u_slot1_plane0.u_macro/A_DIN[28], 7 endpoints
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fsa

Setup met at +0.122 ns at the slow corner, and no capacitance pin was over.
Every error, the parasitics failure, the hold misses and most likely the two
slew pins have one cause: insert_buffer gave 163 of the 164 macro row nets
the name of a row buffer (net ``macro_row_4319`` beside instance
``macro_row_4319``). The netlist then declares one identifier twice, which
stops Yosys, and the SPEF's node names of those nets do not resolve, so they
were timed without wires. The row nets now take their own prefix (f9a43d0).

The project's scripts on the same database:

- tests/clock/latency.tcl: 1 of 5,360 clk_core sinks outside the window
  (``u_page_buffer.read_data_slot0_plane1[23]`` at 2.701 ns late), unscheduled
  mean 2.377 ns, skew 0.246 ns; macro pins -0.116 ns for -0.12 (-0.178 to
  -0.035); read data +0.112 ns for +0.10 (+0.011 to +0.195); clk_cfg mean
  2.342 ns, skew 0.420 ns; clk_in 0.047 ns and clk_nand 0.077 ns. The last
  trim now takes a chain cell out of any read-data group whose latest
  register passes 2.55 ns (86b1a3a).
- tests/clock/hold_share.tcl: 581 hold buffers, 1.03% of standard-cell area.
- flow/lib/cell_count.tcl: 37,577 standard cells, 0.942 mm2.
- The four-state check and the scan simulation were not run: the netlist does
  not compile for the reason above.

Run times at 8 threads: global placement 2 min 23 s, global route 5 min
44 s, detailed route 20 min, each repair session 10 to 25 minutes.

.. image:: 12-routed.png
   :width: 600
