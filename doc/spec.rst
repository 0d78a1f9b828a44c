===========================
Dalianite-FSA specification
===========================

Dalianite-FSA is the write path of a space-grade NAND flash recorder controller.
It takes 64-bit payload words from the payload router, assembles them into
two-plane die pages, keeps a running XOR parity page across each stripe of eight
dies, and sends every page through a BCH encoder to one of two ONFI channel
controllers. You configure it, and read a record of every closed stripe, over
AXI4-Lite. The block is built flat (level ``fsa``) in IHP SG13G2 at 115 MHz, with
eight SRAM macros and about 31,000 placed cells, and its clock tree follows a
written skew schedule.

The ports, registers and record words, and the outcome wherever two requests can
meet, are given in the Dalianite-FSA interface specification. This document
describes the function, the pipelines, the resets, the clocking and the
floorplan.

The RTL is frozen at commit d619ac6. From then on an RTL change needs a reason
from a report, a review finding or a failing test. Figures marked *(estimate)*
come from the estimate made when the block was planned. Measured figures name
the run in runs/ that made them.

This specification describes release 1.2. Release 1.2 is an ECO on the routed
block that the flow after release 1.1 builds from the frozen RTL (run 24,
rebuilt as run 26), and its RTL is the frozen RTL with the patch in eco/,
which make applies to a copy. It changes two things. Every reset of the
``clk_core`` and ``clk_cfg`` pair is asserted at a ``clk_cfg`` edge, with the
latency given in the interface specification, and a START_ROW write while the
link between the two clocks is in reset is refused with SLVERR.


Data flow
=========

A stripe spans eight dies on two channels, and die *d* sits on channel *d* mod 2.
Up to seven dies take data pages, and one further die takes the stripe's parity
page. Each die page is a two-plane page of 2 x 4 KB, and a plane page is 512
words of 64 bits. Word *k* of a die page (0 to 1,023) belongs to plane *k*\[9]
at macro address *k*\[8:0]. Every die of a stripe is programmed at the same row.
The first stripe takes the row that you write to START_ROW, and each later
stripe takes the previous row plus one. The row wraps from 0xFFFFFF to 0.

Words arrive on ``clk_in`` as AXI4-Stream and cross to ``clk_core`` through a
flop FIFO. The fill unit writes each word into a plane-page buffer and, in the
same pass, XORs it into the parity page of its plane. The stripe sequencer gives
every filled page a die, opens the page on the die's channel, issues the program
command on the North port and starts the drain. The drain reads the page, plane
0 first, through the BCH encoder into the output FIFO of the channel, which
crosses to ``clk_nand``. When the stripe's closing page has been filled and both
parity pipelines are empty, the parity page drains from the parity macros to its
own die in the same way. Once every page of the stripe has left its channel and
every program status has been accepted, the stripe-close record is pushed into
the record queue, where you read it over AXI4-Lite.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 16 16 52 16

   * - Unit
     - Clock
     - Function
     - Cells *(estimate)*
   * - ingest
     - clk_in, clk_core
     - AXI4-Stream slave and an 81-bit x 16 asynchronous flop FIFO
     - 2,600
   * - fill
     - clk_core
     - word and plane counters, buffer write, parity feed, tag capture, flush
     - 600
   * - page_buffer
     - clk_core
     - four single-port macros forming two slots of two planes
     - 300
   * - parity (one per plane)
     - clk_core
     - two two-port macros and the five-cycle read-modify-write pipeline
     - 2 x 1,200
   * - drain
     - clk_core
     - two drain engines, page read, zero padding, transport to the encoder
     - 500
   * - bch_encoder
     - clk_core
     - W-bit parallel remainder update with one context for each channel
     - 7,500
   * - channel_out (one per channel)
     - clk_core, clk_nand
     - 64-to-32 serializer, parity append, 33-bit x 16 asynchronous FIFO,
       die-page completion
     - 2 x 1,700
   * - stripe_seq
     - clk_core
     - slot ownership, die order, commands, status, row, record contexts
     - 1,800
   * - config
     - clk_cfg
     - AXI4-Lite registers, record queue, interrupt
     - 2,300

The units were first estimated at about 21,000 synthesized cells and 27,000
to 29,000 placed cells. The routed block of run 12 holds 37,577 standard
cells in 0.942 mm2, fill left out, and this is the planned size of the block.
It lies above the 31,000 placed cells of the requirements, mainly because the
estimate took the flip-flop FIFOs and the channel outputs too small and left
the tie cells of the flip-flops without reset out. The table gives the count
of run 12 by unit and class, as flow/lib/cell_count.tcl prints it for any
database of the flow. The signed-off block of release 1.0 (run 14) holds
37,550 standard cells in 0.941 mm2, by sign-off's count.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 14 14

   * - Unit or inserted cells
     - Cells
     - Logic
     - Flip-flops
     - Buffers and inverters
     - Area (um2)
   * - ingest
     - 3,193
     - 1,838
     - 1,349
     - 6
     - 133,357
   * - fill
     - 414
     - 262
     - 132
     - 20
     - 12,387
   * - page_buffer (and 4 macros)
     - 682
     - 415
     - 262
     - 5
     - 25,507
   * - parity, each plane (and 2 macros)
     - 776
     - 487
     - 289
     - 0
     - 26,666
   * - drain
     - 759
     - 476
     - 197
     - 86
     - 21,060
   * - bch_encoder
     - 3,284
     - 2,694
     - 587
     - 3
     - 73,385
   * - channel_out, channel 0
     - 4,551
     - 3,045
     - 1,481
     - 25
     - 144,194
   * - channel_out, channel 1
     - 4,444
     - 2,913
     - 1,481
     - 50
     - 143,844
   * - stripe_seq
     - 3,203
     - 2,357
     - 764
     - 82
     - 77,772
   * - config (and 8 clock gates)
     - 1,483
     - 511
     - 933
     - 31
     - 76,998
   * - reset synchronizers
     - 21
     - 7
     - 12
     - 2
     - 940
   * - repair buffers
     - 6,347
     -
     -
     - 6,347
     - 52,910
   * - tie cells
     - 4,275
     -
     -
     -
     - 31,026
   * - clock tree
     - 2,331
     -
     -
     -
     - 82,862
   * - hold buffers
     - 587
     -
     -
     -
     - 9,778
   * - antenna diodes
     - 451
     -
     -
     -
     - 2,455
   * - total
     - 37,577
     - 15,492
     - 7,776
     - 6,657
     - 941,806

