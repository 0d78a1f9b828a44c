=====================================
Dalianite-FSA interface specification
=====================================

The block ``fsa`` has one port group on each edge and four clocks. Payload
words enter on the West edge (``clk_in``), the channel streams leave on the East
edge (``clk_nand``), die commands and status use the North edge (``clk_core``),
and configuration and the stripe-close records use AXI4-Lite on the South edge
(``clk_cfg``), next to the scan ports. This document gives what you see at every
port and register, and the outcome wherever two requests can meet on one
address or resource. The function behind the ports is described in the
Dalianite-FSA specification.

This document describes release 1.2. It asserts the resets of ``clk_core`` and
``clk_cfg`` at ``clk_cfg`` edges with a stated latency, and it refuses a
START_ROW write while the link between the two clocks is in reset. Where it
helps, the text says what release 1.1 did.


Ports
=====

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - Main clock, 115 MHz (8.695 ns), from the chip divider.
   * - clk_cfg
     - in
     - 1
     -
     - Configuration clock, 57.5 MHz, synchronous 1:2 with clk_core with
       rising edges aligned. It must not stop while clk_core runs, except
       while the core reset is asserted.
   * - clk_in
     - in
     - 1
     -
     - Ingest clock, 100 MHz, asynchronous, from the payload router.
   * - clk_nand
     - in
     - 1
     -
     - Channel clock, 100 MHz, asynchronous, from the channel controllers.
   * - rst_core_n, rst_cfg_n
     - in
     - 1 each
     - asynchronous
     - Active-low reset of the domain of the same name. Both are taken into
       clk_cfg, and assertion and release take effect at the clk_cfg edges
       given in section Reset latency.
   * - rst_in_n, rst_nand_n
     - in
     - 1 each
     - asynchronous
     - Active-low reset of the domain of the same name. Assertion takes effect
       at once, and release is synchronized in that domain.

Ingest (West)
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - in_tvalid
     - in
     - 1
     - clk_in
     - A word is offered.
   * - in_tready
     - out
     - 1
     - clk_in
     - The block takes the word at this edge.
   * - in_tdata
     - in
     - 64
     - clk_in
     - Payload word.
   * - in_tuser
     - in
     - 16
     - clk_in
     - Logical block tag. The tag of each page's first word goes into the
       record.
   * - in_tlast
     - in
     - 1
     - clk_in
     - Flush. The stripe closes after the page that holds this word.

Channel streams (East), N = 0 and 1
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - chN_valid
     - out
     - 1
     - clk_nand
     - A beat is offered.
   * - chN_ready
     - in
     - 1
     - clk_nand
     - The channel controller takes the beat at this edge.
   * - chN_data
     - out
     - 32
     - clk_nand
     - Beat of data or BCH parity.
   * - chN_last
     - out
     - 1
     - clk_nand
     - Last beat of a plane page (beats 1,052 and 2,104 of a die page).
   * - chN_abort
     - out
     - 1
     - clk_nand
     - Set with chN_last on beat 2,104 of a die page that a core reset cut.

Die commands and status (North)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - seq_rb
     - in
     - 8
     - clk_core
     - Ready/busy of die *d* on bit *d*, 1 for ready.
   * - seq_cmd_valid
     - out
     - 1
     - clk_core
     - A two-plane program command is offered.
   * - seq_cmd_ready
     - in
     - 1
     - clk_core
     - The flash command sequencer takes the command at this edge.
   * - seq_cmd_die
     - out
     - 3
     - clk_core
     - Die of the command (channel = die mod 2).
   * - seq_cmd_row
     - out
     - 24
     - clk_core
     - Row of the command, the stripe's row.
   * - seq_sts_valid
     - in
     - 1
     - clk_core
     - A program status is offered.
   * - seq_sts_ready
     - out
     - 1
     - clk_core
     - The block takes the status at this edge.
   * - seq_sts_die
     - in
     - 3
     - clk_core
     - Die of the status.
   * - seq_sts_fail
     - in
     - 1
     - clk_core
     - 1 when the program failed.

