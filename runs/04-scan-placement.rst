=====================================
Run 4: scan insertion and placement
=====================================

The flow now swaps every flip-flop for a scan flop after the floorplan, before
the power grid (``flow/fsa/scan_swap.tcl``), and stitches eight chains by
location after global placement (``flow/fsa/scan_stitch.tcl``). The outline
script counts each flip-flop at the scan flop's area (68.95 against 48.99 um2),
so the starting utilization stays at 53% with scan. The core grew to 2381.28 x
1587.60 um.

The first attempt stopped in the global-placement hook::

   Error: global_place.tcl, 78 can't read "core": no such variable

because the flow sources hooks inside a procedure. The stitch script now reads
the core from the database. The placement check then failed with::

   check: FAIL func setup: Warning: There are 7776 unconstrained endpoints.

These were the scan enable pins, since ``scan_en`` is left free in the flow so
that shift paths get hold repair. The flow's constraint branch now gives
``scan_en`` an input delay and a one-period bound without a hold check, and the
placement check passed in both modes.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan flops
   * - 0, 1, 2, 3, 7
     - clk_core
     - 1,069, 1,070, 1,069, 1,070, 1,070
   * - 4
     - clk_cfg
     - 937
   * - 5
     - clk_in
     - 1,325
   * - 6
     - clk_nand
     - 166

tests/scan/run.sh traced all 7,776 flops in the netlist written from the placed
database and shifted a 0011 pattern through every chain for 1,341 cycles with no
miss (69 s). With ``rst_core_n`` low the five clk_core chains and the clk_cfg
chain missed, as they must, and a netlist with one SCD pin cut failed the trace.

signoff ``structure``, ``crossings``, ``equiv``, ``gatesim`` and ``rtl`` passed on
this placed database (``-D stage=3_place``), after the crossings and the allowed
constant outputs and unread inputs were listed in signoff/fsa.toml.
