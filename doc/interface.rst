=================================
Alofi-TIE interface specification
=================================

Alofi-TIE takes edge records from the deep-memory controller on one
AXI4-Stream, sends TIE results to the result-stream block on another, and is
configured and read over a daisy-chained register ring. This document gives
what you see at each port and register, in enough detail to verify the block
from its pins. How the block computes its results is given in the Alofi-TIE
specification.


Ports
=====

All ports have the driver ``BUFx4_ASAP7_75t_R`` and a 5 fF load. Budgets are
external delays against the named clock. In ``shift`` mode both clocks run at
10 ns and all ports have a 4.0 ns input or output delay.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 8 16 28

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Budget in ``func``
     - Function
   * - ``clk``
     - in
     - 1
     -
     - south
     -
     - Main clock, 1.125 GHz, or 1.2 GHz in the faster speed grade
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     -
     - ``clk`` domain reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     -
     - Ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     -
     - ``ring_clk`` domain reset, active low
   * - ``rec_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - 400 ps input
     - Record valid
   * - ``rec_tready``
     - out
     - 1
     - ``clk``
     - west
     - 355 ps output
     - Record ready, from a register
   * - ``rec_tlast``
     - in
     - 1
     - ``clk``
     - west
     - 400 ps input
     - Closes the channel's segment
   * - ``rec_tid``
     - in
     - 2
     - ``clk``
     - west
     - 400 ps input
     - Channel
   * - ``rec_tdata``
     - in
     - 64
     - ``clk``
     - west
     - 400 ps input
     - Record word
   * - ``res_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - 355 ps output
     - Result valid
   * - ``res_tready``
     - in
     - 1
     - ``clk``
     - east
     - 400 ps input
     - Result ready, used without a pin register
   * - ``res_tlast``
     - out
     - 1
     - ``clk``
     - east
     - 355 ps output
     - Last result of a segment
   * - ``res_tid``
     - out
     - 2
     - ``clk``
     - east
     - 355 ps output
     - Channel
   * - ``res_tdata``
     - out
     - 64
     - ``clk``
     - east
     - 355 ps output
     - Result word
   * - ``ring_in_valid``, ``ring_in_write``, ``ring_in_ack``
     - in
     - 1 each
     - ``ring_clk``
     - north
     - 4.0 ns input
     - Incoming beat
   * - ``ring_in_addr``
     - in
     - 16
     - ``ring_clk``
     - north
     - 4.0 ns input
     - Node in [15:12], byte offset in [11:0]
   * - ``ring_in_data``
     - in
     - 32
     - ``ring_clk``
     - north
     - 4.0 ns input
     - Write data or data passing through
   * - ``ring_out_valid``, ``ring_out_write``, ``ring_out_ack``
     - out
     - 1 each
     - ``ring_clk``
     - north
     - 4.0 ns output
     - Outgoing beat
   * - ``ring_out_addr``
     - out
     - 16
     - ``ring_clk``
     - north
     - 4.0 ns output
     - Address passed on
   * - ``ring_out_data``
     - out
     - 32
     - ``ring_clk``
     - north
     - 4.0 ns output
     - Read data or data passed on
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 400 ps input
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - in
     - 16
     - ``clk`` (0 to 14), ``ring_clk`` (15)
     - south
     - 400 ps input
     - Chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``clk`` (0 to 14), ``ring_clk`` (15)
     - south
     - 355 ps output
     - Chain outputs

The ``clk`` ports are registered next to their pins except ``res_tready``, which
drives the result register's load enable and the FIFO pop directly.


Record input
============

A record is transferred at a rising edge of ``clk`` at which ``rec_tvalid`` and
``rec_tready`` are both high.

.. list-table:: Record word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``rec_tdata[47:0]``
     - Timestamp, unsigned, 16 fraction bits (ps)
   * - ``rec_tdata[48]``
     - Polarity, 1 for a rising edge
   * - ``rec_tdata[63:49]``
     - Reserved, not read
   * - ``rec_tid``
     - Channel
   * - ``rec_tlast``
     - Last record of the channel's current segment

Records of one channel must arrive in time order. Records of different
channels may interleave in any order. Send ``rec_tlast`` with the last record
of each channel's acquisition, so that its final partial segment is replayed.

