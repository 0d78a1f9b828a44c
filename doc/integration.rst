==========================
Dalianite-FSA integration
==========================

Dalianite-FSA (``fsa``) is a hard block of 2415.84 x 1610.28 um in IHP SG13G2
that holds the whole write path of the NAND flash recorder controller. You
place it with the payload router on its West edge, the two ONFI channel
controllers on its East edge, the flash command sequencer on its North edge and
the AXI4-Lite configuration bus on its South edge. It runs on four clocks,
contains eight SRAM macros and has full scan in eight chains. The function and
the port protocols are given in the Dalianite-FSA specification and the
Dalianite-FSA interface specification.

Release 1.2 is signed off on the databases of run 43. Run 43 was built in a
clean clone of a9a520c from an empty build folder by one ``make signoff`` at 8
threads, which runs the whole flow and the ECO, then the sign-off command and
the project's own checks on the start database and on the ECO database.
Sign-off ended SIGNOFF PASS fsa with 29 checks passed and SIGNOFF PASS
fsa_eco1 with 30 checks passed, and every project check passed on both
databases. The views come from run 43's ECO database. No macro input reaches
90% of its transition limit, and the worst of the 2,384 at the slow corner
takes 0.419 ns against the macro's 0.5952 ns (70.4%). Every figure below names
its run. Figures of run 43 come from its ECO database, timed on sign-off's
extraction at the slow corner (1.08 V, 125 C) and at the fast corner (1.32 V,
-40 C).

Release 1.1 was signed off on run 21, which ``make signoff`` built from a
clean clone of ef5a828. Sign-off ended SIGNOFF PASS fsa with 29 checks passed,
the project's own checks all passed, and the worst macro input at the slow
corner took 0.488 ns (81.9%).


Changes in release 1.2
======================

Release 1.2 is an ECO on the start database, the routed block that the flow
after release 1.1 builds from the same RTL. Its outline, pins, clocks and port
budgets are those of release 1.1. It changes the following for the chip:

* Reset latency. ``rst_core_n`` and ``rst_cfg_n`` are taken into ``clk_cfg``.
  Each is asserted inside the block at the second ``clk_cfg`` edge after its
  fall, or the third when the fall lies in the setup window of the first, and
  released at the third edge after its rise, or the fourth when the rise lies
  in the recovery window of the first. Release 1.1 asserted them at once.
* Pulse width. A pulse is never lost, but only a pulse of at least three
  ``clk_cfg`` periods (52.17 ns) always contains its assertion. A shorter pulse
  can reset the domain after the port has risen.
* ``clk_cfg`` for a core reset. A core reset takes effect only while
  ``clk_cfg`` runs, as well as ``clk_core``.
* Power-up order. The clocks must run for at least four ``clk_cfg`` cycles
  with ``rst_core_n`` and ``rst_cfg_n`` low before the flash command sequencer
  and the AXI4-Lite master leave their own reset. The North and South ports
  are unknown until then.
* SLVERR. A START_ROW write while the link between ``clk_cfg`` and
  ``clk_core`` is held in reset is answered SLVERR (``cfg_bresp`` = 2) and
  leaves START_ROW unchanged. ``cfg_bresp[1]`` is therefore no longer
  constant. ``cfg_bresp[0]`` and ``cfg_rresp`` stay 0.
* ``in_tready`` at a core reset. ``in_tready`` can stay 1 at up to seven
  ``clk_in`` edges after ``rst_core_n`` falls (``clk_in`` at 10 ns), against
  three in release 1.1.
* Outputs at a reset. The North and South outputs are cleared through their
  D inputs at the clock edge after the assertion edge, so sign-off times
  their fall against their output budget. A handshake on that edge reaches
  logic already in reset. Release 1.1 cleared them at any phase.
* Channel streams at a ``clk_nand`` reset. A ``rst_nand_n`` pulse of any
  width drops every word of the cut die page, so no beat leaves on a channel
  before the next die page's command has been accepted, and a die page whose
  last beat was taken before the fall is not marked drain-failed. In release
  1.1 a pulse shorter than about 10 ns could send a stale word ahead of a later
  die page, and a fall up to about 15 ns after a last beat marked that page
  failed.
* Record after a ``clk_nand`` reset. A stripe's record is not pushed while
  one of its started die pages is still on a channel and has been neither
  taken in full nor judged cut, so a program status that the flash command
  sequencer returns just after ``rst_nand_n`` falls cannot push the record
  without the cut die's drain-failed bit. A record can therefore follow its
  last status by a few ``clk_core`` cycles, while the last beat's page-sent
  signal crosses from ``clk_nand``.
* Antenna diodes. Every macro input and every gate that a macro output
  drives has an antenna diode on its net, beside it where the rows leave room
  (19 parity inputs have theirs over 20 um away), or a tie cell where the
  input is tied. The antenna ratios hold with the SRAMs' own wires and gates
  counted (run 43, strict antenna check). The start database of release 1.1's flow had
  ``u_parity0.u_high.u_macro/A_ADDR[5]`` at 266.7 against 200 from Metal4 on
  (run 37). This changes no port.