Configuration (South)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - cfg_awvalid, cfg_awready
     - in, out
     - 1, 1
     - clk_cfg
     - Write address handshake.
   * - cfg_awaddr
     - in
     - 12
     - clk_cfg
     - Write byte address. Bits 1:0 are ignored.
   * - cfg_wvalid, cfg_wready
     - in, out
     - 1, 1
     - clk_cfg
     - Write data handshake.
   * - cfg_wdata, cfg_wstrb
     - in
     - 32, 4
     - clk_cfg
     - Write data and byte strobes.
   * - cfg_bvalid, cfg_bready
     - out, in
     - 1, 1
     - clk_cfg
     - Write response handshake.
   * - cfg_bresp
     - out
     - 2
     - clk_cfg
     - Write response, valid with cfg_bvalid. 0 (OKAY), or 2 (SLVERR) for a
       START_ROW write while the link between clk_cfg and clk_core is held
       in reset. The value stays until the next write's handshake. Bit 0 is
       always 0.
   * - cfg_arvalid, cfg_arready
     - in, out
     - 1, 1
     - clk_cfg
     - Read address handshake.
   * - cfg_araddr
     - in
     - 12
     - clk_cfg
     - Read byte address. Bits 1:0 are ignored.
   * - cfg_rvalid, cfg_rready
     - out, in
     - 1, 1
     - clk_cfg
     - Read data handshake.
   * - cfg_rdata
     - out
     - 32
     - clk_cfg
     - Read data.
   * - cfg_rresp
     - out
     - 2
     - clk_cfg
     - Always 0 (OKAY).
   * - cfg_irq
     - out
     - 1
     - clk_cfg
     - Level, high while irq_enable is set and the record queue is not empty.

Test (South)
------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - scan_en
     - in
     - 1
     - shift clocks
     - Shift enable of every scan flop.
   * - test_mode
     - in
     - 1
     - static
     - Enables the clock gates and passes the raw reset ports through every
       reset synchronizer.
   * - scan_in
     - in
     - 8
     - shift clocks
     - Scan chain inputs.
   * - scan_out
     - out
     - 8
     - shift clocks
     - Scan chain outputs. The chains are stitched after placement, so the RTL
       drives 0.

Port timing
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 16

   * - Interface
     - Edge
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ingest
     - West
     - clk_in
     - 4.5
     - 5.0
   * - channel streams
     - East
     - clk_nand
     - 4.5
     - 5.5
   * - die commands and status
     - North
     - clk_core
     - 3.5
     - 4.0
   * - configuration
     - South
     - clk_cfg
     - 7.0
     - 7.8
   * - test, in mode shift
     - South
     - 40 ns shift clocks
     - 10
     - 10

Delays count from the mean clock arrival at the block's registers, with a
minimum of 0 ns. Every input is driven by ``sg13g2_buf_2`` and every output is
loaded with 20 fF. The configuration ports are timed on ``clk_cfg`` itself.


Handshakes
==========

A transfer takes place at a rising edge of the port's clock at which valid and
ready are both 1. A sender raises valid without waiting for ready, and then
holds valid and its payload unchanged until the transfer. The block keeps this
rule except when the logic behind the port enters reset, which can drop a valid
without a transfer. A core reset can also drop ``chN_valid`` for a few cycles
before the completion beats start. A data output has no meaning while its valid is 0, but
``chN_last`` and ``chN_abort`` are 0 whenever ``chN_valid`` is 0.

Ingest
------

``in_tready`` is 1 while the ingest FIFO has room and neither ``clk_in`` nor
``clk_core`` is in reset or completing its flush. Every word taken is stored in
order. The block takes one word per ``clk_in`` cycle until the FIFO is full,
which happens when the fill has no free slot or no armed row.