The synthesized gates carry no unit in their names, so the script gives each
gate the unit whose registers, macros or named nets feed it, or else the unit
that it feeds. The logic of a unit is therefore close to its RTL module but
not exact. Of the tie cells, 1,852 hold macro pins in the SRAM wrappers and
2,419 hold the reset pin of a flip-flop that has no reset, because every
flip-flop of the kit has one.

Synthesis maps with ABC's speed script (``ABC_AREA = 0``). The area script
that the flow used up to run 11 builds the enable multiplexers of 6,442
flip-flops and the FIFO read multiplexers from NAND, OAI and inverter gates,
and gave 33,664 cells after the removal of ABC's buffers, where the speed
script gives 23,588 in 1.4% less area with the same setup slack on the
synthesized netlist. Run 11 placed 48,739 cells with the area script. The
locked ``cells`` figure of the limits (62,000) is the ceiling that sign-off's
size check puts on the synthesized count, not the planned size.

The sizing parameter is the encoder width ``ENC_WIDTH`` (W). Only 32 and 64
divide both the 64-bit word and the 8,192-bit codeword. W was planned at 64, to
change to 32 only if the first count lay nearer 31,000 at 32. The first
synthesis (run 1 in runs/) gave 46,093 cells at W = 64 and 43,806 at W = 32,
ABC's buffers included, both above the planned figure, so W is 32 and the two
channels drain in turn.

Every SRAM, clock gate and synchronizer sits behind a wrapper module. The SRAM
wrappers tie the BIST pins to 0, tie A_DLY and B_DLY to 1 as the macro datasheet
asks, and hold the bit masks at all ones. Clock gates (``sg13g2_slgcp_1``) are
used only on wide registers that load rarely, namely the configuration registers
and the record store.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 30 8 18 30

   * - Group
     - Macro
     - Count
     - Size (um)
     - Instances
   * - page buffer
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.48 x 191.34
     - ``u_page_buffer/u_slot{0,1}_plane{0,1}/u_macro``
   * - parity
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - 685.49 x 219.77
     - ``u_parity{0,1}/u_low/u_macro`` (bits 31:0) and
       ``u_parity{0,1}/u_high/u_macro`` (bits 63:32)

The macros take 4 x 0.1501 + 4 x 0.1507 = 1.203 mm2. In the slow-corner timing
model their clock-to-output is 6.31 to 6.73 ns (single-port) and 6.45 to 6.86 ns
(two-port, both ports) against the 8.695 ns period. Address and data hold reach
0.85 and 1.05 ns, and write and enable setup reaches 0.97 ns. At the fast corner
the read takes 2.32 to 2.44 ns and data hold reaches 0.41 ns. Every signal pin
lies on the bottom edge on Metal2, and the supply pins run upright on Metal4.

Read data is valid after the edge that samples the read, and it is captured by a
read-data register (P2 or D2) at the next edge. The macro holds its output until
its next read. The two-port macro has no handling of a read and a write to one
address in one cycle, so the pipelines below never let that happen.


Pipelines
=========

Parity update
-------------

Each plane has its own parity pipeline, which takes one word per cycle and
completes it in five cycles.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Operation
   * - P0
     - Port register holds the address and the word from the fill.
   * - P1
     - The macro reads port B at the P0 address. A word of the stripe's first
       data page skips the read.
   * - P2
     - Read-data register at the macro pins takes nothing but the macro output.
   * - P3
     - The XOR of P2 and the delayed word (or the word alone on the first data
       page) goes into the write register.
   * - P4
     - The macro writes port A.

Each address of a plane is written once per die page and in address order, so a
read never meets a pending write to its own address. The parity drain of a
plane starts only when that plane's pipeline holds no word in P0 to P4.

The stage registers each load from the one before at every edge. Port B samples
the address at the edge that leaves P0, P2 holds the macro output from the edge
that leaves P1, and port A samples the write at the edge that leaves P4, five
edges after the word entered P0. The drain's D0 holds its read address, and port
B samples it at the edge that leaves D0. The parity drain loads address 0 of a
plane into D0 only in a cycle in which P0 to P4 of that plane are all empty.

A stripe takes a parity plane with the first word that its first data page
writes into that plane, and gives it back when its parity drain has issued the
last read of that plane. The fill keeps one free flag per plane. Only that first
word waits for the plane's flag, and it clears the flag, so the later words of
the page, which own the plane, never wait for it. The flag is set again by the
drain's release. The parity drain always reads plane 0, and it reads plane 1
only when the count exceeds 512. A plane that the first page never wrote is
neither taken nor released, and the parity drain sends it as zero without
reading it. A release therefore always belongs to the stripe that holds the
plane, and a late release can never free a plane that a younger stripe has
filled.

Page drain
----------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Operation
   * - D0
     - Address register at the macro pins.
   * - D1
     - The macro reads.
   * - D2
     - Read-data register at the macro pins (shared with P2 on the parity
       macros).
   * - D3
     - Transport register at the east end of the plane channel, holding the
       word, its channel and its codeword flags.

The drain has one engine for each channel. The engines take turns on alternate
core cycles, and an engine issues a word on its own cycle only while it holds a
credit. Each channel starts with eight credits and gets one back whenever its
channel_out takes a word from its staging FIFO. An engine issues all 1,024 words
of a die page and sends every word at or beyond the page's count as zero. It
copies the count when the job starts and keeps that copy until the job ends.

BCH encoder
-----------