* Timing between ``clk_cfg`` and ``clk_core``. Sign-off now holds every path
  between the two clocks to the 0.15 ns pin allowance (section Phase of
  clk_cfg). Release 1.1 met it by its hold slack alone.

Section Resets gives the procedures. The figures in these notes are run 43's
where no other run is named, and those of sections Views and Timing models
come from ``make views`` and ``make check-views`` in run 43's build folder.
The realized clock schedule of run 43's ECO database is doc/clock_schedule.tsv.
The ECO kept the outline, the pins and the clock trees, and moved the start
database's worst setup slack by 0.002 ns (run 43).


Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 10 28 34 10 18

   * - Edge
     - Interface
     - Pins
     - Layer
     - Span in runs 21 and 43 (um)
   * - North
     - die commands and status
     - ``clk_core``, ``rst_core_n``, ``seq_*`` (45)
     - Metal2
     - x 1995.4 to 2037.6
   * - South
     - configuration and test
     - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``, ``scan_en``, ``scan_in``,
       ``scan_out``, ``test_mode`` (127)
     - Metal2
     - x 2.4 to 366.2
   * - West
     - ingest
     - ``clk_in``, ``rst_in_n``, ``in_*`` (85)
     - Metal3
     - y 769.9 to 840.4
   * - East
     - channel streams
     - ``clk_nand``, ``rst_nand_n``, ``ch0_*``, ``ch1_*`` (74)
     - Metal3
     - y 774.1 to 835.4

Spans count from the lower-left corner of the die. The sides are fixed, and the
pin placer orders the pins within each span again on every run, so take the
positions from the LEF of the run you integrate. Signals inside the block route
on Metal2 to Metal5 and its power grid uses Metal5 and TopMetal1, so your wires
can cross the block only on TopMetal2.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 14 30

   * - Clock
     - Source
     - Period
     - Pin
     - Relation
   * - clk_core
     - chip divider
     - 8.695 ns (115 MHz)
     - North
     - shared with the flash command sequencer
   * - clk_cfg
     - chip divider
     - 17.39 ns (57.5 MHz)
     - South
     - synchronous 1:2 with clk_core, rising edges aligned
   * - clk_in
     - payload router
     - 10.0 ns (100 MHz)
     - West
     - asynchronous
   * - clk_nand
     - channel controllers
     - 10.0 ns (100 MHz)
     - East
     - asynchronous

In scan shift you drive all four clock pins from the tester at 40 ns (25 MHz).
Setup uncertainty is 3% of each period and hold uncertainty is 50 ps in both
modes. The block's constraints carry 70 ps of hold uncertainty, so every hold
check inside the block keeps 20 ps for your flat timing, and they limit every
transition to 0.87 ns at every corner.

Insertion delay of clk_core
---------------------------

The flash command sequencer sees ``clk_core`` at its registers 2.35 ns after its
clock root. The block is built so that every ``clk_core`` sink, registers and
macro clock pins alike, sees 2.0 to 2.7 ns from the block's ``clk_core`` pin at
the slow corner with the 5% OCV derates. It keeps 0.05 ns of that window free
at each end for your tree, so every sink lies in 2.05 to 2.65 ns derated, and
your delay to the block's pin may differ from your delay to the sequencer's
root by up to 0.05 ns either way. The unscheduled registers are centred
on 2.35 ns, and the macro clock pins and the read-data registers follow the
skew schedule given in the Dalianite-FSA clock schedule. You must bring
``clk_core`` from the divider to the block's pin with the same delay as to the
root of the flash command sequencer's tree, so that both count their insertion
delay from the same edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Sinks (run 43)
     - Slow, nominal mean (ns)
     - Slow, derated (ns)
     - Fast, nominal mean (ns)
   * - clk_core, unscheduled registers (4,968)
     - 2.341
     - 2.073 to 2.538
     - 1.068
   * - clk_core, macro clock pins (12)
     - 2.224
     - 2.084 to 2.356
     - 1.032
   * - clk_core, read-data registers (384)
     - 2.398
     - 2.192 to 2.586
     - 1.116
   * - clk_cfg registers (940)
     - 2.330
     - 1.884 to 2.511
     - 0.999
   * - clk_in registers (1,325)
     - 0.861
     - 0.695 to 0.935
     - 0.358
   * - clk_nand registers (166)
     - 0.685
     - 0.630 to 0.773
     - 0.300

Every ``clk_core`` sink of run 43 lies from 2.073 ns to 2.586 ns with the
derates, which keeps 0.023 ns of the 2.05 to 2.65 ns window free at the early
end and 0.064 ns at the late end. The unscheduled mean is 0.009 ns below
2.35 ns. The figures of every macro clock pin and scheduled group are given in
the clock schedule and in the plain table ``fsa_clock_schedule.tsv`` that comes
with the views.

The North budgets below count from the mean arrival at the block's ``clk_core``
registers, which sign-off puts at 2.345 ns at the slow corner, midway between
the early and late arrivals (run 43), while the sequencer's registers sit at
2.35 ns. When the block's registers are the later ones, a block output reaches
the sequencer that much later against the sequencer's clock, and a sequencer
output reaches the block that much earlier. When they are the earlier ones, as
in run 43 by 0.005 ns, both shifts reverse. Count the difference against
the 4.0 ns output budget and the hold of the North inputs when you time these
paths in the chip.