A core reset reaches the ingest side only as the FIFO's flush request.
``rst_core_n`` is first taken into ``clk_cfg``, and the core reset is asserted
at the second ``clk_cfg`` edge after the fall, or at the third when the fall
lies in the setup window of the first (section Reset latency). From that edge
the request crosses into ``clk_in`` through a two-flop synchronizer, and
``in_tready`` falls after the edge at which the second flop takes it.
With ``clk_in`` at 10 ns, ``in_tready`` can therefore stay 1 at up to seven
``clk_in`` rising edges after ``rst_core_n`` falls, and it is 0 from the eighth
edge until the reset ends. A word offered at one of these edges is taken and
dropped with the rest of the FIFO's contents, so it never reaches a channel.

The bound is counted as follows. ``in_tready`` is 1 at every ``clk_in`` edge from the fall
until the request reaches the first flop, at the next edge, at which the first
flop takes it, and at the edge after that, at which the second flop takes it.
The assertion edge comes at most 2 x 17.39 = 34.78 ns after the fall, plus the
setup window of the capture's second stage. With *d* the delay from the
assertion edge to the first flop, including that flop's setup time, the edges
at which ``in_tready`` is 1 lie within 34.78 ns + *d* + two ``clk_in`` periods
of the fall, so at a shorter period more edges fit. At 10 ns between edges a
span of up to 60 ns holds at most six edges, so the bound holds while *d* and
the setup window together stay under 5.2 ns. A larger *d* can add a seventh
edge, which stays the limit up to 15.2 ns. In a simulation without delays *d*
is 0, and ``in_tready`` stays 1 at three to six edges, by the phases of
``clk_cfg`` and ``clk_in``. On the routed block of
release 1.2 *d* is 6.008 ns (run 43) at the slow corner, through the core reset's
tree and the clear of the ingest side's idle flag, so the bound is seven
edges.

Release 1.1 asserted the core reset at once, and its bound was three edges.

Channel streams
---------------

Every die page on a channel is 2,104 beats. Plane 0 comes first, then plane 1,
and each plane is four codewords. A codeword is 256 data beats (word 0 bits
63:32, word 0 bits 31:0, word 1 bits 63:32, and so on) followed by its seven
parity beats, as given in the BCH section of the specification. ``chN_last`` is
1 on beats 1,052 and 2,104 and 0 on every other beat. Words at or beyond a
page's count are sent as zero, and their parity is computed with them.

Die pages on a channel never overlap. The first beat of a die page follows the
acceptance of its command on the North port, and no further command for a die
on that channel is offered until the last beat of that die page has been taken.
The stream carries no die number, so the channel controller pairs die pages
with the accepted commands for its channel in order. A die page that ends with
``chN_abort`` is the exception, because a core reset can cut a page after it
was opened and before its command was accepted. Such a page carries 2,104
beats, of which the beats after the cut are zero, and you must discard it
whether or not its command was accepted.

The block holds ``chN_valid`` while ``chN_ready`` is low, for any number of
cycles. The channel sets only the drain rate, and with ``chN_ready`` held at 1 a
plane page takes 1,052 cycles from its first beat to its last.

Die commands and status
-----------------------

The block offers a command for die *d* only when all of the following hold at
the edge where it raises ``seq_cmd_valid``:

* ``seq_rb[d]`` is 1,
* every earlier command to die *d* has had its status accepted,
* die *d* has taken no other page of the same stripe,
* neither channel has a drain job in progress (the encoder serves one channel
  at a time), and die *d*'s channel has no die page in progress and is not in
  reset.

Once ``seq_cmd_valid`` is 1 the command is held until ``seq_cmd_ready``, even if
``seq_rb[d]`` falls in the meantime. Every command of a stripe carries the
stripe's row, and each stripe after the first takes the previous row plus one.
The die is chosen in two steps, because a channel must be opened before its
command is offered. When a page is ready, the block takes the lowest-numbered
die that qualifies and opens that die's channel. In this first step the
channel may still be sending its previous die page, and the open completes once
that page's last beat is taken. Once the open completes, it takes again the
lowest-numbered qualifying die of the opened channel, since the first die's
``seq_rb`` can fall while the open waits. It judges ``seq_rb`` as sampled two
``clk_core`` edges before the edge at which it raises ``seq_cmd_valid``, and
raises the command only if that die's ``seq_rb`` is still 1 at the raising
edge. Otherwise it chooses again at the next edge. A lower die on the other
channel is passed over then, because an opened channel expects a die page. The
parity page of a stripe goes to one more die after its data pages.