The encoder input register E0 follows D3. In the cycle after a word enters E0,
the context of its channel takes the remainder update, and the word moves on to
the output register E1 towards channel_out. For a 64-bit word *d*, with d[63]
the highest degree,

.. math::

   t = r[223{:}160] \oplus d, \qquad
   r' = \{r[159{:}0], 64'b0\} \oplus \bigoplus_{i=0}^{63} t_i \,(x^{224+i} \;\mathrm{mod}\; g(x))

and the old remainder counts as zero on the first word of a codeword. The update
completes in one cycle. At W = 64 each remainder bit is an XOR of about 33
inputs and each feedback bit fans out to about 112 of them, which is six XOR
levels and three buffer levels, about 3.5 ns at the slow corner *(estimate)*
against the 8.434 ns left by the setup uncertainty. The two contexts alternate
every cycle at W = 64, so both channels could drain at once. The block is built
at W = 32, where a word takes two cycles and the encoder serves one channel at a
time. The sequencer therefore starts a drain job only while both engines are
idle, and the channels drain die page by die page in turn.

Each channel_out keeps a staging FIFO of eight words, splits each word into two
32-bit beats (bits 63:32 first) and, after the last word of a codeword, sends
the seven parity beats of that codeword. The beats cross to ``clk_nand`` through
a 33-bit x 16 asynchronous FIFO (data and last).

A channel reset blocks the core side of that FIFO while the flush runs. The
drain stops issuing one cycle into the block, and a word reaches channel_out
seven cycles after its issue, so the staging FIFO takes no word from the
start of the block until seven cycles after its end, whatever its length. The
drain issues again ten cycles after the block at the earliest.

The ``clk_nand`` half reports each die page taken in full by a toggle at its
last beat. The toggle has no reset of its own and is cleared with the FIFO's
read pointer, only after the core side has seen the block. The core judges
whether the open die page was cut one cycle after its channel reset flag
rises, by which time every toggle sent before the reset has passed the
synchronizer.


BCH code
========

Each plane page holds four 1 KB codewords of 128 words. The code is a binary BCH
code with t = 16 over GF(2^14), shortened to 8,192 data bits and 224 parity
bits. The field is built on the primitive polynomial

   p(x) = x^14 + x^5 + x^3 + x + 1 (0x402B).

The generator polynomial is the least common multiple of the minimal polynomials
of alpha, alpha^3, ..., alpha^31. It has degree 224, and with bit 224 as the
coefficient of x^224 it reads

   g = 225'h1_22f1755614a4c377fc816ca00bd3e8f407385c3f4ddef681c94db411.

The code is systematic, and the parity is r(x) = m(x) x^224 mod g(x). In the
message polynomial the first bit sent has the highest degree. Each 64-bit word
leaves as two beats, bits 63:32 first, and within a beat bit 31 precedes bit 30,
so bit 63 of a codeword's first word is the coefficient of x^(8191+224). The
parity r[223:0] follows the codeword's 256 data beats as seven beats, r[223:192]
first and r[31:0] last. A plane page is therefore 4 x (256 + 7) = 1,052 beats,
and a die page 2,104.

The following codewords give the parity beats in the order sent and can be used
to check an encoder.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Codeword
     - Parity beats, first to last
   * - bit 0 of word 127 set, all else 0
     - 22f17556 14a4c377 fc816ca0 0bd3e8f4 07385c3f 4ddef681 c94db411
   * - bit 63 of word 0 set, all else 0
     - b30c0dc2 82fe10d1 7ea29803 504ffb5c d9090f9c bec47dcc b2c132b9
   * - every word 0xFFFFFFFFFFFFFFFF
     - c3a725b1 0f37a1b3 00bc3462 66c40a3b 6ce63efd efcdfb08 64454f21
   * - word *i* equal to *i* (0 to 127)
     - 6385c403 a7282115 70ede240 33062e4e 6209dd1f cd56ec5c cfe6ad5c


Slots and dies
==============

The four page-buffer macros form two slots, and each slot holds one die page in
its plane 0 and plane 1 macros. A slot moves from free to filling, full,
draining and back to free. The fill takes the lowest-numbered free slot when a
page starts, and it keeps one word per cycle across a page boundary whenever the
other slot is free. The fill and the drain never address one slot in the same
cycle, because the stripe sequencer gives each slot to one of them at a time.

A die is busy while ``seq_rb`` shows it busy, and also from the acceptance of a
program command to it until its program status has been accepted, whatever
``seq_rb`` shows. A NAND die stays ready while its page data loads, so the ready
line alone would let a second command reach a die that is still loading. A die
that has taken a page of the current stripe is not used again in that stripe.

For every filled data page, and for the parity page, the sequencer picks the
lowest-numbered die that is not busy, not yet used in the stripe, and whose
channel has a drain engine with neither a job nor a queued job and is not in
reset. An engine is idle as soon as it has issued its last word, while the
channel may still be loading the die, which is why the busy rule above does not
rely on the engine. The sequencer then opens the die page on that channel,
issues the program command (die and row) until it is accepted, and starts the
drain job. The page is opened before the command so that the channel's
``clk_nand`` half already tracks the die page if a core reset follows.

Pages get their dies in strict order. The data pages of a stripe go in fill
order, then its parity page, and a page of a younger stripe gets a die only
after the older stripe's parity page has been given its die. The parity
page goes to the die picked after the closing page, so a stripe of *n* data
pages uses *n* + 1 dies.


Flush and partial stripes
=========================

A stripe closes after its seventh data page. A word with ``in_tlast`` set closes
it after the page that holds that word, and a reset of ``clk_in`` alone closes it
with the page in progress. The close reason is 1 (flush) whenever the closing
page holds a word with ``in_tlast``, 2 when the ingest reset closed it, and 0
otherwise.

A closing page shorter than 1,024 words is completed with zero words by the
drain, which are never written to the buffers. Zero words leave the parity
unchanged, so the parity of the written words is correct for the padded page.