Phase of clk_cfg
----------------

``clk_cfg`` comes from the same divider, and every rising edge of it falls on a
rising edge of ``clk_core``. Paths between the two clocks are timed as
synchronous paths of one core period. Keep the rising edges at the two pins
within 0.15 ns of each other at every corner. The constraints of release 1.2
carry this allowance on top of the hold uncertainty (0.22 ns in all) and the
setup uncertainty, in both directions, so sign-off holds every path between
the two clocks to it. With the allowance included, the worst hold slack at the
fast corner is +0.065 ns from ``clk_cfg`` to ``clk_core``
(``u_config.arm_toggle`` to ``u_stripe_seq.armed``) and +0.121 ns the other
way, and the setup slack is 2.24 ns or more at slow (run 43, worst path each
way, ``make cross-clock`` on sign-off's extraction).
Inside the block, the ``clk_cfg`` tree is balanced to the ``clk_core`` mean
within 0.3 ns. Keep
``clk_cfg`` running whenever ``clk_core`` runs, except while the core reset is
asserted, because the link between the two clocks and the capture of
``rst_core_n`` run on ``clk_cfg``.

Clock pins
----------

The constraints drive every input, the clock pins included, from an
``sg13g2_buf_2`` (pin X), and they set no input transition. The block was built
and signed off with the edge that this buffer gives into each clock pin's load,
which is listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 18 36

   * - Pin (run 43)
     - First cell
     - Load at slow (fF)
     - Transition, slow and fast (ns)
   * - clk_core
     - ``sg13g2_buf_1``
     - 5.5
     - 0.035 and 0.014
   * - clk_cfg
     - ``sg13g2_buf_4``
     - 7.9
     - 0.042 and 0.017
   * - clk_in
     - ``sg13g2_buf_16``
     - 62.2
     - 0.206 and 0.077
   * - clk_nand
     - ``sg13g2_buf_16``
     - 54.7
     - 0.182 and 0.069

The load is the first cell's input and the wire to it from sign-off's
extraction. The transitions are those that OpenSTA gives at the pins with the
constraints' driver. Drive each clock pin with an edge at least as fast as
listed, because a slower edge adds delay in the first stage of the tree and
moves the insertion delay.


Port timing
===========

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 22 22

   * - Interface
     - Edge
     - Clock
     - Input delay, max and min (ns)
     - Output delay, max and min (ns)
   * - ingest
     - West
     - clk_in
     - 4.5 and 0
     - 5.0 and 0
   * - channel streams
     - East
     - clk_nand
     - 4.5 and 0
     - 5.5 and 0
   * - die commands and status
     - North
     - clk_core
     - 3.5 and 0
     - 4.0 and 0
   * - configuration
     - South
     - clk_cfg
     - 7.0 and 0
     - 7.8 and 0
   * - every port, in scan shift
     - all
     - its interface's or chain's clock
     - 10 and 0
     - 10 and 0

These are the specification's budgets. Each counts from the mean clock arrival
at the block's registers of that clock, not from the clock pin. The constraints
take the register nearest the mean as the reference. An input may change no
earlier than a clock edge and must reach the pin no later than its budget after
it. An output changes no earlier than a clock edge and is valid at the pin from
the period less its budget after it (4.695 ns on the North outputs) until the
next edge. Every input is timed as driven by ``sg13g2_buf_2`` and every output
as loaded with 20 fF, so a weaker driver or a heavier load needs a buffer next
to the pin.

The reset ports have no budget. ``rst_in_n`` and ``rst_nand_n`` are asserted
asynchronously and released through a synchronizer. ``rst_core_n`` and
``rst_cfg_n`` are taken into ``clk_cfg`` and act after the ``clk_cfg`` edges
given in section Resets. The constraints bound the path from each pin to its
first stage by one period of the fastest clock that it resets (8.695 ns for
``rst_core_n`` and ``rst_cfg_n``, 10.0 ns for ``rst_in_n`` and ``rst_nand_n``)
without a hold check. You can assert and release them from any clock domain.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Result (run 43, sign-off)
     - Slow
     - Fast
   * - output setup slack, worst port
     - 2.800 ns (``seq_cmd_die[0]``)
     - 3.669 ns (``seq_cmd_die[0]``)
   * - output hold slack, worst port
     - 0.473 ns (``ch1_data[20]``)
     - 0.139 ns (``ch1_data[20]``)
   * - skew of the clk_core port registers (46)
     - 0.058 ns
     - 0.094 ns
   * - skew of the clk_cfg port registers (79)
     - 0.347 ns
     - 0.157 ns
   * - skew of the clk_in port registers (1,310)
     - 0.129 ns
     - 0.058 ns
   * - skew of the clk_nand port registers (124)
     - 0.051 ns
     - 0.022 ns


Scan ports and test_mode
========================

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Port
     - Functional use
     - Scan shift
   * - ``scan_en``
     - tie to 0
     - 1, shift enable of every scan flop
   * - ``test_mode``
     - tie to 0
     - 1, held static
   * - ``scan_in[7:0]``
     - tie to 0
     - chain inputs
   * - ``scan_out[7:0]``
     - leave open
     - chain outputs

``test_mode`` enables every clock gate and passes the raw reset ports through
every reset synchronizer and FIFO reset combiner, so that a shift never resets a
register. The raw reset ports then reach the registers directly, so you must
hold all four high while you shift. The functional constraints hold ``scan_en``,
``test_mode`` and the scan inputs at 0. They do not time ``scan_out``, because
``test_mode`` holds every ``scan_out`` low at its port gate. The flow itself
leaves ``scan_en`` free, bounded by one core period (8.695 ns) into every
domain without a hold check, so change ``scan_en`` only between shift and
capture and let it settle within that time. In shift, every
port is timed against the clock of its interface, and each scan port against the
clock of its chain.


Resets
======

Each clock has its own active-low reset port (``rst_core_n``, ``rst_cfg_n``,
``rst_in_n``, ``rst_nand_n``). ``rst_in_n`` and ``rst_nand_n`` are asserted
asynchronously and released through a two-flop synchronizer in their own
domain. No port accepts a transfer while the logic behind it is in reset,
apart from ``in_tready`` at the start of a core reset and a handshake on the
edge that clears a North or South output (below).

Resets of clk_core and clk_cfg
------------------------------

``rst_core_n`` and ``rst_cfg_n`` are each taken into ``clk_cfg`` by three
stages, of which only the first is cleared by the port. The resets of the two
domains, and of the link between them, are asserted and released at
``clk_cfg`` edges. Counted in ``clk_cfg`` rising edges after the port's edge:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Event
     - ``clk_cfg`` edge
   * - reset asserted inside the block (the assertion edge)
     - second after the fall, or third when the fall lies in the setup
       window of the first, 17.39 to 34.78 ns after the fall
   * - ``seq_cmd_valid``, ``seq_cmd_die``, ``seq_cmd_row`` and
       ``seq_sts_ready`` at 0 (core reset)
     - from the ``clk_core`` edge after the assertion edge
   * - AXI4-Lite ready, valid, response and read data outputs and ``cfg_irq``
       at 0 (``clk_cfg`` reset)
     - from the ``clk_cfg`` edge after the assertion edge
   * - reset released inside the block (the release edge)
     - third after the rise, or fourth when the rise lies in the recovery
       window of the first, 34.78 to 52.17 ns after the rise

Hold ``rst_core_n`` or ``rst_cfg_n`` low for at least three ``clk_cfg`` periods
(52.17 ns) where the reset must take effect before the port rises. A shorter
pulse is never lost, but its reset can come after the port has risen, and a
START_ROW write, a status or words that you offer then can still meet it. A
core reset needs ``clk_cfg`` running as well as ``clk_core``. While
``clk_cfg`` is stopped, a fall is held and takes effect at the second
``clk_cfg`` edge after the clock starts.

A North or South output keeps the value that it had after the assertion edge
until the next edge of its clock, and a handshake on that edge reaches logic
already in reset. A write or read that the configuration port takes on that
edge during a ``clk_cfg`` reset gets no response, so reset the AXI4-Lite
master's interface together with ``rst_cfg_n``, or start no transfer on the
port from the fall of ``rst_cfg_n`` until the port has risen, after a pulse of
at least three ``clk_cfg`` periods.

A START_ROW write while the link is held in reset, from the assertion edge of
the first of the two resets to the release edge of the last, is answered
SLVERR (``cfg_bresp`` = 2), and START_ROW keeps its value. A write at the next
``clk_cfg`` edge is answered OKAY and arms the row. Every other response is
OKAY. The Dalianite-FSA interface specification gives the exact edges
(sections Reset latency and START_ROW write during a reset).

Power-up
--------

Bring the block up in this order:

1. Start all four clocks and keep them running while the resets are asserted.
   The asynchronous FIFOs clear their pointers through a flush handshake in
   both of their clocks, so a FIFO with a stopped clock stays blocked.
2. Assert all four resets. Keep the clocks running for at least four
   ``clk_cfg`` cycles (69.56 ns) with ``rst_core_n`` and ``rst_cfg_n`` low
   before the flash command sequencer and the AXI4-Lite master leave their own
   reset. The North and South ports are unknown until then, because the
   domains of the two resets are cleared only at the second ``clk_cfg`` edge
   with the resets low, and the South outputs at the third. A four-state
   simulation in which the ports start low without a falling edge needs the
   fourth.
3. Release the resets in any order.
4. Once ``rst_cfg_n`` and ``rst_core_n`` are both released, write CTRL and
   START_ROW, and read STATUS until ``row_armed`` is 1. A START_ROW write
   answered SLVERR did not arm the row, so write it again.
5. Start the ingest traffic. Until a row is armed, words wait in the ingest
   FIFO and ``in_tready`` falls once it is full.

The testbench holds all four resets low for 200 ns with the clocks running,
releases ``rst_cfg_n``, ``rst_core_n``, ``rst_in_n`` and ``rst_nand_n`` in turn within
23 ns, and waits 20 ``clk_cfg`` cycles before its first access.

Each domain alone
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 34 30 24

   * - Reset
     - Effect
     - Ports during the reset
     - After the release
   * - rst_in_n
     - Drops the words in the ingest FIFO and closes the current stripe with
       the page in progress (reason 2). The rest of the block keeps running.
     - ``in_tready`` is 0. Every other port runs.
     - ``in_tready`` rises once the FIFO flush has completed in both clocks.
   * - rst_core_n
     - Clears the stripes, slots, outstanding commands and the records not yet
       queued, and disarms the row. Each channel with an open die page
       completes it to 2,104 beats.
     - ``seq_cmd_valid`` and ``seq_sts_ready`` are 0 from the ``clk_core``
       edge after the assertion edge, and ``in_tready`` is 0 from the
       eighth ``clk_in`` edge after the fall (``clk_in`` at 10 ns). A
       START_ROW write while the link is held in reset is answered SLVERR. A
       channel sends the zero beats that complete an open die page, with
       ``chN_abort`` on beat 2,104, and otherwise shows ``chN_valid`` at 0.
       The AXI4-Lite port and ``cfg_irq`` run, and the record queue is kept.
     - Write START_ROW again only once the flash command sequencer has reported
       the end of every program outstanding at the reset. Statuses for those
       programs are accepted and ignored.
   * - rst_cfg_n
     - Returns the registers and the record queue to their reset values and
       disarms the row. The running stripe finishes with its row.
     - The AXI4-Lite ready and valid outputs and ``cfg_irq`` are 0 from the
       ``clk_cfg`` edge after the assertion edge.
       ``seq_cmd_valid`` runs, but no new stripe starts. ``in_tready`` runs and
       falls when the FIFO is full.
     - Write CTRL and START_ROW again. A record that the core had not yet
       handed over is pushed now. LAST_ROW reads as not valid until the next
       stripe's first command, so take the last row from your own copy of the
       records.
   * - rst_nand_n
     - Drops both channel FIFOs. Each die page that its channel has not taken
       in full ends as a drain failure of its die, reported in the record.
     - ``chN_valid`` and ``chN_abort`` are 0. ``seq_cmd_valid`` runs, for pages
       opened before the reset only, and no page is opened.
     - Later pages drain normally once the FIFO flush has completed.

A core reset is taken into ``clk_cfg`` and then reaches the ingest FIFO
through a two-flop synchronizer in ``clk_in``, so with ``clk_in`` at 10 ns
``in_tready`` can stay 1 at up to seven ``clk_in`` edges after ``rst_core_n``
falls (three in release 1.1).
The words taken at those edges are dropped with the running stripe. Where no
word may be lost this way, hold ``in_tvalid`` at 0 from three ``clk_in``
cycles before you assert ``rst_core_n`` through the seventh ``clk_in`` edge
after it. The flush request reaches the synchronizer 6.008 ns (run 43) after the
assertion edge at the slow corner, which makes the seventh edge possible. The
Dalianite-FSA interface specification gives the derivation (section
Ingest).

After ``rst_core_n`` or ``rst_cfg_n`` rises, each ready or valid that the reset
holds at 0 is still 0 at the release edge. ``seq_sts_ready`` rises one
``clk_core`` period after it, and after a ``clk_cfg`` reset the AXI4-Lite port
takes its first write or read at the second ``clk_cfg`` edge after it. After
``rst_in_n`` or ``rst_nand_n`` rises, each stays at 0 in the first cycle and
for at least the two cycles of the domain's synchronizer. A port behind an asynchronous FIFO (``in_tready``,
``chN_valid``) also waits for the flush, which takes a few cycles of both
clocks. A transfer offered in the first cycle after a reset is therefore held
by its sender and taken later. The exact number of cycles of the flush is not
part of the interface. The Dalianite-FSA interface specification gives every
port during each reset (section Ports during reset) and the outcome where a
reset meets a request (section Where requests meet).