``seq_sts_ready`` is 1 whenever ``clk_core`` is out of reset. Each accepted
command expects exactly one status. A status with ``seq_sts_fail`` at 1 sets the
die's program-fail bit in the record. A status for a die with no command
outstanding is accepted and ignored. ``seq_rb`` is sampled on ``clk_core``
without a synchronizer, because the flash command sequencer shares the clock.
The flash command sequencer returns exactly one status for every command it
accepted, also when a core or ``clk_nand`` reset cut the data of that command.
After a core reset, write START_ROW only once the flash command sequencer has
reported the end of every program that was outstanding at the reset.

AXI4-Lite
---------

The slave takes a write only when ``cfg_awvalid`` and ``cfg_wvalid`` are both 1,
and then raises ``cfg_awready`` and ``cfg_wready`` together for one cycle. It
holds one write and one read at a time. ``cfg_bvalid`` follows the write
handshake and stays 1 until ``cfg_bready``, and no new write is taken before
then. ``cfg_arready`` rises for one cycle after ``cfg_arvalid``, and
``cfg_rvalid`` stays 1 until ``cfg_rready``. A read returns the register's
value at the edge of its address handshake.

Every read is answered OKAY. Every write is answered OKAY except a START_ROW
write while the link between ``clk_cfg`` and ``clk_core`` is held in reset,
which is answered SLVERR (``cfg_bresp`` = 2) and changes nothing (section
START_ROW write during a reset). Release 1.1 answered every write OKAY.

On CTRL and START_ROW only the bytes whose strobe is 1 are written. A START_ROW
write that is answered OKAY arms the row, and a write to RECORD_POP pops a
record, whatever the strobes. Writes to read-only or unmapped addresses are
ignored, and unmapped addresses read 0.


Registers
=========

.. list-table::
   :header-rows: 1
   :widths: 14 16 8 62

   * - Offset
     - Name
     - Access
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x46534131.
   * - 0x004
     - CTRL
     - RW
     - Bit 0 irq_enable, reset 0.
   * - 0x008
     - START_ROW
     - RW
     - Bits 23:0 start row, reset 0. A write answered OKAY arms the row for
       the next stripe.
   * - 0x00C
     - STATUS
     - RO
     - Bit 0 row_armed. Bits 10:8 records queued (0 to 4).
   * - 0x010
     - LAST_ROW
     - RO
     - Bits 23:0 row of the most recent stripe's first command, taken when
       that command is accepted, reset 0. Bit 31 is 1 once such a row has
       been received since the last ``clk_cfg`` reset, and bits 23:0 read 0
       while bit 31 is 0.
   * - 0x020 to 0x03C
     - RECORD0 to RECORD7
     - RO
     - Words 0 to 7 of the oldest record, or 0 while the queue is empty.
   * - 0x040
     - RECORD_POP
     - WO
     - Any write removes the oldest record. A write to an empty queue is
       ignored.

Bits not listed read 0. ``row_armed`` is 1 from a START_ROW write answered OKAY
until the next reset of ``clk_core`` or ``clk_cfg``. A write answered SLVERR
does not arm. It stays 1 across stripes because each stripe after the first
takes the previous row plus one. A new stripe starts only while the row is
armed.

Stripe-close record
-------------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 74

   * - Word
     - Bits
     - Field
   * - 0
     - 23:0
     - Row of the stripe.
   * - 0
     - 26:24
     - Number of data pages, 1 to 7.
   * - 0
     - 29:28
     - Close reason, 0 for seven pages, 1 for a flush, 2 for an ingest reset.
   * - 0
     - 31
     - 1, so a record is never 0.
   * - 1
     - 3i+2:3i
     - Die of data page *i* (*i* = 0 to 6), 0 when the page does not exist.
   * - 1
     - 23:21
     - Parity die.
   * - 2
     - 7:0
     - Program failed, bit *d* for die *d*.
   * - 2
     - 15:8
     - Drain failed (a ``clk_nand`` reset cut the die page), bit *d* for die
       *d*.
   * - 2
     - 23:16
     - Dies used by the stripe, parity die included, bit *d* for die *d*.
   * - 3
     - 15:0, 31:16
     - Tags of data pages 0 and 1.
   * - 4
     - 15:0, 31:16
     - Tags of data pages 2 and 3.
   * - 5
     - 15:0, 31:16
     - Tags of data pages 4 and 5.
   * - 6
     - 15:0
     - Tag of data page 6.
   * - 7
     - 15:0
     - Stripe number since the last core reset, 0 for the first stripe.

