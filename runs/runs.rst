====
Runs
====

Each row is one run of the flow that decided something. Slack is at the slow
corner with 5% derates and 3% setup uncertainty, from the stage named. Hold is
the worst hold slack at that stage, before the clock tree when the stage is
placement. Area is standard-cell area without the macros (1.203 mm2).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - clk_core WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cells
     - Area (mm2)
     - Record
   * - 1
     - 8362ab8
     - synthesis, W = 64 and 32
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 46,823 and 43,750
     - 0.732 and 0.694
     - `01-first-count.rst <01-first-count.rst>`_
   * - 2
     - b349515
     - global route estimate after placement, W = 64
     - -0.592
     - -13.5
     - -0.69
     - 0
     - not run
     - 47,505
     - 0.737
     - `02-first-placement.rst <02-first-placement.rst>`_
   * - 3
     - 9c56d43
     - global route estimate after placement, W = 32
     - +0.257
     - 0
     - -0.71
     - 0
     - not run
     - 44,045
     - 0.695
     - `03-placement-w32.rst <03-placement-w32.rst>`_