``rec_tready`` comes from a register. It is high while the ``clk`` domain is
configured, RUN is set, no START is pending, and the skid entry of the
two-entry intake buffer is free. The record pins load the main entry, which
holds its record while that record's channel has no free bank. The skid entry
then takes the next record, and ``rec_tready`` falls at the same edge, so no
record is lost.

.. list-table:: Intake rate
   :header-rows: 1
   :widths: 40 60

   * - Condition
     - Records taken
   * - Each record's channel has a bank in EMPTY or FILL
     - One per cycle, with ``rec_tready`` held high
   * - Each channel's banks kept busy
     - One per eight cycles per channel on average, or one per two cycles
       with four channels
   * - Record for a disabled or absent channel
     - One per cycle, dropped

From empty banks, four channels take 2,048 records (512 for each channel,
interleaved) in 2,048 cycles, after which ``rec_tready`` throttles the stream
to the replay rate. A record whose channel has no free bank holds the stream
until one of that channel's banks empties. A record whose ``rec_tid`` is at or
above ``NUM_CHANNELS``, or whose channel is disabled in CTRL, is accepted and
dropped. The drop counter (readback kind 3, index 0) counts it, and its
``rec_tlast`` has no effect.


Result output
=============

A result is transferred at a rising edge of ``clk`` at which ``res_tvalid``
and ``res_tready`` are both high. Once ``res_tvalid`` is high, it and the
result stay unchanged until the transfer, except in reset.

.. list-table:: Result word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Content
   * - ``res_tdata[31:0]``
     - TIE, signed, 16 fraction bits (ps), saturated to 32 bits
   * - ``res_tdata[63:32]``
     - Recovered period that predicted the edge, unsigned, 16 fraction bits
       (ps)
   * - ``res_tid``
     - Channel
   * - ``res_tlast``
     - Last result of a segment

Each forward-pass edge gives one result. Results of one channel leave
in the order of their records. Results of different channels interleave in the
order in which the block processed them. When the result FIFO is empty and
``res_tready`` is high, a result reaches the pins 15 cycles after its bank
read, within the limit of 16. A record with ``rec_tlast`` taken while the
block is idle gives its result 23 to 26 cycles after its transfer, depending
on its channel's slot. A low ``res_tready`` stops forward replay once
the 18 FIFO entries are committed, and no result is lost or repeated.


Register ring
=============

Beats
-----

A beat is the set ``valid``, ``write``, ``ack``, ``addr[15:0]`` and
``data[31:0]``. In each ``ring_clk`` cycle one beat moves from ``ring_in_*``
to ``ring_out_*`` through one register stage.

* The block serves a beat when ``ring_in_valid`` is 1, ``ring_in_addr[15:12]``
  equals ``RING_NODE`` and ``ring_in_ack`` is 0. A write beat writes the
  register and passes on with its data unchanged. A read beat passes on with
  the register's value in its data. Both leave with ``ring_out_ack`` = 1.
* Any other beat passes unchanged.
* When ``ring_in_valid`` is 0, all ``ring_out_*`` signals are 0.

The register offset is ``ring_in_addr[11:0]``, a byte address of 32-bit
registers with bits [1:0] ignored. An unmapped offset reads 0, ignores a
write, and is still acknowledged. Reserved bits read 0 and ignore writes.

Register map
------------

The registers reset to 0 with ``ring_rst_n`` and keep their values through
``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - [31:16] 0x71E0, [15:8] revision, [7:0] ``NUM_CHANNELS``
   * - 0x004
     - CTRL
     - RW
     - [3:0] channel enable, [4] REF (1 selects the reference clock), [5]
       RISE in revision 3 of the derivative
   * - 0x008
     - RECIP
     - RW
     - [31:0] reciprocal *R* = round(2^32 / UI in ps)
   * - 0x00C
     - GAIN
     - RW
     - [5:0] *kp*, [13:8] *ki*
   * - 0x010
     - START_LO
     - RW
     - [31:0] start phase *phi0* [31:0]
   * - 0x014
     - START_HI
     - RW
     - [31:0] start phase *phi0* [63:32]
   * - 0x018
     - PERIOD_LO
     - RW
     - [31:0] start period *T0* [31:0]
   * - 0x01C
     - PERIOD_HI
     - RW
     - [7:0] start period *T0* [39:32]
   * - 0x020
     - HIST_SHIFT
     - RW
     - [4:0] histogram shift
   * - 0x024
     - COMMAND
     - WO, reads 0
     - [0] START, [1] STOP, [2] CLEAR. Write 1 to issue.
   * - 0x028
     - STATUS
     - RO, bit 5 W1C
     - See below
   * - 0x030
     - RB_SEL
     - RW
     - Readback selector. A write starts a readback.
   * - 0x034
     - RB_DATA0
     - RO
     - Readback data, word 0
   * - 0x038
     - RB_DATA1
     - RO
     - Readback data, word 1
   * - 0x03C
     - RB_DATA2
     - RO
     - Readback data, word 2