The tag of a data page is ``in_tuser`` of its first word, and the tag of a page
that does not exist is 0. Every other bit is 0.


Ports during reset
==================

No port accepts a transfer while the logic behind it is in reset, apart from
``in_tready`` in the first ``clk_in`` edges of a core reset and a handshake
on the edge that clears a North or South output (below).

Reset latency
-------------

``rst_in_n`` and ``rst_nand_n`` are asserted at once and released through a
two-flop synchronizer in their own clock. ``rst_core_n`` and ``rst_cfg_n`` are
each taken into ``clk_cfg`` by three stages. The first stage is cleared by the
port at once, so no pulse is lost, and the two further stages have no clear.
Every reset of the pair (the ``clk_core`` reset, the ``clk_cfg`` reset and the
reset of the link between the two clocks) is therefore asserted and released
at a ``clk_cfg`` edge. The table counts ``clk_cfg`` rising edges e1, e2, and so
on, after the port's edge, at 17.39 ns apart.

.. list-table::
   :header-rows: 1
   :widths: 40 32 28

   * - Event
     - ``clk_cfg`` edge
     - Time after the port's edge
   * - The reset is asserted inside the block (the assertion edge). Flops
       with a clear pin are cleared shortly after this edge.
     - e2 after the fall, or e3 when the fall lies in the setup window of e1
     - 17.39 to 34.78 ns, or up to 34.78 ns plus the setup window
   * - ``seq_cmd_valid``, ``seq_cmd_die``, ``seq_cmd_row`` and
       ``seq_sts_ready`` show 0, at a core reset
     - from the ``clk_core`` edge after the assertion edge
     - one core period (8.695 ns) after the assertion edge
   * - ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_bresp``,
       ``cfg_arready``, ``cfg_rvalid``, ``cfg_rdata`` and ``cfg_irq`` show 0,
       at a ``clk_cfg`` reset
     - from the ``clk_cfg`` edge after the assertion edge (e3, or e4)
     - 17.39 ns after the assertion edge
   * - The reset is released inside the block (the release edge)
     - e3 after the rise, or e4 when the rise lies in the recovery window of
       e1
     - 34.78 to 52.17 ns, or up to 52.17 ns plus the recovery window
   * - The link reset is asserted
     - the assertion edge of whichever of the two resets is asserted first
     -
   * - The link reset is released
     - the release edge of whichever of the two resets is released last
     -

The reset is held from its assertion edge to its release edge, which is at
least one ``clk_cfg`` cycle for a pulse of any width. A pulse of three
``clk_cfg`` periods (52.17 ns) or longer always contains its assertion edge. A
pulse of two periods does not when its fall lies in the setup window of e1.
The South outputs are cleared one ``clk_cfg`` edge after the assertion edge,
so for a ``rst_cfg_n`` pulse of exactly three periods they can fall at the
first edge after the port rises.

A shorter pulse is never lost, as long as it is wider than the first stage's
clear-to-output delay plus the second stage's setup time, but its assertion
can come after the port has risen. A pulse on ``rst_core_n`` from 1.0 ns
before one ``clk_cfg`` edge to 0.4 ns before the next, for example, asserts
the core reset at that next edge and releases it two edges later, so a
START_ROW write, a status or words that you offer after the pulse can still
meet the reset.