Power
=====

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Their pins
are TopMetal1 straps 2.2 um wide that run north to south over the full core
height (y 10.7 to 1599.6 um). Each net repeats every 75.6 um, VSS from
x = 29.78 um and VDD from x = 67.58 um, so the straps alternate every 37.8 um,
with 31 of VDD and 32 of VSS (runs 21 and 43). Inside, Metal5 straps run east to west
over the Metal1 rails and the macros' Metal4 supply pins.

You must cross every TopMetal1 strap of both nets with your TopMetal2 straps
and put TopVia2 at every crossing. The block's IR drop is computed with each
TopMetal1 pin held at its supply along its whole length, so the drop along
those straps between your crossings and the drop in your grid down to them
come on top of it.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Rail
     - Static IR drop (run 43)
     - Worst point
   * - VDD
     - 0.093% (1.11 mV)
     - buffer ``place18965`` at (384.5, 816.6) um
   * - VSS
     - 0.092% (1.10 mV)
     - clock buffer ``clk_core_root`` at (1623.6, 1061.8) um

The drop is static, at the typical corner (1.2 V, 25 C) with the power of the
workload below. The chip must hold every rail within 3%, and the block's own
sign-off holds it to 3% too. In the chip the drops of the levels add, so the
drop from your pads to the block's TopMetal1 pins plus the block's own must stay
within 3%. With the figures of run 43 that leaves 2.907% on VDD and 2.908% on
VSS for the chip's grid. If you share the 3% out between the levels, the block
needs 0.2% of it.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Power at the workload (run 43)
     - mW
   * - clock tree
     - 38.2
   * - registers
     - 28.0
   * - combinational logic
     - 7.1
   * - SRAM macros
     - 3.2
   * - total (leakage 0.017)
     - 76.4