The revision field reads 0x01 in revision 1 (release 1.0) and 0x02 in
revision 2 (release 1.1). Revision 2 adds the saturation flags (readback kind
3, index 2) and changes nothing else, so firmware can read this field to learn
whether the flags exist.

*phi0* has 32 fraction bits (ps) and *T0* has 24 fraction bits (ps), the
formats of the clock model's phase and period. START loads both into every
channel in both modes. A gain code of 0 disables its term, and code *k* shifts
the error by *k*.

In the reference mode *phi0* is an absolute phase. You form it from the fit
of an earlier acquisition and that acquisition's time origin *t0* (readback
kind 2, index 5), as given in section Acquisition control of the Alofi-TIE
specification, because the fitted intercept alone is relative to *t0*.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 10 25 65

   * - Bit
     - Name
     - Meaning
   * - 0
     - CONFIGURED
     - The ``clk`` domain holds a configuration.
   * - 1
     - PENDING
     - A configuration change, command or reload is waiting to be sent to the
       ``clk`` domain or is in flight.
   * - 2
     - RB_BUSY
     - A readback is in flight.
   * - 3
     - RB_READY
     - RB_DATA0 to RB_DATA2 hold the answer to the last readback.
   * - 4
     - RUN
     - Set by START and cleared by STOP, as written to this node.
   * - 5
     - CLK_RESET
     - Set in every ``ring_clk`` cycle in which the ring node sees the
       ``clk`` domain in reset. Stays set until you write 1 to it, and is
       cleared by ``ring_rst_n``.

Configuration and commands
--------------------------

A write to CTRL, RECIP, GAIN, START_LO, START_HI, PERIOD_LO, PERIOD_HI or
HIST_SHIFT, and a COMMAND write that issues a command, sends the whole
configuration, RUN and the pending commands to the ``clk`` domain as one
snapshot. A write with an unchanged value sends one too. PENDING is 1 until the
snapshot has arrived. Writes that arrive while a snapshot is in flight are sent
together in the next one. A command is sent once and not repeated.

The ``clk`` domain applies a snapshot as soon as it arrives. START_LO,
START_HI, PERIOD_LO and PERIOD_HI take effect at the next acquisition start.
The other fields take effect at once, and an edge that is in the pipeline at
that moment may see the old or the new value of each field. To get exact
results, change the configuration between acquisitions.

.. list-table:: Commands
   :header-rows: 1
   :widths: 15 85

   * - Command
     - Effect
   * - START
     - Record intake stops and partly filled segments close. The records
       accepted so far are replayed with the old state. Then each channel's
       phase, period, UI index, bit history, least-squares sums and DDJ sums
       and counts are cleared, *phi* and *T* load *phi0* and *T0*, and intake
       resumes.
   * - STOP
     - Record intake stops, and ``rec_tready`` stays low until the next START.
       Partly filled segments close and are replayed.
   * - CLEAR
     - All histogram counts of both SRAMs become 0. Edges whose histogram
       update falls inside the clear are not counted.

To start an acquisition, write the configuration registers, then write
COMMAND with START, and poll STATUS until PENDING is 0. The ``clk`` domain
then holds the START, and a readback written from then on is answered only
after the channel state has been cleared. A state word (kind 3, index 1) with
bit 0 set and bit 1 clear therefore shows that the new acquisition has begun.

Readback
--------

Write RB_SEL. RB_BUSY rises and RB_READY falls, unless the ``clk`` domain is
in reset (see section Requests that meet). When RB_READY is 1, read
RB_DATA0 to RB_DATA2. The answer is a snapshot of one ``clk`` cycle, consistent
over all 96 bits, and stays in RB_DATA until the next readback is answered.