Only the stripe's first data page initializes the parity macros (P1 skips the
read), so addresses that the first page did not write still hold an older
stripe's parity, or unknown values after power-up. The fill therefore records
how many words the first page wrote (1,024 when it was full), and the parity
drain takes that count as its job count. Every parity word at or beyond the
count leaves as zero. Because the drain engine copies the count when the parity
job starts, the next stripe can fill plane 0 of the parity macros, and record a
new count, while plane 1 of the previous parity page is still draining.

The next stripe starts with the first word after the closing page. The fill
takes it only when a slot is free, its parity plane is free, a row is armed and
one of the two record contexts is free. Until then the word waits
in the ingest FIFO, and ``in_tready`` falls when the FIFO is full.


Stripe-close record
===================

The stripe sequencer keeps two record contexts, so one stripe can close while
the next one runs. A record holds the row, the number of data pages and the
close reason, the die of every data page in the order used, the parity die, the
first block tag (``in_tuser`` of the first word) of every data page, the program
status and drain status of every die, and the stripe number since the last core
reset. The word layout is given in the interface specification.

A record is pushed when all pages of its stripe have drained, every die page
that started on a channel has been taken there in full or judged cut by a
``clk_nand`` reset, and all its program statuses have been accepted. A status
taken just after ``rst_nand_n`` falls therefore cannot push a record without
the drain-failed bit of a die page that the reset cut. A push is held until
the record queue in ``clk_cfg`` takes it, and the queue holds four records.
Records enter the queue in stripe order, so a younger stripe that finishes
first waits for the older one. While the queue is full, pushes wait, and once
both contexts are taken no new stripe starts, so a full queue finally stops
ingest.


Resets
======

Each clock has its own active-low reset (``rst_core_n``, ``rst_cfg_n``,
``rst_in_n``, ``rst_nand_n``). ``rst_in_n`` and ``rst_nand_n`` are asserted
asynchronously and released through a two-flop synchronizer in their own
domain. ``rst_core_n`` and ``rst_cfg_n`` are both taken into ``clk_cfg``, and
every reset of the pair is asserted and released at a ``clk_cfg`` edge
(section Resets of clk_core and clk_cfg). No port accepts a transfer while the
logic behind it is in reset, apart from ``in_tready`` at the start of a core
reset and a handshake on the edge that clears a North or South output. The
effect of a reset of one domain alone is given below, and the port values
during each reset, with their edges, are listed in the interface
specification.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Reset
     - Effect
     - Records dropped
   * - rst_in_n
     - Drops the words in the ingest FIFO. The current stripe closes with the
       page in progress (reason 2), or with no new page if that page had no
       word yet. The rest of the block keeps running.
     - None. The closed stripe gets its record.
   * - rst_core_n
     - Clears the stripe state, the slots, the record contexts, the
       outstanding commands and the row, which stays disarmed until you write
       START_ROW again. Both parity planes become free. Drops the words in
       the ingest FIFO. Holds ``seq_cmd_valid`` and ``seq_sts_ready`` low,
       and ``in_tready`` from the eighth ``clk_in`` edge after ``rst_core_n``
       falls at the latest (``clk_in`` at 10 ns), because the reset is first
       taken into ``clk_cfg`` and reaches the ingest side only through the
       FIFO's synchronized flush request. Words taken at up to seven edges are
       dropped. A START_ROW write while the link to ``clk_cfg`` is held in
       reset is refused with SLVERR. Each channel with an open die page
       completes it to 2,104 beats.
     - The running stripe and every closed stripe whose record the queue had
       not yet taken. Records already in the queue are kept.
   * - rst_cfg_n
     - Returns the registers and the record queue to their reset values and
       disarms the row. The running stripe finishes with the row it latched,
       and no new stripe starts until you write START_ROW again.
     - Every record in the queue. A record that the core had not yet handed
       over is pushed after the reset ends, and so is a record that the
       queue took at the assertion edge itself, because the core sees no
       acknowledge for it.
   * - rst_nand_n
     - Drops both channel FIFOs. Each die page that its channel has not
       taken in full, whether its drain job is still in progress or has issued
       its last word and left beats in the FIFOs, and each job handed to an
       engine while its channel is in reset, ends as a drain failure of its die. A failed job frees its slot, and a failed parity job
       releases every plane that holds data and that it had not yet read. A
       page whose open had not completed waits for a die again. A die page
       whose last beat was taken before the fall is not failed. This holds
       for a pulse of any width. After the reset ends, later pages drain
       normally.
     - None. The failure is reported in the record.

A core reset disarms the row because the stripe count restarts, and a new stripe
from the START_ROW value would program rows that already hold recorded data. A
NAND page cannot be programmed again without an erase. The row of the most
recent stripe's first command stays readable in LAST_ROW across a core reset, so
you can arm the next free row. An update that is still on its way to
``clk_cfg`` when the link reset asserts is dropped, and LAST_ROW then keeps the
row of the stripe before, one row behind the stripe that the reset cut. Unless
your own records show that no stripe was starting, write START_ROW two rows
past LAST_ROW after a core reset.

A core reset also clears the record of which dies have a command outstanding,
while a die that took a command before the reset may still be loading or
programming. The flash command sequencer is not reset with the core, and it
returns exactly one status for every command that it accepted, also when a core
or ``clk_nand`` reset cut the data of that command. After the core reset the
block accepts and ignores each status for a die with no command outstanding.
The row rule is the hold-off. You write START_ROW after a core reset only once
the flash command sequencer has reported the end of every program that was
outstanding at the reset, so no die still loading or programming gets a new
command, and no late status is taken for a new one.

The ``clk_nand`` half of each channel_out is outside ``rst_core_n``. It tracks
every die page from the moment the page is opened, before its command is
issued. When it sees the core side in reset with a die page open, it sends the
remaining beats of that die page as zero words, with ``chN_last`` on beats 1,052
and 2,104 and ``chN_abort`` on beat 2,104. Beats that were still in the FIFO when
the reset came are among the zero beats. A cut at any point of the die page,
including between its two planes and before its first beat, therefore leaves the
channel aligned on a die-page boundary.

