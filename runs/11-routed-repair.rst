==================================
Run 11: repair of the routed block
==================================

Run 10's block missed setup by 1.52 ns although repair at global route had met
it. On the routed block the placement estimate reads the worst path at
+0.15 ns while the extraction reads -1.52 ns: weak gates drive long routed
nets, such as an ``a21oi_1`` on 264 fF at 3.23 ns. The clock tree was 0.2 ns
early against its schedule in the same way, with tap means from 2.03 to
2.29 ns, because its delay cells were sized on the placement estimate.

``make eco`` now repairs the routed block against its extraction in two
sessions (flow/fsa/eco_clock.tcl and flow/fsa/eco.tcl). The extraction's
capacitance is taken 12% up at the slow corner and down at the fast one, as
sign-off does, and reproduced sign-off's -1.5201 ns exactly.

1. The first session puts a new buffer level under the seven clock buffers with
   16 to 32 loads (17 buffers), then trims each tap and macro branch with delay
   cells (40 cells in all), and routes again.
2. The second trims again against the new routes (3 taps and 3 macro branches
   moved), runs repair_design (26 resized, 33 buffers), setup repair (5 resized,
   9 buffers, +0.08 ns on its own extraction) and hold repair (73 buffers), adds
   one delay cell on the configuration reset at its synchronizer, and routes
   again.

Each session places only the new and resized cells and routes every signal net
again from its guides. Three cheaper ways failed on run 8's database first:

- Routing only the touched nets stopped the router on existing off-grid access
  wires at the macro pins (``DRT-1010 Unsupported non-orthogonal wire``).
- Copies of an overloaded clock buffer hung in parallel on its input net
  lengthened the trunk net ahead of the macro branch, and after routing the
  unscheduled mean came out at 2.110 ns where 2.33 ns was predicted. The new
  buffer level leaves every trunk net as it was, and the second session then
  found the taps within 0.01 ns of the prediction.
- Clearing the macro and port nets as well left over 400,000 violations in the
  router's first pass.

The second session first ended with a check extraction of its own. Run in the
same session as the first extraction, it compounded adjust_rc's corner factors
(764 pF of wire at slow for 536 pF nominal) and reported a false -1.53 ns, and,
run before the database was written, it dropped the router's min-area patches.
The first sign-off of this block therefore failed ``routing`` with 8,796 Metal2
minimum-area markers. The check extraction has been taken out.

The run is run 10's checkout with its build folder, brought to commit b12f570.
The stages up to routing have unchanged inputs and were not run again. The
first session ran at 275cb92, the second stopped there at its first delay
cell with ``EST-0104 inconsistent parasitics state`` and was run again alone
after the fix, whose only effect on the first session is one more estimate.
After the routing failure above, the second session was run once more from the
same input at b12f570, and make rebuilt the final report, the GDS and the
sign-off from it. The verdict below is from the last ``make signoff`` at
f0d0387, which only added the recorded figures.

``make signoff`` then ran ``signoff run signoff/fsa.toml`` with the kit's main
DRC rules only, as at a release, and the project's own scripts::

   PASS  design size bench structure equiv crossings placement antenna
         parasitics coverage corners grid gatesim macros mutants clocks
         constrained exceptions sdc power routing ir rtl goals
   PASS  lvs          11 of 11 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 1088 s
   OPEN  electrical   7 of 19 items passed
   OPEN  slack        37 of 42 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN fsa (not signed off): 27 passed; open: slack, electrical
   check_floorplan: 96 passed, 0 failed
   latency: 8 failed
   hold_share: 422 hold buffers, 6891 um2 of 957040 um2 in 48739 cells, 0.72% (limit 10%)

The first two full runs of this block failed only ``record``: no figures had
been recorded, and then the first recording left out the timed-endpoint count.
runs/signoff.csv now holds the figures that ``signoff run --record`` wrote for
this block.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 11
   * - setup slack, func slow
     - -1.52 ns, 47 endpoints
     - -0.028 ns, 6 endpoints
   * - hold slack, func and shift
     - -0.13 ns slow, -0.10 ns fast
     - -0.014 ns typical, -0.028 ns fast, 1 endpoint
   * - removal, shift
     - -0.007 ns
     - met
   * - slew, capacitance, fanout at slow
     - 76, 57 and 6 pins
     - 10, 31 and 0 pins
   * - clk_core sinks outside 2.0 to 2.7 ns
     - 2,278 of 5,360
     - 4 (late, up to 2.714 ns)
   * - unscheduled mean, skew
     - 2.153 ns, 0.410 ns
     - 2.348 ns, 0.275 ns
   * - macro pins offset (-0.12 ns)
     - -0.046 ns
     - -0.068 ns, 2 of 12 pins off by more than 0.15 ns
   * - read data offset (+0.10 ns)
     - +0.111 ns, 13 of 384 off
     - +0.088 ns, none off
   * - hold buffers
     - 0.54%
     - 0.72% (422 buffers)
   * - standard cells
     - 48,510, 0.953 mm2
     - 48,739, 0.957 mm2
   * - utilization
     - 57.0%
     - 57%
   * - power at the workload
     - 75.8 mW
     - 76.3 mW
   * - static IR drop, VDD
     - 0.18%
     - 0.171%

The remaining setup misses are channel 1's word-beat decode into its FIFO
storage, and the hold miss is one page-buffer data input. Both, the slew and
capacitance misses and the four late read-data registers are listed in
signoff/pending.

.. image:: 11-routed.png
   :width: 600