The ``clk`` domain takes a readback request only while it is configured and
no START is pending. The state clear that follows the first snapshot after a
``clk`` reset counts as a pending START. A request that arrives while a START
drains the block waits until the channel state has been cleared, so RB_BUSY
can stay high while the accepted records replay. That takes about 4,100
cycles when every bank is full, and longer while ``res_tready`` is low.

.. list-table:: Readback selector (RB_SEL)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - [13:12]
     - Kind
   * - [9:8]
     - Channel
   * - [6:0]
     - Index

.. list-table:: Readback results
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - Kind
     - Index
     - RB_DATA0
     - RB_DATA1
     - RB_DATA2
   * - 0, histogram
     - word *k*, 0 to 127
     - count of bin 2\ *k*
     - count of bin 2\ *k* + 1
     - 0
   * - 1, DDJ
     - pattern, index [2:0]
     - sum [31:0]
     - sum [63:32]
     - count
   * - 2, least-squares
     - 0 S1, 1 SN, 2 SNN, 3 ST, 4 SNT
     - sum [31:0]
     - sum [63:32], 0 for S1
     - sum [79:64] in [15:0], 0 for S1
   * - 2, least-squares
     - 5, time origin *t0*
     - *t0* [31:0]
     - *t0* [47:32] in [15:0]
     - *has_t0* in bit 0
   * - 3, status
     - 0 drop counter, 1 state word, 2 saturation flags
     - value
     - 0
     - 0

The DDJ pattern holds the three bit levels before the edge, the newest in bit
0. The time origin *t0* is the channel's first forward timestamp since its
state was last cleared, and until that edge both *t0* and *has_t0* read 0.
DDJ index bits [6:3] are ignored, so indices 8 to 127 read patterns 0 to 7.
Least-squares indices 6 to 127 and status indices 3 to 127 read 0. For a
channel at or above ``NUM_CHANNELS`` the DDJ and least-squares kinds read 0,
and the histogram kind reads SRAM words that no channel updates. The status
kind ignores the channel.

.. list-table:: State word (kind 3, index 1)
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - RUN as last applied in the ``clk`` domain
   * - 1
     - START pending: replay is draining before the state is cleared
   * - 2
     - Histogram clear in progress
   * - 3
     - Some bank is not EMPTY, or a read was issued in the last 32 cycles

Because a readback waits while a START is pending, bit 1 reads 1 only when
the START's snapshot and the readback request are taken in the same ``clk``
cycle. The drop counter is 32 bits, saturates, and is cleared only by
``rst_n``.

.. list-table:: Saturation flags (kind 3, index 2, revision 2)
   :header-rows: 1
   :widths: 20 80

   * - Bits of RB_DATA0
     - Meaning
   * - *c*, for every *c* below ``NUM_CHANNELS``
     - Channel *c* has given a result whose TIE saturated since its state was
       last cleared
   * - the others
     - 0

A result's TIE saturates when *e* >>> 16 lies outside the signed 32-bit
range, at either end, and the result then carries 0x7FFFFFFF or 0x80000000.
Only results set a flag, so a backward-pass edge never does. A flag stays set
until the channel state is cleared by START (or by the clear after the first
snapshot that follows a ``clk`` reset), and ``rst_n`` clears every flag.
RB_DATA1 and RB_DATA2 read 0. Revision 1 reads 0 at index 2, as at the other
unused status indices. A saturated TIE also lands in an end bin of the
histogram and in the DDJ sum of its pattern, so a set flag tells you that
those figures hold clipped values.

With the ``clk`` domain configured, no START pending and no histogram update
in the way, RB_READY reads 1 from the seventh ``ring_clk`` edge after the one
that takes the RB_SEL write, or the ninth when a synchronizer goes
metastable. A histogram readback uses a read cycle of its SRAM that carries no
update, so its answer can wait for up to one forward pass of the two channels
that share that SRAM (256 reads at one in four cycles, 1,024 ``clk``
cycles). A histogram clear in progress adds its own length, as in section
Requests that meet.


Scan
====

In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns. Chains 0 to
14 hold ``clk`` flops and chain 15 the ``ring_clk`` flops. Each flop of a
chain is an SDFH cell whose output is QN, so a chain of *L* flops delivers
``scan_in`` at ``scan_out`` after *L* shift cycles, inverted when *L* is odd.
The lengths of chains 0 to 14 differ by at most 10%. In the RTL ``scan_out``
is tied to 0.


