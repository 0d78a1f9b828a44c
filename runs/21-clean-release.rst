============================================
Run 21: release 1.1 from one clean checkout
============================================

Run 21 is ``make signoff NUM_CORES=8`` in a clean clone of ef5a828 with an
empty build folder, the whole flow from synthesis to the project's own checks
in one command and at one thread count. Its repair stage routes only the
nets that each session touched (runs/17-incremental-repair.rst), which run 18
had tried on a copy of run 15's routed block at 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage (run 21, 8 threads)
     - Finished
     - Wall time
   * - synthesis, floorplan, placement
     - 01:13
     - 6 min
   * - clock trees and schedule
     - 01:16
     - 3 min
   * - global and detailed route
     - 01:34
     - 18 min
   * - repair stage: 5_4_clock, 5_5_eco, 5_6_fix
     - 02:27
     - 11, 16 and 26 min
   * - GDS, sign-off and the project's checks
     - 02:50
     - 23 min

The build repeats earlier runs exactly. The metrics of every stage up to the
routed block equal run 15's, which was built at c559dc8 with the same stage
inputs. The repair stage routed 70, 296 and 706 touched nets and moved 33, 72
and 120 kept nets in its three sessions, as in run 18 at 4 threads, and the
final netlist and extraction (``6_final.v``, ``6_final.spef`` past its date
line) are byte for byte those of run 18. Each session's nets are listed in
``build/flow/reports/ihp-sg13g2/fsa/base/TAG_rerouted.txt``.

Result
======

``make signoff`` ended with exit status 0. Its sign-off run, against the
record of run 15c then in ``runs/signoff.csv``::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The project's checks on the same database::

   check_floorplan: 96 passed, 0 failed
   latency: all passed
   hold_share: 685 hold buffers, 11186 um2 of 958529 um2 in 38656 cells, 1.17% (limit 10%)
   XCHECK PASS
   scan: PASS in 54 s
   shift_hold: all passed
   tready: PASS in 111 s
   macro_slew: 2384 macro inputs at slow, worst u_page_buffer.u_slot1_plane1.u_macro/A_DIN[8] 0.488 ns, 81.9% of 0.5952, 0 over 90%
   macro_slew: 2384 macro inputs at typ, worst u_page_buffer.u_slot1_plane1.u_macro/A_DIN[8] 0.299 ns, 62.8% of 0.4760, 0 over 90%
   macro_slew: 2384 macro inputs at fast, worst u_page_buffer.u_slot1_plane1.u_macro/A_DIN[8] 0.192 ns, 50.4% of 0.3800, 0 over 90%

On the same database, ``signoff run signoff/fsa.toml --record`` wrote run
21's figures to ``runs/signoff.csv`` (4eb0a51, which also empties
``signoff/pending``), and ``signoff run signoff/fsa.toml --release`` in a
checkout of 4eb0a51 ended::

   PASS  lvs          11 of 11 items passed, 852 s
   PASS  drc          3 of 3 items passed, 900 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fsa: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

``make views`` and ``make check-views`` in the clean clone then passed: the
LEF's 333 pins with antenna areas on 318, both netlists at each corner, the
func models at three corners and the shift models at slow and fast within
0.006 ns of flat timing with ideal edges (up to 0.135 ns with the
``sg13g2_buf_2`` driver, ``rst_core_n`` hold in shift), and the four SDC
views.

Worst paths in sign-off's reports:

.. list-table::
   :header-rows: 1

   * - Check (run 21)
     - Slack (ns)
     - Path
   * - setup, func, slow
     - +0.820
     - ``u_parity0.u_high.u_macro`` read into ``u_parity0.prd_data[38]``
   * - setup, second and third
     - +0.824, +0.825
     - page-buffer read into ``read_data_slot0_plane1[32]``, parity read into
       ``u_parity1.prd_data[27]``
   * - hold, shift, fast
     - +0.062
     - ``rst_cfg_n`` removal at ``u_reset_link_core.stage2``
   * - hold, func, fast
     - +0.075
     - ``u_fill.write_data[28]`` into ``u_page_buffer.u_slot0_plane0.u_macro``
   * - transition, slow
     - +0.078
     - ``wire7826/A`` at 0.792 ns for 0.87 ns

Against release 1.1's first database
=====================================

flow/lib/histograms.tcl on sign-off's extraction, functional constraints,
cell pins without the antenna diodes. Run 15c's counts are from
runs/15-margins.rst.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15c (bb812ee)
     - Run 21
   * - transition at slow, 0.6 to 0.8 ns
     - 189
     - 211
   * - transition at slow, over 0.8 ns
     - 0
     - 0
   * - transition at fast, over 0.4 ns
     - not counted
     - 1
   * - hold at fast, 0.02 to 0.04 ns
     - 1
     - 0
   * - hold at fast, 0.04 to 0.10 ns
     - 19
     - 6
   * - worst macro input at slow
     - 0.571 ns (95.9%), 4 over 90%
     - 0.488 ns (81.9%), none over 90%
   * - setup, func, slow
     - +0.815 ns
     - +0.820 ns
   * - hold, with 0.07 ns uncertainty
     - +0.027 ns
     - +0.062 ns
   * - ``clk_core`` sinks, derated
     - 2.083 to 2.634 ns
     - 2.089 to 2.620 ns
   * - unscheduled mean and skew
     - 2.374 ns, 0.202 ns
     - 2.345 ns, 0.207 ns
   * - macro pins, read data
     - -0.125 ns, +0.032 ns
     - -0.091 ns, +0.032 ns
   * - hold buffers
     - 1.15% (675)
     - 1.17% (685)
   * - placed cells
     - 38,680
     - 38,656
   * - static IR drop, VDD and VSS
     - 0.12%, 0.10%
     - 0.12%, 0.10%
   * - power at the workload
     - 75.9 mW
     - 75.9 mW

The histogram script reads the worst hold at the fast corner as 0.058 ns,
where sign-off reads 0.075 ns in func mode. The script's session was not
compared with sign-off's, so its hold bins are a little pessimistic and are
used only to compare runs.

The routed block is ``runs/21-routed.png``.

Open
====

The clock tree still comes out early before the trim, since the stages up to
the routed block are run 15's. On the first repair session's extraction the
``clk_core`` taps stood at 2.041 to 2.408 ns for 2.35 ns and the macro
branches at 1.983 to 2.093 ns for 2.23 ns. That session put one delay cell
ahead of 14 of the 16 taps and one to three ahead of each macro branch, and
split six clock nets over 16 loads with 13 buffers (42 cells new, resized or
moved). The second session trimmed the macro branches again.