Resets of clk_core and clk_cfg
------------------------------

``rst_core_n`` and ``rst_cfg_n`` are each taken into ``clk_cfg`` by a reset
capture of three stages (``u_reset_core`` and ``u_reset_cfg``). The first stage
is cleared by the port at once, so that no pulse is lost, and the second and
third stages have no clear. The third stage gives the domain reset, so the
reset is asserted at the second or third ``clk_cfg`` edge after the port falls
and released at the third or fourth after it rises. The link reset is the two
domain resets combined, so it is asserted at the same edge as the earlier of
the two and never later, and released with the later of the two. The
interface specification gives these edges, the shortest pulse whose assertion
always falls inside it (three ``clk_cfg`` periods, 52.17 ns) and the power-up
order. A shorter pulse is never lost, but it can act after the port has
risen.

The flops of both domains with a clear pin are cleared from these resets
shortly after the assertion edge. The North outputs (``seq_cmd_valid``,
``seq_cmd_die``, ``seq_cmd_row`` and ``seq_sts_ready``) and the South outputs
(the AXI4-Lite ready, valid, response and read data, and ``cfg_irq``) have no
clear pin. They load 0 through their D input while their domain's reset is
asserted, so each falls after an edge of its own clock on a path that sign-off
times against the port's output budget.

A core reset therefore needs ``clk_cfg`` running as well as ``clk_core``. At
power-up the clocks must run for at least four ``clk_cfg`` cycles with both
resets low before the flash command sequencer and the AXI4-Lite master leave
their own reset, because the two domains keep their power-up state until the
assertion edge, and the North and South ports are unknown until then.
``clk_in`` and ``clk_nand`` keep their asynchronous assertion, because their
crossings are the asynchronous FIFOs with the flush handshake. In
``test_mode`` each capture passes its raw port, as every reset synchronizer
does.

In release 1.1 the two resets and the link reset were asserted asynchronously
in each clock. A reset of one domain alone then changed, at any phase, flops
that the other domain was still sampling on a timed path. With ``rst_cfg_n``
falling in the setup window of the ``clk_core`` edge at which the stripe
sequencer takes an arm, the row could be loaded in part, and with
``rst_core_n`` falling during a record push a partial record could enter the
queue. ``seq_cmd_valid`` and ``seq_sts_ready`` could fall at any phase while
the flash command sequencer, which is not reset with the core, sampled them.

Crossings
---------

The three asynchronous FIFOs use a flush handshake, so no flop of one side is
ever reset by the other side's reset. Each side has an idle flag and an
acknowledge flag, both reset by its own reset and read by the other side
through two-flop synchronizers. A side in reset (idle low) asks for a flush. The
other side then blocks, clears its pointers synchronously in its own clock and
acknowledges, and the side in reset clears its own pointers once it sees the
acknowledge. The pointers have no asynchronous reset. A blocked side neither
writes nor reads and shows its valid and ready outputs low, and a port behind a
FIFO becomes ready only when the flush has completed on both sides. Both sides
start cleared and idle after power-up, with the clocks running during reset.

Every event between ``clk_cfg`` and ``clk_core`` is a request held until it is
acknowledged, and both ends of each are reset by the link reset, which is held
while either domain is in reset. A reset of either side therefore never creates
a phantom record or interrupt, and it drops only the records given in the table
above. The events are the START_ROW arm, the LAST_ROW update and the record
push. The link reset is asserted and released at ``clk_cfg`` edges, so every
change of a link flop follows a ``clk_cfg`` edge on a path that is timed
between the two clocks, and neither side takes an arm, a LAST_ROW update or a
record in part.

A START_ROW write is taken by the configuration port, which runs during a core
reset. While the link is held in reset, the write is refused with SLVERR and
START_ROW keeps its value, so no write made then is answered OKAY and dropped.
A write at the first ``clk_cfg`` edge at which the link is up is answered OKAY
and arms the row, and the arm is sent to the core one cycle later. A write
answered OKAY at or before the link's assertion edge is disarmed by the reset,
like every armed row.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - Clock
     - Source
     - Period
     - Relation
   * - clk_core
     - chip divider
     - 8.695 ns
     - main clock
   * - clk_cfg
     - chip divider
     - 17.39 ns
     - synchronous 1:2 with clk_core, rising edges aligned
   * - clk_in
     - payload router
     - 10.0 ns
     - asynchronous
   * - clk_nand
     - channel controllers
     - 10.0 ns
     - asynchronous

Paths between ``clk_cfg`` and ``clk_core`` are timed as synchronous paths of one
core period. A ``clk_cfg`` pulse lasts two core cycles and a one-cycle core pulse
can fall between ``clk_cfg`` edges, so every event between the two is a request
level held until acknowledged. The other crossings are the three asynchronous
FIFOs and two-flop synchronizers for single bits.

In mode ``func`` all four clocks run at these periods with ``scan_en`` and
``test_mode`` at 0. In mode ``shift`` every clock port is driven at 40 ns
(25 MHz) with ``scan_en`` and ``test_mode`` at 1. Setup uncertainty is 3% of each
period (0.261 ns on ``clk_core``) and hold uncertainty is 50 ps in both modes.
The constraints carry 70 ps of hold uncertainty, which adds the hold margin
derived under Margins below.

Every register is a scan flop (``sg13g2_sdfrbp_1``), and chains never mix clock
domains. There are eight chains, stitched by placement after global placement.
Five are on ``clk_core``, because it holds most of the registers, and one is on
each other clock. The flow swaps 7,776 flip-flops for scan flops (run 4 in
runs/).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Scan flops
   * - 0, 1, 2, 3, 7
     - ``clk_core``
     - 1,069 to 1,070 each
   * - 4
     - ``clk_cfg``
     - 937
   * - 5
     - ``clk_in``
     - 1,325
   * - 6
     - ``clk_nand``
     - 166