Resets at the ports
===================

Each reset pin must be low for at least 8 cycles of ``clk`` and at least 4
cycles of ``ring_clk``. Both are asynchronous at the pin and pass a two-flop
synchronizer and a reset register. In the table, edge counts are in cycles of
the domain's own clock after the pin changes, with one more edge when the
first synchronizer stage goes metastable.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - ``rst_n`` low
     - ``ring_rst_n`` low
   * - Record input
     - ``rec_tready`` is low after edge 3 (4). The first edge of reset is edge
       4 (5), and it discards the records accepted before it. ``rec_tready``
       stays low until the ``clk`` domain is configured again, has cleared
       the channel state, and RUN is set.
     - Not affected
   * - Result output
     - ``res_tvalid`` falls after edge 3 (4), even when a result was waiting.
       It stays low until a new result is ready. Results in the FIFO are lost.
     - Not affected
   * - Register ring
     - Beats are served as before. Configuration written during the reset is
       sent once the ``clk`` domain is out of reset. CONFIGURED reads 0 and
       CLK_RESET is set.
     - Beats sampled up to edge 3 (4) after the pin falls are served. Beats
       sampled from edge 4 (5) after it falls up to edge 3 (4) after it rises
       are lost, and ``ring_out_valid`` is 0 for them.

After ``rst_n`` the ``clk`` domain reports that it is unconfigured, the ring
node sends the whole configuration, and the ``clk`` domain applies it and
clears the channel state as START does. Readback requests wait until that
clear has taken effect. RUN comes back from the snapshot, so a running
acquisition reopens its intake without a new START. Histogram counts are
undefined until the next CLEAR, and you can tell from CLK_RESET that a
``clk`` reset happened. After a reset of both domains CLK_RESET reads 1 if
the ring domain left reset before it saw the ``clk`` domain out of reset, so
clear it once after power-up.

After ``ring_rst_n`` the ring registers read 0 while the ``clk`` domain
keeps running with the configuration it holds. RUN reads 0 even if the ``clk``
domain is running, and the state word gives its real state. The next write to
a configuration register, or the next command, sends the ring registers as
they then stand, RUN = 0 included. Like STOP, that snapshot closes the partly
filled segments, which are replayed with the configuration it carries. After a
ring reset, treat the acquisition
in progress as ended, write all configuration registers, and then issue
START.


Requests that meet
==================