The figure is sign-off's, at the typical corner, for the testbench's sustained
workload run (361 us), with activity from a simulation without cell delays, so
glitch power is left out. It is an average VDD current of about 64 mA.


Test
====

Every register is a scan flop (``sg13g2_sdfrbp_1``), and no chain mixes clock
domains. The chains are stitched after global placement, in strips from west to
east, and both ends of each chain lie at the south edge near the test pins,
with a buffer next to each ``scan_in`` and ``scan_out`` pin. No chain ends on the
first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - Chain
     - Clock
     - Scan flops (run 43)
     - Ports
   * - 0
     - clk_core
     - 1,067
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1
     - clk_core
     - 1,072
     - ``scan_in[1]``, ``scan_out[1]``
   * - 2
     - clk_core
     - 1,071
     - ``scan_in[2]``, ``scan_out[2]``
   * - 3
     - clk_core
     - 1,072
     - ``scan_in[3]``, ``scan_out[3]``
   * - 4
     - clk_cfg
     - 940
     - ``scan_in[4]``, ``scan_out[4]``
   * - 5
     - clk_in
     - 1,325
     - ``scan_in[5]``, ``scan_out[5]``
   * - 6
     - clk_nand
     - 166
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - clk_core
     - 1,070
     - ``scan_in[7]``, ``scan_out[7]``

