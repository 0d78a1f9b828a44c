=================================
Run 9: shift-mode crossing bounds
=================================

In run 8 the shift mode failed hold by 1.18 ns on 103 to 146 endpoints, all at
the first stages of the FIFO synchronizers and at the FIFO storage reads::

   fail hold/shift/slow_1p08V_125C: -1.1843 ns (at least 0), u_channel1.u_fifo.rd_ack$_DFF_PN0_/Q
        to u_channel1.u_fifo.u_wr_rd_ack.stage1$_DFF_PN0_/D; 103 of 16067 endpoints miss

All four clocks run at 40 ns in shift, so the timer took the asynchronous
crossings as synchronous paths. The shift constraints now give those first
stages and storage reads one shift period without a hold check, as the
functional constraints do with one functional period. The reason is written
above the exceptions: every scan flop takes its scan input in shift, and no
chain crosses a clock domain.

``signoff run --only timing`` on the run 8 database then gave::

   fail hold/shift/slow_1p08V_125C: -0.13144 ns (at least 0), u_parity1.write_data[55]$_DFFE_PN0P_/Q
        to u_parity1.u_high.u_macro/A_DIN[23]; 15 of 13628 endpoints miss
   PASS  exceptions   3 of 4 items passed
         fail pending/paths: nothing fails under the pending row fsa:exceptions:paths: remove the row

so the shift mode now misses only the macro-input hold that the functional mode
misses too. The 14 exceptions that run 8 found matching no path all matched in
this run, with the functional constraints unchanged, and the cause of the
earlier report was not found. A sign-off run of the logic checks and the decks
on this database passed structure, equiv, crossings, gatesim, rtl and lvs (11
of 11 items, 980 s). The kit's DRC deck was still running when the run was
recorded.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - hold slack, shift slow
     - -1.18 ns, 103 endpoints
     - -0.13 ns, 15 endpoints
   * - exceptions
     - 14 of 36 unmatched
     - all matched