The table gives the outcome wherever two requests can meet on one register,
SRAM word, bank or handshake. Where it says that the order is free, the
testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Histogram readback of a word that an update is changing
     - The answer includes each update that read the word before the
       readback's read, including one whose write is still in flight, and
       none after it. Whether a given update falls before or after is free.
   * - Histogram readback during a clear
     - Answered after the clear ends, so it does not return a count from before
       the clear.
   * - CLEAR while edges are being counted
     - Updates stop at a slot boundary and resume after the last word is
       written. Edges whose update falls inside the clear are not counted.
       Results, DDJ sums and least-squares sums carry on.
   * - CLEAR while a clear is in progress
     - Merged with the clear in progress.
   * - DDJ or least-squares readback while the sum is updated
     - One cycle's value. Whether the update in that cycle is included is
       free. Each readback returns one sum, so read the least-squares sums
       after the acquisition (state word bit 3 is 0) to get a consistent set.
   * - Readback against START
     - A request taken before the START's snapshot returns values from before
       the clear. A request that arrives after the snapshot waits for the
       clear and returns values from after it. When RB_SEL is written before
       PENDING returns to 0, which of the two happens is free. Write RB_SEL
       after PENDING is 0 to read the new acquisition.
   * - Histogram readback against CLEAR
     - The CLEAR rides in a configuration snapshot and the readback in its own
       handshake, and both can start on the same ``ring_clk`` edge. When
       RB_SEL is written before PENDING returns to 0, the answer may hold the
       count from before the clear or the count since it, and which is
       free. Write RB_SEL after PENDING is 0 to read counts since the clear.
   * - Configuration write while edges are in flight
     - The snapshot takes effect at once. An edge in the pipeline may see the
       old or new value of each field.
   * - Configuration or COMMAND write while a snapshot is in flight
     - The new values and commands ride in the next snapshot. PENDING stays 1
       until it has arrived.
   * - Several commands before one snapshot
     - Sent together. RUN follows the last command written, and when START
       and STOP are written in one beat RUN is 0. START still drains the
       block and clears the state.
   * - START while running
     - Intake stops, partly filled segments close, the accepted records are
       replayed with the old state, the state is cleared, and intake reopens.
   * - START while a START is pending
     - Merged into the pending one.
   * - STOP while stopped
     - No effect beyond a snapshot.
   * - START while a segment is half full
     - The segment closes at its current length and is replayed with the old
       state. Its last result carries ``res_tlast``. Records accepted while
       intake is stopping are replayed before the clear, each closed in a
       segment of its own if its channel's segment has already closed.
   * - Record whose channel has no free bank
     - Holds the stream, with all channels behind it, until one of that
       channel's banks empties.
   * - Record for a disabled channel or a channel at or above
       ``NUM_CHANNELS``
     - Accepted, dropped and counted. It does not hold the stream.
   * - Channel disabled while its segment is filling
     - Its later records are dropped, and the segment stays in its bank until
       the next START or STOP closes it. If the channel is enabled again
       first, its records join that segment. Change CTRL between acquisitions.
   * - Saturation flag readback while a saturated result is produced
     - The flags are one cycle's value, like the other status words. A flag
       is set in the ``clk`` cycle in which its result enters the result
       register, and a readback answered in that same cycle returns the flags
       from before it. The next readback shows the flag.
   * - Saturated result against the START clear
     - They cannot meet. The clear waits until no read has been issued for 32
       cycles, and an edge's result is registered 13 cycles after its read, so
       every result of the old acquisition has set its flag before the clear,
       which then clears it. Results after the clear belong to the new
       acquisition.
   * - Saturated result in the ``clk`` cycle in which ``rst_n`` is taken
     - The reset wins: the flags read 0 after the reset.
   * - RB_SEL written while RB_BUSY is 1
     - Acknowledged and ignored. RB_SEL keeps the selector in use.
   * - RB_SEL written while the ``clk`` domain is in reset
     - The selector is stored but no readback starts once CLK_RESET is set.
       Written before that, in the two or three ring cycles that the node
       takes to see the reset, it starts a readback that is then abandoned,
       so RB_BUSY can read 1 for a cycle or two. RB_BUSY and RB_READY then
       both read 0, and you must write RB_SEL again.
   * - Readback in flight when ``rst_n`` falls
     - Abandoned. RB_BUSY and RB_READY both read 0.
   * - RB_SEL written while the ``clk`` domain is unconfigured
     - Answered once the ``clk`` domain is configured and has cleared its
       channel state.
   * - Read of RB_DATA while RB_BUSY is 1
     - The previous answer.
   * - Write of 1 to CLK_RESET while the ``clk`` domain is in reset
     - The bit stays set.
   * - Beat addressed to this node with ``ring_in_ack`` already 1
     - Passes unchanged.


Two-channel derivative
======================

The two-channel derivative ``alofi_tie_2ch`` is revision 2 built for channels
0 and 1. It has the ports, pin edges, port budgets, register offsets, ring
protocol, resets and scan mode of the sections above. This section gives
what differs at its ports and registers. Everything that it does not name is
as described above with ``NUM_CHANNELS`` = 2.

.. list-table:: Differences at the ports and registers
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Four-channel block, revision 2
     - Derivative
   * - ID register (0x000)
     - 0x71E00204
     - 0x71E00202. [15:8] revision 0x02, [7:0] channel count 2.
   * - Channels served
     - 0 to 3
     - 0 and 1
   * - CTRL [3:2]
     - Enable channels 2 and 3
     - Stored and read back, no effect
   * - Records with ``rec_tid`` 2 or 3
     - Processed when the channel is enabled
     - Accepted, dropped and counted by the drop counter. Their ``rec_tlast``
       has no effect.
   * - ``res_tid``
     - 0 to 3
     - 0 or 1
   * - Throughput, both passes counted
     - 250 edges per 1,000 cycles per channel, 1,000 for the block
     - 250 edges per 1,000 cycles per channel, 500 for the block
   * - Intake from empty banks
     - 2,048 records (512 for each channel, interleaved) in 2,048 cycles
     - 1,024 records (512 for each channel, interleaved) in 1,024 cycles
   * - Intake with every bank kept busy
     - One record per two cycles on average
     - One record per four cycles on average
   * - Histogram, DDJ and least-squares readback of channels 2 and 3
     - The channel's counts and sums
     - 0 in RB_DATA0 to RB_DATA2
   * - Saturation flags (kind 3, index 2)
     - RB_DATA0 [3:0]
     - RB_DATA0 [1:0], with [3:2] reading 0
   * - CLEAR
     - Writes 256 words of both SRAMs
     - Writes 128 words of both SRAMs
   * - Wait of a histogram readback under traffic
     - Up to one forward pass of the two channels that share the SRAM
     - None. RB_READY reads 1 as for the other kinds (section Readback)