The table gives the chains of release 1.1. In release 1.2 the capture of
``rst_core_n`` is clocked by ``clk_cfg``, so its three flops move to chain 4.
The third stage of the ``rst_cfg_n`` capture and the ``write_error`` flop
join chain 4 as well, and the four flops of the link synchronizers leave
their chains. The chain lengths on the ECO database have not yet been
measured.

No chain ends on the first stage of a synchronizer. Clock gates take their
test enable from ``test_mode``. In ``test_mode`` every reset synchronizer and
every FIFO reset combiner passes its raw reset port, so that shifting a chain
never resets a register. Macro outputs are captured by scan flops, and the
macros are not in a chain.


Clock schedule
==============

The flash command sequencer shares ``clk_core`` at 2.35 ns, so every
``clk_core`` sink, macro clock pins included, must see an insertion delay of 2.0
to 2.7 ns at the slow corner with OCV. The block keeps 0.05 ns of that window
free at each end for the chip's tree (see Margins), so a sink must lie in 2.05
to 2.65 ns derated. With 5% early and late derates its nominal latency must
then lie between 2.05 / 0.95 = 2.158 ns and 2.65 / 1.05 = 2.524 ns. This is
tighter than the 0.6 ns of skew allowed among unscheduled sinks, which are
centred on 2.35 ns. The first schedule is the following.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 46

   * - Sinks
     - Offset
     - Nominal latency
     - Reason
   * - every macro clock pin
     - -0.12 ns
     - 2.23 ns
     - Launches the 6.86 ns read early and cuts the hold needed at the macro
       inputs.
   * - parity P2 and drain D2 read-data registers
     - +0.10 ns
     - 2.45 ns
     - Captures the macro output late.
   * - all other clk_core registers
     - 0
     - 2.35 ns
     -

Each offset must be realized within 0.15 ns, but the window is the tighter
limit. A macro pin may come in at most 0.072 ns early (2.23 - 2.158) and a
read-data register at most 0.074 ns late (2.524 - 2.45), and unscheduled sinks
may spread from 0.192 ns below to 0.174 ns above 2.35 ns. The repair stage
therefore holds every read-data register at or below 2.47 ns on its own
estimate, which leaves 0.054 ns for the change that routing brings, and a
read-data group that one delay cell would take past it stays undelayed. ``clk_cfg`` is balanced to the mean of
``clk_core`` within 0.3 ns because its paths to ``clk_core`` are synchronous.
Every offset costs hold buffers, which must stay under 10% of the standard-cell
area.

The worst parity read runs from a two-port macro clock pin to P2 in one period.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Term
     - No offsets (ns)
     - First schedule (ns)
   * - period
     - 8.695
     - 8.695
   * - setup uncertainty
     - -0.261
     - -0.261
   * - P2 clock, early derate (2.35 or 2.45 x 0.95)
     - +2.233
     - +2.328
   * - macro clock, late derate (2.35 or 2.23 x 1.05)
     - -2.468
     - -2.342
   * - clock-to-output, late derate (6.86 x 1.05)
     - -7.203
     - -7.203
   * - left for the pin route, output slew and P2 setup
     - 0.996
     - 1.217

Common-path pessimism removal gives back part of the clock terms. The read is
expected to keep about 0.12 ns of slack without offsets once route, slew and
setup are counted *(estimate)*, so the 0.22 ns of the schedule is the main
margin of this path. The page-buffer read to D2 has 0.136 ns more, because the
single-port read ends at 6.73 ns. At the macro inputs the schedule lowers the
clock skew that hold must cover from 0.235 ns to 0.109 ns (derated), which saves
about 0.13 ns of hold buffering on each of the 0.85 to 1.05 ns holds.


Margins
=======

The block meets each limit of this specification with a stated margin, so that
the chip's flat timing and its own tree can use some of the limit. Each margin
is set where sign-off reads it, or checked by the project's own scripts where
the constraints cannot carry it.

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Quantity
     - Limit
     - Block target
     - Where it is held
   * - signal and clock transition
     - 2.51 ns (Liberty, slow)
     - 0.87 ns at every corner
     - ``set_max_transition`` in both modes' constraints and
       ``max_slew_ns`` in signoff/fsa.toml
   * - hold slack
     - 0 with 0.05 ns uncertainty
     - 0.02 ns more, at every corner and mode
     - 0.07 ns hold uncertainty in both modes' constraints
   * - macro input transition
     - 0.5952, 0.476 and 0.38 ns at slow, typical and fast (Liberty)
     - 90% of the limit
     - tests/margins/macro_slew.tcl (``make check-margins``)
   * - ``clk_core`` insertion delay
     - 2.0 to 2.7 ns derated
     - 2.05 to 2.65 ns derated
     - tests/clock/latency.tcl (``make check-clock``)

The transition limit is a tenth of the ``clk_core`` period. A cell's delay
tables reach 2.51 ns of input transition at the slow corner, but an edge that
slow adds several hundred picoseconds to each gate that it drives and makes the
delay depend on the wire more than on the cell. A limit of 0.87 ns keeps every
cell in the lower third of its tables at every corner.

The hold margin covers the difference between the block's own extraction and
the chip's flat timing at the block's edge, where the neighbouring wires and
the chip's clock arrive. 20 ps is a usual allowance for this. It is
carried in the constraints' hold uncertainty (0.05 + 0.02 = 0.07 ns), so that
sign-off's hold check holds the block to it.

The SRAM inputs have their own, tighter limits in the Liberty views. The
constraints cannot tighten a single pin's limit, since OpenSTA takes
``set_max_transition`` only on the design, ports and clocks, so the 90% bound
is checked on sign-off's extraction at each corner by the project's script.
It leaves 0.06 ns at slow for the difference between extractions.

The insertion window keeps 0.05 ns at each end, so that the chip's tree can
arrive up to that much early or late without moving the block outside the
sequencer's window. The Clock schedule section derives the nominal range
that this leaves.


Floorplan
=========