A core reset needs ``clk_cfg`` running as well as ``clk_core``. While
``clk_cfg`` is stopped, a fall of either port is held in its first stage and
takes effect at the second ``clk_cfg`` edge after the clock starts. In
``test_mode`` each capture passes its raw port, and the link reset is
``rst_core_n`` and ``rst_cfg_n`` combined, so shifting never resets a register.

Release 1.1 asserted ``rst_core_n`` and ``rst_cfg_n`` at once, and released
each through a two-flop synchronizer in its own clock.

Ports in each reset
-------------------

The table gives what each port shows while one reset is asserted and the
others are not. For ``rst_core_n`` and ``rst_cfg_n`` the column holds from the
assertion edge to the release edge, with the outputs cleared at the edges
given in section Reset latency.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Port
     - rst_in_n low
     - rst_core_n low
     - rst_cfg_n low
     - rst_nand_n low
   * - in_tready
     - 0
     - 1 at up to seven ``clk_in`` edges after the fall (``clk_in`` at
       10 ns), then 0. The words
       taken at those edges are dropped (section Ingest).
     - runs, falls when the FIFO is full
     - runs
   * - chN_valid, chN_data, chN_last
     - runs
     - completion beats of an open die page, otherwise valid 0
     - runs
     - valid 0
   * - chN_abort
     - runs
     - 1 on the completion's beat 2,104
     - runs
     - 0
   * - seq_cmd_valid
     - runs
     - 0 from the ``clk_core`` edge after the assertion edge
     - runs, no new stripe starts
     - runs, a command is offered only for a page opened before the reset
   * - seq_sts_ready
     - 1
     - 0 from the ``clk_core`` edge after the assertion edge
     - 1
     - 1
   * - cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid
     - runs
     - runs
     - 0 from the ``clk_cfg`` edge after the assertion edge
     - runs
   * - cfg_bresp
     - runs
     - 2 with the response to a START_ROW write, 0 with the response to
       every other write
     - 0 from the ``clk_cfg`` edge after the assertion edge
     - runs
   * - cfg_irq
     - runs
     - runs, the queue is kept
     - 0 from the ``clk_cfg`` edge after the assertion edge
     - runs

Each North and South output that a reset clears is cleared through its D
input, so it keeps the value that it took at the assertion edge until the next
edge of its clock. A handshake on that edge is still made at the port, but the
logic behind it is already in reset. A status taken then is ignored, and a
command taken then is forgotten by the block like every command outstanding
at a core reset. A write or read that the configuration port takes on that
edge during a ``clk_cfg`` reset gets no response, so reset the AXI4-Lite
master's interface together with ``rst_cfg_n``, or start no transfer on the
port from the fall of ``rst_cfg_n`` until the port has risen, after a pulse of
at least three ``clk_cfg`` periods. Release 1.1
cleared these outputs through clear pins at any phase of their clock.

Each ready or valid that a reset of ``rst_core_n`` or ``rst_cfg_n`` holds at 0
is still 0 at the release edge. After a core reset, ``seq_sts_ready`` rises at
the ``clk_core`` edge one core period after the release edge. After a
``clk_cfg`` reset, the AXI4-Lite port takes its first write or read at the
second ``clk_cfg`` edge after the release edge at the earliest, because
``cfg_awready``, ``cfg_wready`` and ``cfg_arready`` rise one cycle after the
valid that they answer. After ``rst_in_n`` or ``rst_nand_n`` rises, each ready
or valid stays at 0 in the first cycle and for at least the two cycles of the
domain's reset synchronizer. A port behind an asynchronous FIFO
(``in_tready``, ``chN_valid``) also waits for the FIFO's flush handshake,
which takes a few cycles of both clocks. A transfer offered in the first cycle
after a reset ends is therefore held by its sender and taken later, and is
neither lost nor taken twice. The exact number of cycles of the flush is not
part of this interface.

After a core reset, ``in_tready`` can rise again before a row is armed. Words
then wait in the FIFO and ``in_tready`` falls when it is full, until you write
START_ROW.

Power-up
--------