The 7,783 flops load in 1,325 shift cycles of the longest chain, 53 us at
25 MHz. The flow lists every chain flop by flop in ``scan_chains.txt``. The scan
shift simulation (``make scan``, and in ``make signoff`` on the routed netlist)
traces every chain from ``scan_in`` to ``scan_out`` and shifts a pattern
through it with ``scan_en`` and ``test_mode`` at 1. On run 43's ``6_final.v``
all eight chains shift the pattern clean. With ``rst_core_n`` low every
``clk_core`` chain misses, as it must, and so does the ``clk_cfg`` chain,
whose first stage of the ``rst_core_n`` capture that port clears.

The eight SRAM macros are in no chain, and their outputs are captured by scan
flops (the P2 and D2 read-data registers). Their BIST pins are tied off in the
SRAM wrappers, so no BIST pin reaches a port of the block and you cannot run
the macros' built-in test from the chip.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Macro
     - Pins tied off
     - Value
   * - RM_IHPSG13_1P_512x64_c2_bm_bist (4)
     - ``A_BIST_CLK``, ``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN``,
       ``A_BIST_REN``, ``A_BIST_ADDR``, ``A_BIST_DIN``, ``A_BIST_BM``
     - 0
   * - RM_IHPSG13_2P_512x32_c2_bm_bist (4)
     - the same on port A and on port B (``B_BIST_*``)
     - 0
   * - both
     - ``A_DLY`` and ``B_DLY``, as the macro datasheet asks
     - 1
   * - both
     - bit masks ``A_BM`` and ``B_BM``
     - all ones


Views
=====