Once its banks are busy, each channel still takes one record per eight
cycles on average, and the workload run must reach at least 245 edges per
1,000 cycles per channel. Records of channels 2 and 3 are taken at one per
cycle, like those of a disabled channel, and never hold the stream. The drop counter counts them
together with the records of a disabled channel 0 or 1.

Readback of the derivative
--------------------------

RB_SEL keeps its fields, so its channel field [9:8] can still select
channels 2 and 3.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Kind
     - Channels 0 and 1
     - Channels 2 and 3
   * - 0, histogram
     - Index *k* from 0 to 127 reads the count of bin 2\ *k* in RB_DATA0 and
       of bin 2\ *k* + 1 in RB_DATA1, and 0 in RB_DATA2
     - 0 in all three words at every index, without an SRAM access
   * - 1, DDJ
     - As in section Readback
     - 0 at every index
   * - 2, least-squares
     - As in section Readback, the time origin at index 5 included
     - 0 at every index, *t0* and *has_t0* included
   * - 3, status
     - The channel is ignored
     - The channel is ignored

Each histogram SRAM holds one channel in 128 words of 64 bits, SRAM A
channel 0 and SRAM B channel 1. Word *k* holds bin 2\ *k* in bits [31:0] and
bin 2\ *k* + 1 in bits [63:32], and the index field [6:0] reaches every word.
A CLEAR writes zero to the 128 words of both SRAMs. Histogram counts of
channels 0 and 1 are undefined after ``rst_n`` until a CLEAR, while channels 2
and 3 read 0 at all times.

A histogram readback still uses a read cycle of its SRAM that carries no
update. The read cycles of channels 2 and 3 never carry one, so RB_READY
reads 1 from the seventh ``ring_clk`` edge after the one that takes the RB_SEL
write (the ninth when a synchronizer goes metastable), also while channels 0
and 1 stream at full rate. A histogram readback of any channel that arrives
during a clear is answered after the clear ends, as in section Requests that
meet.

Requests that meet in the derivative
------------------------------------

The cases of section Requests that meet hold for the derivative, together
with the cases below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Histogram readback of channel 2 or 3 while channel 0 or 1 updates the
       same bin number
     - 0. The readback reads no SRAM word and takes no bypass.
   * - Histogram readback of channel 2 or 3 against CLEAR
     - 0, whichever comes first.
   * - CTRL enables channel 2 or 3
     - No effect. Records of those channels are still dropped and counted.
   * - Record of channel 2 or 3 behind a record that waits for a bank
     - Waits in order behind it, then is accepted and dropped.

Revision 3 of the derivative
============================

Revision 3 of the derivative (release 1.4) adds a rising-edge mode for clock
TIE. In this mode the falling edges, whose timing carries the duty-cycle
distortion, are left out of every result. The top cell, ports, pins, budgets
and every behaviour that this section does not name are those of the
derivative.

.. list-table:: Differences from the derivative
   :header-rows: 1
   :widths: 28 30 42

   * - Item
     - Derivative, revision 2
     - Revision 3
   * - ID register (0x000)
     - 0x71E00202
     - 0x71E00302. [15:8] revision 0x03, [7:0] channel count 2.
   * - CTRL [5]
     - Reads 0, writes ignored
     - RISE, read and write. 1 selects the rising-edge mode.
   * - Record of an enabled channel 0 or 1 with polarity 0
     - Processed
     - Processed with RISE = 0. Accepted and discarded with RISE = 1, not
       counted, and its ``rec_tlast`` closes the channel's segment.

.. list-table:: CTRL in revision 3
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Name
     - Meaning
   * - [3:0]
     - Enable
     - Channel enables, as before. Bits [3:2] are stored with no effect.
   * - [4]
     - REF
     - 1 selects the reference clock, as before.
   * - [5]
     - RISE
     - 1 keeps only the rising edges (polarity 1) of channels 0 and 1.
   * - [31:6]
     -
     - Read 0, writes ignored.