Only the first stage of each capture of ``rst_core_n`` and ``rst_cfg_n`` has a
clear. With both ports low from power-up, the first stages are cleared at once
and the domain resets are asserted at the second ``clk_cfg`` edge. Until then
the flops of the ``clk_core`` and ``clk_cfg`` domains keep their power-up
state. The North outputs are defined from the ``clk_core`` edge after that
assertion edge, and the South outputs from the third ``clk_cfg`` edge. The
clocks must therefore run for at least four ``clk_cfg`` cycles (69.56 ns) with
``rst_core_n`` and ``rst_cfg_n`` low before the flash command sequencer and the
AXI4-Lite master leave their own reset, and the North and South ports are
unknown until then. The fourth cycle also covers a first stage that takes the
low port only at the first ``clk_cfg`` edge, as in a four-state simulation in
which the port starts low without a falling edge. ``in_tready`` and
``chN_valid`` are 0 as soon as ``rst_in_n`` and ``rst_nand_n`` are low. In
release 1.1 every port was defined as soon as its reset was low.


Where requests meet
===================

Parity drain against fill and write-back
----------------------------------------

The parity drain of a plane starts only when that plane's pipeline holds no
word in P0 to P4, so the drain's port B read never meets a write-back on port
A. A first data page writes a plane only after the stripe that last held it
has issued its last parity read of that plane, so the fill never changes a
parity word that is still to be read. A plane that a first page did not write
is not read by that stripe's parity drain and stays with whichever stripe takes
it next. Plane 0 of the next stripe can fill while plane 1 of the previous
parity page drains. The parity drain keeps its own copy of the count of the
previous stripe, so a short first page of the next stripe never changes which
parity words of the previous stripe leave as zero.

Fill read against write-back of one address
-------------------------------------------

Within a stripe each parity address is written once per die page and in order,
and a following page reaches the same address at least 512 cycles later. A
fill read therefore never meets a pending write to its own address, and the
pipeline has no bypass.

Fill against drain on a page-buffer slot
----------------------------------------

A slot belongs either to the fill or to one drain engine. A write and a read
never address one slot in one cycle. The two drain engines use alternate core
cycles and distinct slots, so they never meet on a macro or on the encoder.

Record push against record read and pop
---------------------------------------

A read of a RECORD word returns the oldest record at the edge of its address
handshake. A push never changes the oldest record unless the queue was empty,
and then the read returns either 0 or the new record, depending on whether the
push came before that edge. A pop and a push in the same cycle both take
effect. A pop in the same cycle as a read of a RECORD word or of STATUS returns
the value before the pop. Read all eight words of a record before you write
RECORD_POP, and check bit 31 of word 0 to know that a record was there. Records
enter the queue in stripe order. A push waits while the queue holds four
records, and it is taken in the cycle after a pop at the earliest.

Flush against ingest of the next stripe
---------------------------------------

The word after a word with ``in_tlast`` starts the next stripe. It is taken into
the ingest FIFO like any other word, and the fill takes it once a slot is free,
the plane's parity has been read out, a row is armed and a record context is
free. The closing page and the parity page of the flushed stripe drain while
the next stripe fills. The close reason is 1 whenever the closing page holds the
``in_tlast`` word, also when it is the seventh page.

A ``clk_in`` reset drops the words in the FIFO, including a word with
``in_tlast`` that the fill has not yet taken. The stripe then closes with reason
2. If the fill had already taken the ``in_tlast`` word, the stripe has closed
with reason 1 and the reset closes nothing.

Program status against core reset
---------------------------------

``seq_sts_ready`` is 0 during a core reset, from the ``clk_core`` edge after
the assertion edge, so a status offered then is held by the flash command
sequencer. A status taken at the assertion edge or at the ``clk_core`` edge
after it is dropped with the rest of the core's state. After the reset the
block has no command outstanding, and it accepts and ignores the held status.
Every status that arrives after the reset for a command accepted before it is
ignored in the same way. Because you arm the row only after those programs have ended, no such
status can be taken for a new command.

Command and status for one die in one cycle
-------------------------------------------

The block offers a command to a die only after the status of its previous
command has been accepted. A status accepted in the same cycle as a command to
the same die therefore belongs to no outstanding command and is ignored.