``make views`` writes the hand-off views of the final database into
``build/flow/views``, and ``make check-views`` reads each of them back. Run
``make views`` after ``make signoff``, because the views include the schedule
table that sign-off's clock check writes. It stops when that table is missing
or older than the final database. The views are never committed. Each figure
below is from run 43, whose ``make views`` and ``make check-views`` ran on
release 1.2's ECO database in the run's own build folder.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - View
     - File
     - Corner and mode
     - Checked by (run 43)
   * - layout with metal fill
     - ``fsa.gds``
     - all
     - sign-off's drc and lvs passed this file, which is copied unchanged
   * - abstract
     - ``fsa.lef``
     - all
     - ``tests/views/lef.tcl``: outline, direction, side, layer and position of
       all 333 pins against the routed block, supply pins on TopMetal1,
       keep-outs, and the antenna areas of every signal pin against its net
   * - timing model
     - ``fsa_slow.lib``, ``fsa_slow_min.lib``
     - slow (1.08 V, 125 C), func
     - ``tests/views/liberty.tcl``, against flat timing from
       ``tests/views/flat_ports.tcl``
   * - timing model
     - ``fsa_fast.lib``, ``fsa_fast_min.lib``
     - fast (1.32 V, -40 C), func
     - the same
   * - timing model
     - ``fsa_typ.lib``, ``fsa_typ_min.lib``
     - typical (1.20 V, 25 C), func
     - the same
   * - timing model
     - ``fsa_shift_slow.lib``, ``fsa_shift_slow_min.lib``
     - slow (1.08 V, 125 C), shift
     - ``tests/views/liberty.tcl``, against flat timing in shift mode from
       ``tests/views/flat_ports.tcl``
   * - timing model
     - ``fsa_shift_fast.lib``, ``fsa_shift_fast_min.lib``
     - fast (1.32 V, -40 C), shift
     - the same
   * - netlist
     - ``fsa.v``
     - all, without fill and decap cells
     - ``tests/views/netlist.tcl``: links, and every loaded net is annotated
       from each SPEF
   * - netlist with every cell
     - ``fsa_physical.v``
     - all, with fill cells and supply connections
     - the same
   * - parasitics
     - ``fsa_slow.spef``, ``fsa_fast.spef``, ``fsa_typ.spef``
     - wire capacitance 1.12, 0.88 and 1.0 times the nominal extraction
     - ``tests/views/netlist.tcl``: the capacitance unit of each corner
   * - constraints
     - ``func.sdc``, ``shift.sdc``
     - func, shift
     - the files that sign-off reads, copied from the checkout
   * - standalone constraints
     - ``fsa_func_slow.sdc``, ``fsa_func_fast.sdc``, ``fsa_shift_slow.sdc``,
       ``fsa_shift_fast.sdc``
     - func and shift, each at slow and fast
     - ``tests/views/sdc.tcl``: read without the sign-off helper, and timed
       against the original SDC
   * - skew schedule with realized offsets
     - ``fsa_clock_schedule.tsv``
     - slow and fast, func
     - written as ``clock_schedule.tsv`` by ``tests/clock/latency.tcl`` in
       ``make signoff`` and copied unchanged, not read back
   * - scan chains
     - ``fsa_scan_chains.txt``
     - shift
     - not read back

The SPEF files hold the same extraction as sign-off's, with the capacitance
unit scaled for the corner. Both netlists keep the antenna diodes (1,460 in
run 43), because some extracted nets run through their pins. The flow's own
``6_final.v`` leaves them out, and in run 11 37 nets were then only partly
annotated.

The keep-outs cover Metal1 to Metal5 over the whole outline, less a notch that
clears each signal pin by the layer's spacing, because the margin around the
core carries pin access wires up to Metal5. TopMetal1 is blocked everywhere
except on the supply pins, so you reach the block only through those pins and
cross it on TopMetal2. ORFS's own abstract also blocks the pins themselves,
so it is not used.

Each signal pin of ``fsa.lef`` gives the antenna areas of its net inside the
block, in the forms that the kit's SRAM abstracts use. ``flow/fsa/abstract.tcl``
takes them from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Statement
     - Value
     - Layer
   * - ``ANTENNAGATEAREA``
     - gate area of the cell inputs on the net
     - none, so it counts on every layer
   * - ``ANTENNADIFFAREA``
     - diffusion area of the cell outputs on the net
     - the highest layer that the net takes inside the block, at least the
       pin's
   * - ``ANTENNAPARTIALMETALAREA``
     - the block's own wire on the net
     - one entry for each layer it uses

An output's driver joins the pin only once the net's highest layer inside the
block is made, so its diffusion is declared on that layer. OpenROAD's
``check_antennas`` takes each area on any layer, so it counts that diffusion on
the lower layers as well. The wire area is summed shape by shape, so it is an
upper bound. The antenna diodes on port nets inside the block are not declared,
so protect your own wire into each input as if the block had none. In run 43,
168 inputs carry a gate area of up to 1.451 um2 (``clk_in`` and ``clk_nand``)
and 150 outputs a diffusion area of up to 2.827 um2 (``seq_cmd_die[0]`` to
``[2]``), and the 13 unread inputs carry none. Five outputs also carry a gate
area, because the block reads them inside: ``cfg_awready``, ``ch0_valid``,
``ch0_abort``, ``ch1_valid`` and ``ch1_abort``.
``tests/views/lef.tcl`` reads the abstract with OpenROAD's LEF reader, writes
the macro out again with the database's LEF writer, and compares every value
with a sum over the routed net, allowing only the rounding of the two files.

Timing models
-------------

Each model is written in a session of its own at its corner, from the routed
block with the corner's extraction and the functional constraints as signed
off, with every clock propagated. The clock insertion delay is therefore inside
each arc. The models hold nominal delays. They carry no derate, no input driver
and no output load, so your own constraints add them. Read each model with its
early view:

.. code-block:: tcl

   read_liberty -corner slow -max fsa_slow.lib
   read_liberty -corner slow -min fsa_slow_min.lib

The model keeps only the latest clock-to-output of each output. The early view
moves each clock-to-output table down to the earliest arrival, so that hold at
the outputs is timed right. Without it, hold at an output reads too good by
the spread between its latest and its earliest clock-to-output. In run 43 the
early view moves 278 tables at each functional corner and 294 at each shift
corner. The SRAMs have slow, typical and fast
views, so no figure rests on a typical-only view. Their fast view is at
-55 C, against -40 C for the cells.