RISE resets to 0 with ``ring_rst_n`` and keeps its value through ``rst_n``, as
the other CTRL fields do. It is sent to the ``clk`` domain in the
configuration snapshot and takes effect there at once, like the channel
enables. A record that is in the intake when a new value arrives may see
either value, so change RISE between acquisitions. After ``rst_n`` the
``clk`` domain takes RISE again from the snapshot that the ring node sends
once that domain is out of reset. Intake stays closed until that snapshot has
arrived, so no record meets a RISE value from before the reset.

Intake in rising-edge mode
--------------------------

With RISE at 1 the intake sorts each record when it reaches the main entry
of the intake buffer, in arrival order.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Record
     - Outcome with RISE = 1
   * - Enabled channel 0 or 1, polarity 1
     - Kept, as with RISE = 0.
   * - Enabled channel 0 or 1, polarity 0, ``rec_tlast`` low
     - Accepted and discarded in one cycle. The drop counter does not count
       it.
   * - Enabled channel 0 or 1, polarity 0, ``rec_tlast`` high
     - Accepted and discarded in one cycle, not counted. The channel's partly
       filled segment closes, as at STOP for every channel, and is replayed.
       If the channel has kept no record since its current segment began,
       the record has no other effect.
   * - Disabled channel, or channel 2 or 3, either polarity
     - Accepted, dropped and counted, as with RISE = 0. Its ``rec_tlast`` has
       no effect.

A discarded record never waits for a bank, so it takes one cycle, like a
dropped record. A record behind a kept record that waits for a bank waits in
order behind it. The closed segment is replayed backward and forward, as any
segment closed by ``rec_tlast`` is, so the state word's bit 3 falls once the
tail of the acquisition has been replayed, with no STOP after the last
record.

Results in rising-edge mode
---------------------------

TIE, period, the histograms and the least-squares sums are formed from the
kept rising edges alone. Program RECIP for the nominal interval between
rising edges (the clock period), so that the UI count between two kept
edges is the number of clock periods between them. The bit history takes a
transition at every kept edge, as with RISE = 0, so the DDJ sums describe a
data signal only with RISE at 0. With RISE at 1 they are formed but have no
data-dependent meaning.

Requests that meet in revision 3
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - CTRL write that changes RISE while records stream
     - Each record in the intake when the snapshot arrives is sorted with the
       old or the new value. Results after the change are exact only from the
       next START.
   * - Discarded record with ``rec_tlast`` in the cycle in which STOP or START
       closes every segment
     - The segment closes once. The outcome is that of STOP or START alone.
   * - Discarded record with ``rec_tlast`` while the channel's other bank is
       still replayed
     - The FILL bank closes and waits in FULL until its replay slot comes, as
       a segment closed by a kept record's ``rec_tlast`` does.
   * - ``ring_rst_n`` alone with RISE = 1
     - CTRL reads 0 after the reset. The ``clk`` domain keeps RISE = 1 until
       the next snapshot, which the first configuration write sends.
   * - CTRL write at the first ``ring_clk`` edge at which the node serves
       beats after ``ring_rst_n`` ends, edge 4 (5) after the pin rises
     - Takes effect as any CTRL write does, RISE included. Beats sampled
       before that edge are lost, as section Resets at the ports gives.


Low-power build
===============

The low-power build of the 1.125 GHz part (release 1.5) is revision 2 with
the clock of each SRAM gated by that SRAM's chip enable. Its ports, pin
edges, port budgets, register offsets, ring protocol, resets, scan mode and
ID register (0x71E00204) are those of release 1.1, result for result and
cycle for cycle, and its abstract equals 1.1's in outline and in every pin.
The chip sees a difference in power alone.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Item
     - Release 1.1
     - Low-power build
   * - Power at the workload (TT), with 1.5 mW assumed for each SRAM
       (estimates)
     - 64.6 mW
     - 38.9 mW, at most 46.0 mW
   * - SRAM clocks in ``func``
     - Every cycle
     - Only in the cycles in which the SRAM is accessed, and stopped from
       ``rst_n`` until its first access
   * - SRAM clocks in ``shift``
     - Every cycle
     - Every cycle, because ``scan_en`` holds the gates open