The outline is 3:2 and starts at 53% utilization, macros included. With 0.56 mm2
of synthesized cells *(estimate)* and 1.203 mm2 of macros, the core is
(1.203 + 0.56) / 0.53 = 3.33 mm2, or 2,235 x 1,490 um. The outline was fixed at
RTL freeze from the synthesized area of the frozen RTL with every flip-flop
counted as a scan flop (run 4): a core of 2381.28 x 1587.60 um (3.781 mm2) and a
die of 2415.84 x 1610.28 um (3.890 mm2), 3:2 at 53% with macros. The routed
block of run 11 reaches 57% with the clock tree, repair and hold cells. The
sizes below are those of the planned outline.

.. code-block:: text

   North: stripe_seq pins over the east column
   +--------+--------------------------------------------+------------+
   |        | PB slot0 plane0 (R0)  | PB slot1 plane0 (R0) |            |
   | ingest |   plane 0 channel: fill, parity, drain       | stripe_seq |
   | FIFO   | PAR p0 31:0 (MX) | PAR p0 63:32 (MX) |  bch_encoder      |
   | fill   | PAR p1 31:0 (R0) | PAR p1 63:32 (R0) |  between the      |
   |        | config | plane 1 channel                      | channels   |
   |        | PB slot0 plane1 (MX)  | PB slot1 plane1 (MX) | chan_out   |
   +--------+--------------------------------------------+------------+
   South: AXI4-Lite and scan pins, west part       East: channel pins

The page buffers sit in rows flush with the top and bottom edges, with their pins
facing inward. The parity macros sit back to back across the middle, with their
pins facing the page buffers of their own plane. Each plane channel is the band
between a page-buffer row and a parity row, (1,490 - 2 x 191.34 - 2 x 219.77) / 2
= 334 um before halos, and it holds everything that touches one plane, which is
the fill write, the parity pipeline and the drain read. Read-data registers are
placed along each macro's pin edge.

The west column (about 290 um) holds the ingest FIFO and the fill control next to
the West pins. The east column (about 335 um) and the band east of the parity
rows hold the encoder between the two channel mouths, then the serializers and
channel FIFOs next to the East pins. The middle band is 2,235 - 290 - 335 =
1,610 um wide, which takes the two page buffers of a row (1,569 um) with 41 um
for halos and leaves 239 um east of the parity rows (1,371 um). The stripe
sequencer sits in the north-east corner under the North pins, and the
configuration block at the west end of the plane 1 channel over the South pins.
Metal1 to Metal4 are blocked over the macros, so density is checked per region
after the first global placement.

The power grid uses Metal1 rails, Metal5 straps running east-west across the
core and over the macros' Metal4 supply pins, and TopMetal1 straps running
north-south. The block's supply pins are on TopMetal1, and static IR drop, within
3% per rail, is judged from the feed points where the chip's TopMetal2 straps
cross them. Signals route on Metal1 to Metal5.


Throughput
==========

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - fill of a plane page
     - 512 core cycles, 4.45 us (920 MB/s)
   * - ingest port
     - 8 B x 100 MHz = 800 MB/s
   * - drain of a plane page on a channel
     - 1,052 channel cycles, 10.52 us
   * - page data per channel
     - 4,096 B / 10.52 us = 389 MB/s
   * - encoder supply to the draining channel at W = 32
     - 4 B / 8.695 ns = 460 MB/s
   * - page data on both channels, in turn
     - 389 MB/s
   * - payload of full stripes (7 of 8 pages)
     - 341 MB/s, before die program time

The encoder offers the draining channel one word every two core cycles, which
is 115 million beats per second against the 100 million that a channel takes, so
the channel sets the rate and the block is channel-bound. A die page fills in
8.9 us and drains in 21.04 us, so in steady traffic both slots are full and
``in_tready`` paces the router. A word takes about six core cycles from D0 to
the staging FIFO, which is three of its channel's issue slots, so eight credits
keep the staging FIFO from running dry while the channel takes one word every
two ``clk_nand`` cycles.

The testbench measures two figures. The workload run reports ``FIGURE
drain_cycles``, the most ``clk_nand`` cycles that a plane page takes on a channel
from its first beat to its last with ``chN_ready`` held high, which must not
exceed 1,052. A run that starts with both slots free and ``clk_in`` at 5 ns
reports ``FIGURE fill_cycles`` = 512 x (t2047 - t32) / (2,015 x 8.695 ns), where
tN is the ingest handshake of word N. It counts only handshakes made while the
ingest FIFO is full, within the 2,048 words that two free slots allow, and it
must not exceed 512. The handshakes fall on ``clk_in`` edges, so its
resolution is 512 x 5 ns / (2,015 x 8.695 ns) = 0.15, and a fill of exactly
one word per core cycle gives 512 within 0.15 either way, depending on phase.


Protocol models
===============

The stripe sequencer's slot and die protocol, and the parity pipeline with the
parity drain, are model-checked in Murphi (``make model``, rumur with its C
compiled at -O2 -mcx16) before the sequencer's RTL is written. Each model checks
ownership, data, order and deadlock, and every counterexample below becomes a case of
the testbench.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Model
     - Size
     - States
     - Result
   * - stripe.m
     - 2 slots, 2 channels, 4 dies, 2 data pages and a parity page, 2 planes,
       2 record contexts, 2 rows, with flush, core reset and channel reset
     - 27,323,296
     - no error and no deadlock, 47 s
   * - parity_pipe.m
     - plane 1, 4 addresses, 2-bit data, 2 data pages, flush, P0 to P4 and the
       drain read path, one rule per core cycle
     - 5,363,596
     - no error, liveness holds, 185 to 203 s

Both models run in ``make model`` in 4 min 52 s on 15 threads, under the five
minutes allowed. The stripe model takes one fill step per plane (512 words), so
a page count is either one plane or two. It tracks parity contents as the set of
pages folded into each plane. Pulses between the fill, the drain and the stripe
sequencer are taken in the cycle they are raised, and ``seq_cmd``, ``seq_sts``,
the job handshake and the record push are held handshakes whose receiver checks
that it expects them. Resets may occur until a final rule stops them, after
which a state with no enabled rule is a deadlock.

