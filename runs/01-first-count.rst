=============================
Run 1: first synthesis count
=============================

The first synthesis of the full RTL was counted at both encoder widths that the
specification allows, to set ``ENC_WIDTH`` by the rule of the plan. The width
stays at 64 unless the count lies nearer the planned 31,000 at 32. The counts
below come from the flow's own synthesis (``make synth``, ABC_AREA = 1) of the
RTL of commit 8362ab8 with only the width changed, in
``reports/ihp-sg13g2/fsa/base/synth_stat.txt``. The first counts, taken on the
RTL of commit 2ae8aa7 when the width was decided, were 46,093 and 43,806.

.. list-table::
   :header-rows: 1

   * - ENC_WIDTH
     - Cells
     - Of which buffers
     - Area with macros (um2)
   * - 64
     - 46,823
     - 11,005
     - 1,934,861
   * - 32
     - 43,750
     - 10,086
     - 1,897,318

Both counts lie well above 31,000, and the 32-bit encoder is nearer, so
``ENC_WIDTH`` is 32 and the channels drain in turn (commit 9c56d43). The
buffers are stripped again at the floorplan (REMOVE_ABC_BUFFERS), so the
placed count in run 3 is the one to hold against the plan.

The unit table of the plan is compared below with a hierarchical synthesis of
the same RTL (commit 8362ab8) at W = 32 (Yosys ``synth`` and ABC mapped to the slow library,
without buffering), which gave 23,438 cells in total against the plan's 21,000.

.. list-table::
   :header-rows: 1

   * - Unit
     - Plan
     - Synthesized
   * - ingest (81-bit x 16 FIFO)
     - 2,600
     - 3,214
   * - fill
     - 600
     - 374
   * - page_buffer
     - 300
     - 685
   * - parity, both planes
     - 2,400
     - 1,556
   * - drain
     - 500
     - 989
   * - bch_encoder
     - 7,500 (W = 64)
     - 3,314 (W = 32)
   * - channel_out, both
     - 3,400
     - 8,164
   * - stripe_seq
     - 1,800
     - 3,121
   * - configuration
     - 2,300
     - 1,867

The channel outputs are the largest miss. Each holds a staging FIFO of eight
64-bit words with flags, a 224-bit parity hold register and a 33-bit x 16
asynchronous FIFO, which is about 1,470 flip-flops against the plan's 1,700
cells. The planned size of the requirements is therefore about 44,000 placed
cells rather than 31,000, as run 3 shows. Note that the locked planned size of
signoff/fsa.limits.toml is 62,000 cells, twice the requirements' figure.