Command to a die that reports ready while it loads
--------------------------------------------------

A NAND die stays ready while its page data loads, so ``seq_rb[d]`` can be 1
after its command has been accepted. The block treats die *d* as busy from the
acceptance of its command until its status has been accepted, whatever
``seq_rb[d]`` shows, and offers no second command to it in that time.

START_ROW write against a stripe start
--------------------------------------

A START_ROW write reaches the core through a handshake. If it arrives in the
cycle a stripe starts, that stripe takes the row armed before the write, and
the next stripe takes the written row. Otherwise the next stripe to start takes
the written row rather than the previous row plus one. A running stripe never
changes its row. Which stripe is the first to take a written row is free from
your side, and you can read it back from LAST_ROW or from the records.

START_ROW write during a reset
------------------------------

The link between ``clk_cfg`` and ``clk_core`` is held in reset from the
assertion edge of the first of the two domain resets to the release edge of
the last (section Reset latency). A START_ROW write whose handshake falls on a
``clk_cfg`` edge after the link's assertion edge, up to and including its
release edge, is answered SLVERR (``cfg_bresp`` = 2). START_ROW keeps its
value, whatever the strobes, and the row is not armed. A write at the next
``clk_cfg`` edge, the first at which the link is up, is answered OKAY and arms
the row. After a core reset alone this is the fourth ``clk_cfg`` edge after
``rst_core_n`` rises, or the fifth when the rise lies in the recovery window of
the first. Every other write and every read is answered OKAY.

During a core reset the configuration port runs, so these writes are answered.
During a ``clk_cfg`` reset the port takes no write (section Ports during
reset), and the link comes up together with the port.

A START_ROW write answered OKAY at or before the link's assertion edge stores
the row, and the reset then clears its arm, as it clears every armed row. This
includes a write made after ``rst_core_n`` has fallen, up to and including the
assertion edge two or three ``clk_cfg`` edges later. ``row_armed`` shows whether
a write took, and you write START_ROW again after the reset has ended. Release
1.1 answered every START_ROW write during a core reset OKAY, stored it and did
not arm the row.

AXI write and read to one register in one cycle
-----------------------------------------------

A read and a write whose handshakes fall on the same edge and name the same
register are both carried out. The read returns the value before the write.
This holds for CTRL, START_ROW and RECORD_POP against the RECORD words.

Page open against a clk_nand reset
----------------------------------

A page is opened on its channel before its command is offered. If the channel's
``clk_nand`` logic enters reset before the command is offered, the open is
abandoned, no command is offered, and the page waits for a die again once the
reset has ended. A command that is offered or accepted cannot be withdrawn,
and the outcome depends on whether its drain job has started when the core
sees the reset, a few ``clk_core`` cycles after ``rst_nand_n`` falls. If the
job has not started, the block opens the channel again once the reset has
ended and sends the whole die page, which is not marked failed. If it has
started, it fails, which sets the die's drain-failed bit in the record. So
does a die page whose drain job has issued its last word but whose beats have
not all been taken on the channel. For a job that starts close to the fall
either outcome can occur, and the drain-failed bit tells which. The record
still waits for that die's program status, and it is not handed over before
the core has judged the cut, however early the status comes. While
``rst_nand_n`` is low no page is opened on either channel.

Page open against a core reset
------------------------------

After a core reset the ``clk_nand`` half of a channel completes any die page
that was open, and a new page opens on that channel only after the
completion's beat 2,104 has been taken.

Record push against a reset
---------------------------

A record that the queue has taken is dropped by a ``clk_cfg`` reset and kept by a
``clk_core`` reset. A record that the core has not yet handed over is kept by a
``clk_cfg`` reset and pushed after it, and dropped by a ``clk_core`` reset. A
record is never pushed twice, never pushed in part and never appears without
its stripe, and the interrupt follows the queue.

Both clk_nand and clk_core in reset
-----------------------------------

A ``clk_nand`` reset stops a completion in progress, and the die page is left
incomplete on the channel, as for any ``clk_nand`` reset.