The parity pipeline model runs one rule per core cycle, with the fill's word and
the drain's progress as inputs, and follows the stage timing given under Parity
update. It models plane 1, where a first page can leave the plane empty, fill
it in part or fill it whole. It checks that no read meets a pending or
same-edge write to its address, that the fill and the drain never use port B
in one cycle, and that every parity word sent is the XOR of the stripe's words
at that address, or zero where the stripe wrote none. Its clock rule is always
enabled, so freedom from deadlock is checked as a liveness property instead
(from every state, a state with the fill idle, the job done and P0 to P4 empty
can be reached).

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Counterexample
     - Rule that the specification takes from it
     - Testbench run
   * - With parity planes freed at the close and released for every plane, a
       stripe with a first page of 512 words or fewer releases plane 1 late,
       after a younger stripe has filled it, and a third stripe then overwrites
       parity that was never read.
     - A plane is taken by the first word that a first page writes into it and
       released only by a drain that read it.
     - short_stripes
   * - A parity drain that uses the live first-page count sends the older
       stripe's plane 1 as zeros once a one-word stripe has recorded a count
       of 1.
     - The parity drain copies the count when its job starts.
     - short_stripes
   * - With the die choice by ``seq_rb`` alone, a die still loading the
       previous stripe's parity page gets the next stripe's command.
     - A die is busy from the acceptance of its command until its status has
       been accepted.
     - dies_busy
   * - After a core reset the outstanding commands are forgotten, so a die
       still loading gets a new command and its late status is taken for the
       new one.
     - You write START_ROW after a core reset only once every program that
       was outstanding at the reset has ended, and late statuses are ignored.
     - reset_core
   * - A parity job cut by a channel reset releases no plane, and the fill
       waits for it forever.
     - A failed parity job releases every plane that holds data and that it
       had not read.
     - reset_nand
   * - With the first-page rule read as every first-page word waiting for the
       plane's flag, the fill waits on word 1 for the flag that word 0 cleared.
     - Only the first word of a plane in a first page waits for the flag.
     - short_stripes
   * - A parity drain that starts while P0 to P4 still hold the plane's last
       word reads address 0 before its write lands (513 words, flush on word
       512, parity die ready on an idle channel).
     - The parity drain starts a plane only with P0 to P4 empty.
     - parity_interlock
   * - A first page that ignores the plane's flag writes plane 1 while the
       previous parity job still has plane 1 to read.
     - A first page takes a plane only when it is free.
     - short_stripes

The stripe model leaves out the word-level timing within a plane, the BCH
encoder and the credit flow, because an engine sends a plane in one step. It
leaves out the page open handshake and the die-page tracking of the ``clk_nand``
half, so the completion after a core reset is not modelled. It has no ingest
reset, no ``clk_cfg`` reset, no record contents beyond row and order, no
program failure and no external busy on ``seq_rb``. With two data pages, four
dies and two rows it cannot show faults that need a longer stripe. A job handed
to an engine whose channel is in reset fails at once, and the flash side's view
of such a command is only the rule that every accepted command gets one status.
The hold-off after a core reset is a rule that ends only when every die is
ready and no status is pending, which stands for your wait before START_ROW.

The parity pipeline model leaves out plane 0, whose words and drain pass are
time only, so the case where plane 0's pipeline meets its drain (R2 itself) is
covered by the testbench alone. It models 4 addresses instead of 512, which is
faithful only because pages of one stripe reach an address again after two
plane segments, longer than the five-cycle pipeline. It has 2-bit data, treats
the two 32-bit macros of a plane as one, and leaves out D2, D3, the credits, the
second channel's engine, core and channel resets within the pipeline, and a
third queued parity job.

Open points
===========

The following points are not settled by this specification or its models.

* The hold-off after a core reset rests on your software, which must learn
  from the flash command sequencer that every outstanding program has ended
  before it writes START_ROW. The block does not check this.
* After a reset of ``clk_cfg`` alone, LAST_ROW reads as not valid until the next
  stripe's first command, and the queued records are gone. You then take the
  last row from your own copy of the records before you write START_ROW.
* ``in_tready`` can take up to seven words after ``rst_core_n`` falls, with
  ``clk_in`` at 10 ns, and they are dropped. The ingest port cannot answer
  the core reset before the reset has been taken into ``clk_cfg`` and the
  FIFO's synchronizer has seen it, so a chip that must lose no word holds
  ``in_tvalid`` at 0 around the assertion, as the integration notes say. The
  RTL without delays gives six, which the testbench checks. On the routed
  block the flush request reaches the synchronizer 6.008 ns (run 43) after
  the assertion edge, over the 5.2 ns that six edges allow, so the bound is
  seven.
* A START_ROW write answered OKAY between the fall of ``rst_core_n`` and the
  assertion edge, two or three ``clk_cfg`` edges later, stores the row, and
  the reset then disarms it. ``row_armed`` shows this.
* A LAST_ROW update on its way to ``clk_cfg`` when the link reset asserts is
  dropped, so LAST_ROW can be one stripe behind after a core reset. The block
  gives no flag for this.
* A North or South output keeps its value until the edge after the assertion
  edge, so a handshake on that edge is made with logic already in reset. A
  write or read that the configuration port takes there during a ``clk_cfg``
  reset gets no response, and the AXI4-Lite master's interface must be reset
  with ``rst_cfg_n`` or stay idle during that reset.
* A die page that ends with ``chN_abort`` may have had no command accepted, and
  the channel controller must discard it either way.
* The page open handshake, the completion after a core reset, the ingest reset
  and the ``clk_cfg`` reset are outside the stripe model and are covered by the
  testbench alone.
* The outline, the cell counts and every figure marked as an estimate are
  replaced by the synthesized and placed figures at RTL freeze.
