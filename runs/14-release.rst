===================================
Run 14: the release build, 1.0
===================================

Run 14 is ``make signoff NUM_CORES=8`` in a clean clone of 235bcae with an
empty build folder: every stage from synthesis to the GDS, the three repair
sessions included, then ``signoff run signoff/fsa.toml`` and the project's
own checks on the same database. While the repair stage ran, the clone was
brought to f986d49, which changes only ``runs/`` (the record of run 13b in
``runs/signoff.csv``) and empties ``signoff/pending``; no input of any stage
differs between the two commits, and no stage was rebuilt. The sign-off
therefore read the committed record of f986d49. Release 1.0 is f986d49.

The build took 1 h 51 min on 8 threads (13:05 to 14:56), with another full
build running beside it for part of the time.

Its routed netlist and DEF are byte for byte those of run 13b, which ran the
same last repair session on run 13's block: every stage up to that session
was the same at both commits, and runs repeat exactly at a fixed thread
count.

Repair stage
============

.. list-table::
   :header-rows: 1

   * - Session
     - Before (extracted, slow)
     - Edits
   * - 5_4_clock
     - taps 1.96 to 2.27 ns
     - 14 buffers under clock buffers of 10 to 16 loads, one delay cell
       behind every tap (two behind tap 12), 1 to 3 ahead of each macro
       branch
   * - 5_5_eco
     - setup -0.313 ns, hold -0.052 ns, 3 slew and 1 capacitance pin
     - 60 buffers and 3 resized by repair_design, 5 hold buffers, 6 delay
       cells on the configuration reset
   * - 5_6_fix
     - setup +0.250 ns, hold -0.054 ns, 2 slew and 1 capacitance pin; 21
       macro inputs over 80% of their slew limit, 13 drivers over 85% of
       their capacitance limit
     - 4 tap, 5 macro-branch and 63 read-data chain cells taken out, 2 tap
       and 9 read-data cells added; 18 buffers at slow macro inputs, 13
       beside loaded drivers; 27 buffers by repair_design, 84 hold buffers

Global routing ahead of the repair stage had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          237499        104259           43.90%             0 /  0 /  0
   Metal3          415954        163699           39.36%             0 /  0 /  0
   Metal4          624184         87751           14.06%             0 /  0 /  0
   Metal5          536338         66831           12.46%             0 /  0 /  0
   Total          1813975        422540           23.29%             0 /  0 /  0

Sign-off
========

``signoff run signoff/fsa.toml`` in ``make signoff``::

   N/A   frozen rebuilt lock levels faults
   PASS  design size structure bench equiv crossings placement coverage
         antenna parasitics slack corners grid gatesim macros mutants
         clocks constrained exceptions sdc power routing ir rtl goals
   PASS  electrical   19 of 19 items passed, 144 s
   PASS  lvs          11 of 11 items passed, 799 s
   PASS  drc          3 of 3 items passed, 852 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a checkout that stands alone; ``signoff lock``
in the working checkout gives LOCK PASS (0 of 1 locked files missing or
changed). Figures: 33,929
synthesized cells, 37,550 placed, 941,372 um2 of standard cells (56.7% of
the core with the macros), 3.07 m of wire, static IR drop 0.169% on VDD and
0.113% on VSS, 75.2 mW at the workload.

Worst paths at slow (sign-off's report, func mode)::

   setup +0.245 ns  u_bch_encoder.stage_step -> u_bch_encoder.context1[199]
     launched at 2.468 ns, arrives at 10.109 ns through the encoder's XOR
     network; an xnor2_1 on the way drives 111 fF with a 1.44 ns edge
   hold  +0.033 ns  u_fill.write_data[62] -> u_page_buffer.u_slot1_plane0.u_macro/A_DIN[62]
   hold at fast +0.0035 ns on the same path
   recovery +3.831 ns  u_reset_core.stage2 -> u_stripe_seq.die_outstanding[1]/RESET_B

Electrical: no pin over at any corner. The worst slew is 0.589 ns for
0.5952 at ``u_parity1.u_low.u_macro/B_ADDR[8]`` (slow); its input was under
80% of the limit on the extraction before the last session, and rose when
that session routed every net again. The worst capacitance is a macro output,
``u_parity1.u_high.u_macro/B_DOUT[5]`` at 52.3 fF for 64.

Clocks (tests/clock/latency.tcl on sign-off's extraction)::

   clk_core 5360 sinks, early minimum 2.093 ns, late maximum 2.671 ns
   unscheduled 4964 sinks, nominal 2.204 to 2.453 ns, mean 2.370 ns, skew 0.249 ns
   macro_pins 12 sinks, offset -0.092 ns (-0.148 to -0.025), scheduled -0.12 ns
   read_data 384 sinks, offset +0.067 ns (-0.015 to +0.174), scheduled +0.10 ns
   clk_cfg 937 sinks, mean 2.336 ns, skew 0.415 ns
   clk_in 1325 sinks, skew 0.041 ns; clk_nand 166 sinks, skew 0.064 ns

The project's own checks in the same ``make signoff``, on the same database:

- tests/check_floorplan.tcl: 96 passed, 0 failed.
- tests/clock/latency.tcl: all passed (figures above); the table is
  ``doc/clock_schedule.tsv``.
- tests/clock/hold_share.tcl: 541 hold buffers, 8,871 um2, 0.94% of the
  standard-cell area.
- tests/xcheck on ``6_final.v``: no unknown control output.
- tests/scan/run.sh on ``6_final.v``: all eight chains shift the pattern;
  with ``rst_core_n`` low the five clk_core chains and the clk_cfg chain
  miss, as the check expects of the clk_core chains; a copy with one scan
  input cut fails the trace.
- tests/scan/shift_hold.tcl at fast: a scan path into a synchronizer first
  stage (+0.265 ns) and one out of a FIFO storage flop (+0.173 ns) timed.

Release
=======

In the same clone and on the same database, after ``make signoff``:

``signoff run signoff/fsa.toml --release``::

   PASS  design size structure bench equiv crossings placement antenna
         parasitics electrical coverage slack corners grid gatesim macros
         power mutants constrained clocks exceptions routing sdc ir rtl goals
   PASS  lvs          11 of 11 items passed, 921 s
   PASS  drc          3 of 3 items passed, 974 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` then built the hand-off views from the database in
``build/flow/views``, each timing model in a session of its own, and
``make check-views`` read each back: every check passed. The LEF matches the
routed block (333 pins, outline, keep-outs); both netlists link and every
loaded net is annotated from each SPEF; the Liberty models agree with flat
timing within 0.006 ns at every corner with ideal input edges; the four SDC
views give the original constraints' slack at every endpoint within
0.0001 ns.

Release 1.0 is f986d49, tagged ``v1.0``.

.. image:: 14-routed.png
   :alt: Routed block of run 14