The arcs start from an ideal edge at each clock pin. Your clock driver and its
edge into the pin's capacitance come on top, so drive the clock pins as fast as
the table in Clock pins asks. The port budgets count from the mean clock
arrival at the block's registers, which lies inside the model. In a top that
times the model with its clock pins as the reference, add the mean below to
each input delay and subtract it from each output delay.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Mean register clock arrival from an ideal edge at the pin (run 43)
     - Slow (ns)
     - Fast (ns)
     - Typical (ns)
   * - clk_core
     - 2.313
     - 1.062
     - 1.521
   * - clk_cfg
     - 2.286
     - 0.984
     - 1.448
   * - clk_in
     - 0.621
     - 0.279
     - 0.403
   * - clk_nand
     - 0.467
     - 0.228
     - 0.314

``tests/views/liberty.tcl`` puts each model in a wrapper and applies the
specification's port budgets with these offsets. It then compares the worst
port slack of each interface, for input and output, setup and hold, with flat
timing of the delivered netlist and SPEF under the same budgets. With ideal
input edges, as the models are written, all agree within 0.006 ns at every
corner (run 43). With the specification's ``sg13g2_buf_2`` on the inputs, the
model's input setup slack reads up to 0.110 ns better (the configuration
inputs) and its input hold slack up to 0.038 ns worse (the sequencer inputs)
than flat timing at slow (0.028 and 0.011 ns at fast, 0.059 and 0.029 ns at
typical). The model's setup and hold margins are scalars taken with an ideal
edge, and the long port wires of inputs such as ``seq_cmd_ready`` see slow
edges from that driver. Outputs agree within 0.006 ns in both cases. The
check also compares each port, so that an arc off an interface's worst path
is checked too. Port by port, the largest difference with the driver is the
setup slack of ``seq_cmd_ready`` at slow, 0.149 ns better in the model (run
43). That is just inside the check's allowance of 0.150 ns, so keep 0.15 ns of
setup margin at ``seq_cmd_ready`` when you time the slow model with that
driver, or drive the pin with a sharper edge.

``fsa_shift_slow.lib`` and ``fsa_shift_fast.lib`` are written in the same way
from ``shift.sdc``, each in a session of its own, with ``scan_en`` and
``test_mode`` held at 1. Every port is timed against the 40 ns clock of its
side, and each scan port against its chain's clock. Chains 0 to 3 and 7 run on
``clk_core``, 4 on ``clk_cfg``, 5 on ``clk_in`` and 6 on ``clk_nand``.
``test_mode`` passes the raw resets to the registers, so each reset pin has
setup and hold arcs, which stand for the registers' recovery and removal
checks. ``scan_en`` and ``test_mode`` have no arcs, so hold both at 1 when you
time shift with these models. With ideal input edges every port agrees with
flat timing in shift mode within 0.007 ns at both corners (run 43). With
``sg13g2_buf_2`` on the inputs, the interfaces' worst input slacks differ by
up to 0.079 ns in setup and 0.038 ns in hold at slow (0.018 and 0.011 ns at
fast), and the largest difference of any port is again the setup slack of
``seq_cmd_ready`` at slow, 0.149 ns better in the model (run 43). The reset
pins are timed in this mode as well, and their long port wires see slow edges
from that driver, so the check allows 0.25 ns in shift against 0.15 ns in
functional mode. It prints only the largest difference, so the reset pins'
own figures are not given here. Drive the reset pins with a sharper edge, or
keep 0.25 ns of recovery and removal margin at the top.

Constraints
-----------

``func.sdc`` and ``shift.sdc`` are the constraints as sign-off reads them. They
source ``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` picks the register
nearest the mean clock arrival as the reference pin of every port budget, so
they can be read only where the sign-off command is installed.

Read the standalone views instead. ``flow/fsa/view_sdc.tcl`` writes each of
them in a session of its own. It reads the routed block with the corner's
Liberty and SPEF, sources the mode's SDC as sign-off does, and writes the
constraints that the timer then holds with ``write_sdc``. Each view therefore
names its reference pins and propagates its clocks, and needs only the netlist
and the Liberty of its corner. Its ``set_units`` line gives ns and pF. The
reference register of a clock moves with the corner (in run 43 all four clocks
take another register at fast than at slow), so read the view of the corner
that you time.

``tests/views/sdc.tcl`` reads each view in plain OpenSTA with ``fsa.v`` and the
corner's SPEF, and fails on any warning from the reader. It then compares the
worst setup and hold slack, the setup and hold TNS and the slack of every
endpoint with a session that sources the original SDC on the routed database,
and fails on any difference above 0.001 ns. All four views of run 43 agree with
the original within 0.0001 ns at every endpoint:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - View (run 43)
     - Worst setup (ns)
     - Worst hold (ns)
     - Setup TNS (ns)
     - Endpoints, setup and hold
   * - ``fsa_func_slow.sdc``
     - 0.841
     - 0.193
     - 0.000
     - 21,511 and 21,457
   * - ``fsa_func_fast.sdc``
     - 3.665
     - 0.065
     - 0.000
     - 21,511 and 21,457
   * - ``fsa_shift_slow.sdc``
     - 22.162
     - 0.193
     - 0.000
     - 21,527 and 21,479
   * - ``fsa_shift_fast.sdc``
     - 26.336
     - 0.065
     - 0.000
     - 21,527 and 21,479
