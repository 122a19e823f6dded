=======================
Alofi-TIE specification
=======================

Alofi-TIE measures the time-interval error (TIE) of up to four serial data
channels in the acquisition ASIC of an oscilloscope. The deep-memory controller
replays each channel's captured edge timestamps into the block. For each edge
the block counts the unit intervals (UI) since the previous edge, recovers the
channel's clock with a second-order PLL or with a fixed reference clock, and
sends the edge's TIE and the recovered period to the result-stream block. It
also keeps TIE histograms, data-dependent jitter (DDJ) sums and least-squares
fit sums, which you read over the register ring.

The block is one flat level, ``alofi_tie``, in ASAP7. It closes at 1.125 GHz
(889 ps) at the slow corner with about 48,000 placed cells and ten 256 x 64
SRAMs (``fakeram_256x64`` behind the wrapper ``sram_256x64``). What you see at
its ports and registers is specified in the Alofi-TIE interface specification.
Results are bit-exact against the reference model, which follows the rules
below.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 20 15 15 50

   * - Parameter
     - Range
     - Default
     - Meaning
   * - ``NUM_CHANNELS``
     - 2 to 4
     - 4
     - Channels served. Each channel keeps its own throughput, so two channels
       halve the block's total.
   * - ``RING_NODE``
     - 0 to 15
     - 1
     - Value of ``ring_in_addr[15:12]`` that the block serves.


Slots and passes
================

The channels share one datapath in time. Cycle *k* is a slot of channel
*k* mod 4, counted by a free-running two-bit slot counter that starts at 0
after reset. Slots of channels at or above ``NUM_CHANNELS`` stay empty.

Each channel *c* owns two edge banks, 2\ *c* and 2\ *c* + 1, which take turns
holding segments of up to 256 records. A bank steps through five states.

.. list-table:: Bank states
   :header-rows: 1
   :widths: 20 80

   * - State
     - Meaning
   * - EMPTY
     - Free for the channel's next segment.
   * - FILL
     - Receives the channel's records at consecutive addresses.
   * - FULL
     - Closed and waiting for replay.
   * - BACKWARD
     - Read from the last record to the first. Only the clock model runs.
   * - FORWARD
     - Read from the first record to the last. Results, histogram updates, DDJ
       sums and least-squares sums are produced.

A segment closes when it holds 256 records, when a record with ``rec_tlast``
arrives for its channel, or when a START or STOP drains the block. One bank of
a channel replays at a time, and it returns to EMPTY after the last read of its
forward pass. For two segments *s* and *s* + 1 of one channel the reads run
F(*s*, 0) to F(*s*, 255), then B(*s* + 1, 255) down to B(*s* + 1, 0), then
F(*s* + 1, 0) to F(*s* + 1, 255).

The replay unit issues one bank read in each slot of a channel, so a channel
processes one edge in four cycles in each pass. Each record is read twice,
which limits the record input to one record per eight cycles per channel. The
sustained figure is 250 edges per 1,000 cycles per channel with both passes
counted. The workload run reports it as
``FIGURE edges_per_kcycle_per_channel N`` and must reach at least 245.

The intake takes up to one record per cycle, the controller's peak rate, as
long as each record's channel has a bank in EMPTY or FILL. Four channels
whose records interleave evenly therefore fill their eight empty banks with
2,048 records in 2,048 cycles, after which the replay rate above throttles
them. The record pins load the main entry of a two-entry skid buffer, and the
main entry holds its record while replay has no free bank for it. The skid
entry takes the one record that the registered ``rec_tready`` has already let
in, and ``rec_tready`` stays high while the skid entry is free.

A record whose channel has no free bank holds the record stream until one of
that channel's banks empties. A record whose ``rec_tid`` is at or above
``NUM_CHANNELS``, or whose channel is disabled, is accepted and dropped, and a
32-bit saturating drop counter counts it. Such a record cannot hold the stream.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Module
     - Function
   * - ``rec_ingress``
     - Two-entry skid buffer whose main entry is the record pin register.
       Writes each record into its channel's filling bank and drops records
       of absent or disabled channels.
   * - ``replay``
     - Bank states, slot scheduler, backward and forward addresses, the hold
       tag of short segments, the read mux across eight banks, and result
       credits.
   * - ``interval``
     - Interval from the previous edge of the same pass, multiplied by the
       programmed reciprocal and rounded to the UI count.
   * - ``pattern``
     - Cumulative UI index, bit history and three-bit pattern of each channel.
   * - ``clock_model``
     - PLL state of each channel, predicted edge, TIE and state update, or the
       constant-clock reference.
   * - ``lsq_accum``
     - Least-squares sums of each channel in 80-bit accumulators.
   * - ``stats``
     - Histograms in two SRAMs, and DDJ sums and counts of each channel and
       pattern.
   * - ``res_egress``
     - Result FIFO of 18 entries and the result stream.
   * - ``ring_node``
     - Ring protocol, configuration and command registers, readback window.
   * - ``clk_ctrl``
     - The ``clk`` side of the configuration, command and readback transfers.
   * - ``cdc_*``
     - Request and acknowledge handshakes between the two clocks.
   * - ``reset_sync``, ``sync_2ff``, ``clock_gate``, ``sram_256x64``
     - Reset synchronizer, two-flop synchronizer, and the wrappers of the ICG
       cell and the SRAM.


Number formats
==============

Arithmetic is two's-complement fixed point. The formats below are exact, and
the RTL and the reference model agree bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Quantity
     - Format
   * - timestamp *t*
     - Unsigned, 48 bits, 16 fraction bits (ps). Polarity *p* is 1 for a
       rising edge.
   * - *t64*
     - *t* << 16, 64 bits with 32 fraction bits, the phase format.
   * - reciprocal *R*
     - Unsigned, 32 bits. *R* = round(2^32 / UI), with UI in ps (42,949,673
       for 100 ps).
   * - interval *d*
     - 48 bits. Forward pass *t* - *t_prev*, backward pass *t_prev* - *t*,
       both mod 2^48.
   * - UI count *n*, gap count *g*
     - Unsigned, 32 bits.
   * - phase *phi*
     - 64 bits mod 2^64, 32 fraction bits.
   * - period *T*
     - Unsigned, 40 bits mod 2^40, 24 fraction bits.
   * - *n* x *T* in phase units
     - (*n* x *T*) << 8 mod 2^64, with the product formed exactly (72 bits).
   * - error *e*
     - *t64* - *p* mod 2^64, read as signed.
   * - TIE
     - Signed, 32 bits, 16 fraction bits: sat32(*e* >>> 16).
   * - result period
     - *T*\ [39:8] of the period that predicted the edge. Unsigned, 32 bits,
       16 fraction bits.
   * - gain codes *kp*, *ki*
     - 6 bits each. Code 0 disables its term and code *k* shifts by *k*.
   * - *pterm*
     - *e* >>> *kp*, 64 bits.
   * - *iterm*
     - *e* >>> (*ki* + 8), taken mod 2^40 in the period format.
   * - UI index *N*
     - Unsigned, 32 bits mod 2^32.
   * - *tau*
     - *t* - *t0* mod 2^48, where *t0* is the channel's first forward
       timestamp since START.
   * - least-squares sums
     - S1 32 bits. SN, SNN, ST and SNT 80 bits each, mod 2^80. The products
       *N* x *N* (64 bits) and *N* x *tau* (80 bits) are exact.
   * - DDJ sum and count
     - 64-bit signed sum of the sign-extended TIE and a 32-bit count, for each
       channel and pattern.
   * - histogram count
     - 32 bits for each channel and bin. The shift code is 5 bits.

A right shift (>>>) is arithmetic and truncates toward minus infinity. A shift
by the word's width or more gives the sign fill. The only rounding in the
block is half up, in the UI count.

.. list-table:: Saturation and wrap
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Behaviour at its limit
   * - UI count
     - Never saturates or wraps (section Interval stage).
   * - TIE
     - Saturates to the 32-bit signed range, -32,768 ps to just under
       +32,768 ps.
   * - histogram count
     - Saturates at 2^32 - 1.
   * - DDJ count and sum
     - When the count is 2^32 - 1, neither the count nor the sum changes. The
       64-bit sum of saturated TIE values cannot wrap before that.
   * - least-squares sums
     - Wrap mod 2^80 (S1 mod 2^32). The acquisition length in section
       Least-squares sums keeps the sums below their wrap.
   * - drop counter
     - Saturates at 2^32 - 1.
   * - *phi*, *T*, *N*, *tau*
     - Wrap in their own widths.


Interval stage
==============

The interval stage subtracts each edge's timestamp from the previous one of the
same pass, in the direction of the pass, and converts the interval *d* to a UI
count

*n* = (*d* x *R* + 2^47) >> 48.

The product and the sum are formed without wrap. Because *d* is below 2^48
and *R* below 2^32, *n* is below 2^32 and is never saturated, so a gap of any
length between two edges is counted in full. The first edge of every pass has
no previous edge in that pass, so its UI count is 0.

The stage runs from edge 2 to edge 6 of the pipeline and keeps a copy of *R*
in a register beside the multiplier. At edge 3 *d* is multiplied by each byte
of *R*, which gives four 48 x 8 products. At edge 4 carry-save levels reduce
them, with the rounding half 2^47 folded in as one more row, to a sum row and
a carry row that hold product bits 79 to 8. The low byte of the first product
is not kept, because nothing else adds into it. At edge 5 one adder adds the
two rows and leaves the 32-bit count in bits 79 to 48.

At edge 6 the count is set to 0 for a first edge that has no gap count, and
the stage forms three values for the clock model from the edge's prediction
count (section Segment and pass rules):

* the restart flag, set in PLL mode when the prediction count is above 255;
* the PLL's signed step count (9 bits), which is negated in the forward pass
  so that the clock model subtracts the step in both passes;
* the reference count, the full 32-bit prediction count.


Segment and pass rules
======================

Each channel keeps its forward bookkeeping across the backward pass: the last
forward timestamp *last_t* with a flag *has_last*, the UI index *N*, the bit
history *h*, and *t0* with a flag *has_t0*. The first forward edge of a segment
takes its gap count *g* from *t* - *last_t*, so *N* and the bit history run on
across segment boundaries. In the reference mode the same gap count also
advances the prediction. In PLL mode the first forward edge predicts with a
count of 0, because the backward pass has left *phi* at that edge.

A segment is short when it closed with fewer than 256 records, whether at
``rec_tlast``, START or STOP. A channel is continued once one of its forward
reads has been issued since its last state clear (by START, or after a
``clk`` reset). In PLL mode a short segment of a continued channel is held.
Its backward pass makes no state update, as in the reference mode, and its
first forward edge predicts with the gap count *g* from the previous
segment. A few edges cannot settle the PLL, so a held segment is measured
against the clock recovered from the segments before it. The replay unit
knows both facts when the segment's backward pass starts, and it tags every
read of a held segment with a hold bit that travels down the pipeline. The
first segment of an acquisition and every full segment keep the backward
pass.

.. list-table:: Counts used by each edge
   :header-rows: 1
   :widths: 30 25 25 20

   * - Edge
     - Gap count *g*
     - Prediction count
     - *N* and *h*
   * - backward, first
     - none
     - 0
     - unchanged
   * - backward, other
     - none
     - *n*
     - unchanged
   * - forward, first, *has_last* = 1
     - UI count of *t* - *last_t*
     - *g* in the reference mode and in a held segment, otherwise 0
     - advance by *g*
   * - forward, first, *has_last* = 0
     - 0
     - 0
     - advance by 0
   * - forward, other
     - *n*
     - *g*
     - advance by *g*

The gap count of a forward first edge uses the same conversion as the interval
stage.


Clock model
===========

The clock model keeps a phase *phi* and a period *T* for each channel and
predicts each edge from them.

* The prediction is *p* = *phi* + ((*n_pred* x *T*) << 8) in a forward
  pass and *p* = *phi* - ((*n_pred* x *T*) << 8) in a backward pass, where
  *n_pred* is the edge's prediction count and *T* the channel's own period.
* The error is *e* = *t64* - *p*, and TIE = sat32(*e* >>> 16).
* TIE and a result are produced for forward edges only.
* In revision 2 a result whose *e* >>> 16 lies outside the signed 32-bit range
  sets its channel's saturation flag (section Revision 2).

.. list-table:: State update
   :header-rows: 1
   :widths: 20 40 40

   * - Mode
     - Forward pass
     - Backward pass
   * - PLL
     - *phi* := *p* + *pterm*, *T* := *T* + *iterm*
     - First edge: *phi* := *t64* before the prediction, so *e* = 0. Then
       *phi* := *p* + *pterm* and *T* := *T* - *iterm*.
   * - PLL, held segment
     - As PLL
     - no update
   * - PLL, prediction count above 255
     - *phi* := *t64*, *T* unchanged, TIE 0
     - *phi* := *t64*, *T* unchanged
   * - reference
     - *phi* := *p*, *T* unchanged
     - no update

A gain code of 0 makes its term zero. With code *k* the phase moves by *e* /
2^\ *k*, and the period moves by *e* / 2^\ *k* picoseconds for each picosecond
of error. In a backward pass a late edge means that the period is too long, so
the period term is subtracted there.

The PLL steps by a signed 9-bit count, so in PLL mode an edge whose
prediction count is above 255 restarts the channel's phase instead. It sets
*phi* := *t64* and *e* := 0, so its TIE and both terms are 0, and it leaves *T*
unchanged. This holds for backward edges after the first and for forward
edges. A forward edge that restarts still gives its result, with TIE 0 and
the result period *T*\ [39:8]. The reference mode uses every count in full
and never restarts.

In the reference mode the block compares each edge with the constant clock
*phi0* + *N* x *T0*, where *phi0* and *T0* are the fitted start time and period
that you load into START_LO, START_HI, PERIOD_LO and PERIOD_HI (section
Acquisition control). The gains have no effect in this mode, and the period
register is never written.

The reference product *n_pred* x *T* takes three edges of its own, ahead of
the state loop.

* At edge 7 the reference count is multiplied by each byte of the period,
  read from the channel's period register at edge 6, which gives four 8 x 40
  products.
* At edge 8 carry-save levels reduce them to two rows.
* At edge 9 one adder gives the product. Only its low 56 bits are kept,
  because the shift by 8 leaves no more in the 64-bit phase.

The state update of a channel closes in four cycles, one slot rotation,
because the channel's next edge reads it. The loop runs from registers only,
from edge 9 to edge 13.

* At edge 9, beside the reference product, the clock model selects the
  period of that edge's channel into a register for the PLL step. When edge
  13 writes the same channel's period at that edge, the new period is
  forwarded instead.
* At edge 10 the step register takes the signed step count (9 bits) times
  that period (40 bits) in PLL mode, or the reference product in the
  reference mode. The step is held negated in the forward pass in both
  modes.
* At edge 11 the clock model forms *p* = *phi* - step with the 64-bit phase
  and, beside it, *e* = *t64* - *phi* + step through one carry-save level
  ahead of one 64-bit adder. A restart edge takes *t64* as *p* and 0 as *e*.
* At edge 12 it forms the saturated TIE and the shifted terms from copies of
  the gain codes held in the clock model.
* At edge 13 it writes *phi* and *T*. The channel's next edge, four cycles
  behind, takes the new *T* through the forwarding at its edge 9 and reads
  the new *phi* at its edge 11.


Bit pattern and UI index
========================

For each forward edge, in order, the ``pattern`` unit updates the channel's
UI index and bit history. The history *h* holds the last three bit levels
before the edge, newest in bit 0. The level before the edge is ~\ *p*.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Gap count *g*
     - New history
   * - 3 or more
     - {~\ *p*, ~\ *p*, ~\ *p*}
   * - 2
     - {*h*\ [0], ~\ *p*, ~\ *p*}
   * - 1
     - {*h*\ [1:0], ~\ *p*}
   * - 0
     - unchanged

*N* := *N* + *g*. The pattern of the edge is the history after the update.
Then *last_t* := *t* and *has_last* := 1, and if *has_t0* is 0, *t0* := *t*
and *has_t0* := 1, so the first edge has *tau* = 0.


Least-squares sums
==================

For each forward edge the ``lsq_accum`` unit adds to the channel's sums, with
*N* after the edge's update.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Sum
     - Width
     - Term
   * - S1
     - 32
     - 1
   * - SN
     - 80
     - *N*
   * - SNN
     - 80
     - *N* x *N*
   * - ST
     - 80
     - *tau*
   * - SNT
     - 80
     - *N* x *tau*

The unit registers *N*, *tau* and the channel at edge 8, next to its
multipliers. At edge 9 it forms the byte partial products of *N* x *tau* and
*N* x *N*, one for each byte of *N*. At edge 10 it adds them and reads the
channel's five sums. At edge 11 it writes all five 80-bit sums together, so a
readback never sees one sum of an edge without the others. The channel's next
edge reads the sums at its own edge 10, three cycles after that write.
You fit the start time and period from these sums as given in section
Acquisition control.

The acquisition must stay short enough that no sum wraps. Take an acquisition
of *K* edges that spans *N_max* UI of *u* ps, with at most one edge per UI, so
*K* <= *N_max*. *tau* counts 2^-16 ps, so *tau_max* = *N_max* x *u* x 2^16.
The two largest sums are bounded by

* SNN <= *K* x *N_max*\ ^2 <= *N_max*\ ^3,
* SNT <= *K* x *N_max* x *tau_max* <= *N_max*\ ^3 x *u* x 2^16.

SNT binds for any UI above 2^-16 ps. It stays below 2^80 while

.. math::

   N_{max} < \left( \frac{2^{64}}{u / \mathrm{ps}} \right)^{1/3}

For *u* = 100 ps this is 569,254 UI, or 56.9 us of data. SNN alone would allow
1.07 x 10^8 UI, and SN, ST, S1, *N* and *tau* allow more still. With sparser
edges the limit grows as *K* x *N_max*\ ^2 x *u* x 2^16 < 2^80. You must start
a new acquisition (START clears the sums) before the limit is reached.


Statistics
==========

Histograms
----------

A forward edge adds one to a bin of its channel's 256-bin TIE histogram,

bin = clamp((TIE >>> shift) + 128, 0, 255),

where shift is the 5-bit HIST_SHIFT code. A bin is 2^(shift - 16) ps wide, so
shift 16 gives 1 ps bins over +/-128 ps. Counts are 32 bits and saturate.

SRAM A (``u_hist_a``) holds channels 0 and 2, and SRAM B (``u_hist_b``)
channels 1 and 3. The word address is {*channel*\ [1], *bin*\ [7:1]}. Bits
[31:0] hold the even bin and bits [63:32] the odd bin.

Each SRAM alternates a read cycle and a write cycle. Updates arrive in slot
order, so they alternate between the two SRAMs. An update reads its word in the
cycle it arrives and writes it three cycles later, one cycle before that
channel's next read, so the pair takes one update every cycle.

.. list-table:: Schedule, counted from a read of channel 0
   :header-rows: 1
   :widths: 20 40 40

   * - Cycle mod 4
     - SRAM A
     - SRAM B
   * - 0
     - read, channel 0
     - write, channel 1
   * - 1
     - write, channel 2
     - read, channel 1
   * - 2
     - read, channel 2
     - write, channel 3
   * - 3
     - write, channel 0
     - read, channel 3

A read of a word whose write is still in flight takes the in-flight value
(same-bin bypass). A histogram readback uses a read cycle that carries no
update, and the bypass covers it too. The SRAM's read data is used only in the
cycle after the read.

A clear stops updates at a slot boundary, waits until no update is in flight,
writes zero to all 256 words of both SRAMs, and then resumes. No update in
flight can therefore restore an old count. Edges whose histogram update falls
inside the clear are not counted, and the rest of the datapath runs on. A
histogram readback that arrives during a clear is answered after the clear
ends. Histogram contents are undefined after ``rst_n`` until a clear.

DDJ sums
--------

For each channel and pattern, the DDJ unit keeps a 64-bit signed TIE sum and a
32-bit count in registers. A forward edge adds its sign-extended TIE to the
sum of its pattern and one to the count, unless the count is 2^32 - 1, in which
case neither changes. A clear does not touch them. START clears them.


Pipeline
========

Stage numbers count the clock edges after the edge at which the bank SRAM
samples the read address (edge 0). The replay unit registers the address and
the bank's enable one edge earlier.

.. list-table:: Bank read to result
   :header-rows: 1
   :widths: 12 22 66

   * - Edge
     - Unit
     - Register written
   * - 1
     - ``replay``
     - Mux register: read data of the selected bank, with its tags
   * - 2
     - ``interval``
     - Interval *d*, and the channel, pass, first, last and hold tags
   * - 3
     - ``interval``
     - Four 48 x 8 byte products of *d* x *R*
   * - 4
     - ``interval``
     - Carry-save sum and carry rows, rounding half included
   * - 5
     - ``interval``
     - 32-bit count from one adder
   * - 6
     - ``interval``
     - Count *n* or *g*, restart flag, PLL signed step count (9 bits) and
       reference count
   * - 7
     - ``clock_model``
     - Four 8 x 40 byte products of reference count x *T*
   * - 8
     - ``clock_model``
     - Carry-save rows of the reference product
   * - 9
     - ``clock_model``
     - Reference product (low 56 bits), and the period for the PLL step
   * - 10
     - ``clock_model``
     - Step: step count x *T* in PLL mode, or the reference product
   * - 11
     - ``clock_model``
     - *p* and *e*
   * - 12
     - ``clock_model``
     - Saturated TIE, its overflow bit (revision 2) and shifted terms
   * - 13
     - ``clock_model``
     - *phi* and *T* written back, the result register (TIE and period), and
       in revision 2 the channel's saturation flag
   * - 14
     - ``res_egress``
     - Result FIFO entry
   * - 15
     - ``res_egress``
     - Result output register, when no older result waits in the FIFO and
       the register is empty or being taken

Bank read to TIE output takes 15 cycles against a limit of 16. The units that
do not feed results take their inputs from the same pipeline.

.. list-table:: Units beside the result path
   :header-rows: 1
   :widths: 25 12 63

   * - Unit
     - Edge
     - Step
   * - ``pattern``
     - 7
     - Pattern, UI index *N* and *tau*
   * - ``lsq_accum``
     - 8
     - *N*, *tau* and the channel
   * -
     - 9
     - Byte partial products of *N* x *tau* and *N* x *N*
   * -
     - 10
     - Product sums, and the channel's five sums as read
   * -
     - 11
     - All five sums of the channel
   * - ``stats``, DDJ
     - 14
     - Sum and count of the edge's channel and pattern, as read
   * -
     - 15
     - Sum and count written back
   * - ``stats``, histograms
     - 14
     - Bin and SRAM word address
   * -
     - 15
     - The SRAM samples the read address
   * -
     - 18
     - The SRAM samples the new word

Synthesis aims at 85% of the period (756 ps). Its estimate of the layout
otherwise spends any spare time on area, and placement, scan flops and the
clock tree then take more than it leaves.

The replay unit issues a forward read only when the result FIFO has an entry
for it, counting the results in flight (18 credits). A credit returns when the
FIFO pops. A credit is held for 17 edges from the read to its return at edge
16, so 18 credits keep one forward read in every cycle while all four channels
are in their forward pass and ``res_tready`` stays high. With 16 credits the
workload run measured 235.5 edges per 1,000 cycles per channel, and with 18 it
measured 250. Backward reads need no credit. A low ``res_tready`` therefore stops
forward replay without losing a result. ``res_tready`` is the one ``clk`` port
that is not registered at its pin. It drives the output register's load enable
and the FIFO pop directly, because a registered ready could not tell whether
the beat on the pins has just been taken. Its path has 462 ps after the 400 ps
input delay and the setup uncertainty, against about 190 ps needed.


Acquisition control
===================

Three commands control an acquisition.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Command
     - Effect in the ``clk`` domain
   * - START
     - Intake stops and partly filled segments close. The records accepted so
       far are replayed to the end. Then all channel state is cleared,
       RUN is set and intake resumes.
   * - STOP
     - Intake stops, partly filled segments close and are replayed, and RUN is
       cleared.
   * - CLEAR
     - Clears both histogram SRAMs as in section Histograms.

``rec_tready`` is high only while the block is configured, RUN is 1, no
START is pending and the skid entry is free. A stopped block therefore holds
``rec_tready`` low, and the records wait in the controller.

Clearing a channel's state sets *phi* := *phi0* (START_HI and START_LO),
*T* := *T0* (PERIOD_HI and PERIOD_LO), *N* := 0, *h* := 0, *has_last* := 0
and *has_t0* := 0, and zeroes its least-squares sums and its DDJ sums and
counts. *phi* and *T* are loaded in both modes, so a PLL acquisition starts
from *phi0* and *T0* too. Histograms and the drop counter are left alone.
START_LO, START_HI, PERIOD_LO and PERIOD_HI take effect only here.

In the reference mode *phi0* is an absolute phase. You get it from an earlier
acquisition of the same signal by fitting the line *tau* = *a* + *b* x *N* to
its least-squares sums. Because *tau* counts from that acquisition's time
origin *t0*, you read back *t0* as well (least-squares index 5) and load two
values.

* START_HI and START_LO take *phi0* = (*t0* << 16) + *a*, with the intercept
  *a* in phase units (2^-32 ps).
* PERIOD_HI and PERIOD_LO take *T0* = *b*, the slope in the period format
  (2^-24 ps per UI).

The intercept alone would place the reference clock near time 0, and every
TIE would saturate.

A record accepted before intake stops belongs to the old acquisition,
including records still in the skid buffer, and the state is cleared only
after the last of them has been replayed. The clear waits until intake has
been closed for 8 cycles, all banks are EMPTY and no read has been issued for
32 cycles. The first wait covers a record taken just before ``rec_tready``
falls, whose bank changes state up to four cycles after intake closes. The
second lets the edges in flight update their state and sums.

While a START is pending, and during the state clear that follows the first
snapshot after a ``clk`` reset, the ``clk`` domain takes no readback request.
A readback that arrives then is answered after the channel state has been
cleared.

A change of configuration takes effect in the ``clk`` domain as soon as its
snapshot arrives. Edges in the pipeline at that moment may see the old or the
new value of each field. To get exact results, change the configuration
between acquisitions.


Revision 2
==========

Revision 2 (release 1.1) lets firmware see that an acquisition's TIE
saturated, which would otherwise clip the end bins of the histograms and the
DDJ sums without a trace. Everything else is as in revision 1, result for
result and cycle for cycle.

* The clock model keeps one flag per channel, ``u_clock_model.saturated_q``.
  At edge 12 it registers whether the edge's TIE saturated
  (``u_clock_model.tie_over_q``), and at edge 13, beside the result register,
  a forward edge with that bit set sets its channel's flag.
* The flags are cleared by ``rst_n`` and by every clear of the channel state
  (START, and the clear after the first snapshot that follows a ``clk``
  reset). No result is in flight when the state is cleared, so a flag always
  belongs to the acquisition that set it.
* The status readback serves the flags at index 2, zero-extended to 32 bits.
  Revision 1 answers 0 there.
* The ID register's revision field reads 0x02, against 0x01 in revision 1.

The change adds 5 flops and 31 other cells (gates, inverters and tie cells)
to the 1.0 netlist. It was made as a functional ECO on the signed-off 1.0
layout, whose RTL and scripts stay as they are, so that make still rebuilds
that layout. The revision 2 sources are patches in ``eco/`` that make applies
to a copy, and the copy is synthesized like the 1.0 netlist, operator by
operator. The ECO stage then works on the routed 1.0 database.

* The layout tool's netlist change takes in a scan netlist of revision 2:
  the revision 2 difference applied to the 1.0 netlist, with every register
  in the scan flop and chain position that the 1.0 database gives it. Cells
  that still serve stay, and new cells are put near their loads.
* Every 1.0 cell is locked in place while detailed placement puts the new
  cells on free sites, and the fill is removed before and placed again after.
* Each new flop becomes a scan flop, clocked from the leaf of its nearest
  chain flop under the same clock gate and linked into the chain behind that
  flop, so that the scan link stays under one leaf buffer. The root of the
  ``clk`` tree never gains a load.
* Only the nets with new pins are routed again, the rest keep their wires.
  Timing is then repaired on extracted wires at both corners as in the final
  stage, with 5 ps of hold margin at FF.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 889 ps
     - 1.125 GHz in ``func``, 833 ps (1.2 GHz) in the faster speed grade. Setup at SS, 0.63 V, 100 C, with 5% OCV and
       27 ps setup uncertainty. Hold at SS and FF with 8 ps hold uncertainty.
   * - ``ring_clk``
     - 10 ns
     - 100 MHz, asynchronous to ``clk``.
   * - both
     - 10 ns
     - ``shift`` mode, with ``scan_en`` held at 1.

Clock gates are ICG cells behind the ``clock_gate`` wrapper, with its SE
pin on ``scan_en``. The ``clk`` tree meets an insertion delay of at most 350 ps
and a skew of at most 80 ps at each corner, as described in section Clock
tree.


Resets
======

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low and asynchronous at the pin. No flop has an
asynchronous reset.

Reset synchronizer
------------------

Each domain's pin passes a ``reset_sync``: two synchronizer flops
(``sync_2ff``), then one reset register whose output ``rst_q`` resets every
other flop of the domain synchronously. The crossing rules allow a
synchronizer stage to feed nothing but the next flop, so the earliest point
that logic may use is the second stage's output (``rst_early``). The port
registers that must close first, ``rec_tready`` and ``res_tvalid``, take
``rst_early`` and are cleared one edge ahead of the rest of the domain. The
other flops reset from ``rst_q``, which gives the reset tree one ordinary
driver that synthesis can buffer.

.. list-table:: Reset timeline in edges after the pin changes
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Pin falls
   * - 1 (2)
     - First synchronizer stage low
   * - 2 (3)
     - ``rst_early`` asserted
   * - 3 (4)
     - ``rst_q`` asserted. ``rec_tready`` and ``res_tvalid`` low.
   * - 4 (5)
     - The other flops take their reset values (first edge of reset)

The figure in brackets applies when the first stage goes metastable and
settles to the old level. Release follows the same count, and edge 4 (5) after
the pin rises is the first edge of normal operation. A transfer that completes
before the first edge of reset is discarded by it.

A clock gate in front of flops that have a reset value must be enabled while
``rst_q`` is asserted, so that those flops receive an edge in reset. The ICG
latch passes a new enable to the next edge, so ``rst_q`` must stay asserted for
at least two edges. Flops that START clears, such as the least-squares sums,
may instead be cleared through their gate's enable when the first snapshot
after reset arrives.

Minimum length
--------------

Each reset pin must stay low for at least 8 cycles of ``clk`` and at least 4
cycles of ``ring_clk``, whichever is longer. That is 40 ns in ``func`` and
80 ns in ``shift``. The figures come from three needs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Need
     - ``rst_n``
     - ``ring_rst_n``
   * - The first synchronizer stage samples the pin low with no metastability
       at either end
     - 2 ``clk``
     - 2 ``ring_clk``
   * - ``rst_q`` stays asserted for two edges, for the clock gates
     - 2 ``clk``
     - 2 ``ring_clk``
   * - The other domain samples the alive flag low through its own two-flop
       synchronizer, which again needs two of its cycles, plus one cycle of
       skew at the source
     - 2 ``ring_clk`` + 1 ``clk``
     - 2 ``clk`` + 1 ``ring_clk``
   * - Required
     - 4 ``clk``, and 2 ``ring_clk`` + 1 ``clk``
     - 4 ``ring_clk``, and 2 ``clk`` + 1 ``ring_clk``

The minimum doubles the ``clk`` domain's own need to 8 cycles. The 4
``ring_clk`` cycles cover the ring domain's own need and twice what the ring
side needs to see ``clk_alive`` fall. Both figures apply to both resets. A
reset shorter than this can be missed by the other domain, which then holds a
request that the reset domain will not answer.

Reset of the ``clk`` domain alone
---------------------------------

* The records in the skid buffer, banks and pipeline, and the results in the
  FIFO, are discarded. The drop counter is cleared, and the applied
  configuration no longer counts (CONFIGURED reads 0). Histogram contents
  become undefined.
* ``rec_tready`` and ``res_tvalid`` are low from the edge before the first edge
  of reset. ``rec_tready`` stays low until the ``clk`` domain has received its
  configuration again and cleared the channel state.
* The ring node keeps its registers and serves ring beats as before. It sees
  the reset through its synchronizer of ``clk_alive``, two ``ring_clk`` edges
  after that flag falls (three when the first stage goes metastable), and
  until then it can still launch a configuration transfer or a readback. When
  it sees ``clk_alive`` low it abandons a transfer in flight, and the commands
  of an abandoned configuration transfer return to the pending set. It sets
  STATUS bit 5 (CLK_RESET) in every ring cycle in which it sees the ``clk``
  domain in reset, and the bit stays set until you write 1 to it. Once it has
  seen the reset, it starts no transfer until the ``clk`` domain is out of
  reset.
* When the ``clk`` domain leaves reset it reports that it is unconfigured. The
  ring node then sends the whole configuration as one snapshot, with the
  commands of an abandoned transfer and any written since. The ``clk`` domain
  applies it
  and clears the channel state as START does. It answers no readback until
  that clear has taken effect. RUN comes back from the snapshot, so a running
  acquisition resumes intake without a START.

Reset of the ``ring_clk`` domain alone
--------------------------------------

* The ring registers, RUN and pending commands return to 0. While ``rst_q``
  is asserted, ``ring_out_valid`` is low and ring input is ignored, so a beat
  that reaches the node then is lost.
* The ``clk`` domain abandons a transfer in flight when it sees ``ring_alive``
  low and keeps running with its applied configuration, RUN included.
  A snapshot that the ``clk`` domain had not yet taken is not applied.
* No snapshot is sent until the next write to a configuration register or the
  next command. That write sends the ring registers as they then stand, with
  RUN = 0, and the ``clk`` domain applies them at once. After a ring reset
  you should therefore treat the acquisition in progress as ended, write all
  configuration registers, and then issue START.

A reset of both domains together leaves the block as at power-up. The ring
node sends its reset configuration, the ``clk`` domain applies it, and the
block is configured and stopped.


Clock domain crossings
======================

Only the signals below cross between the clocks. Each single-bit crossing goes
through ``sync_2ff``, and each data bus is held stable from before its request
until its acknowledge returns, so it crosses as qualified data.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Signal
     - Direction
     - Use
   * - ``cfg_req``, ``cfg_ack``
     - request to ``clk``
     - Configuration snapshot with RUN and pending commands
   * - ``rb_req``, ``rb_ack``
     - request to ``clk``
     - Readback selector out, readback data back
   * - ``ring_alive``
     - to ``clk``
     - Ring domain out of reset
   * - ``clk_alive``
     - to ``ring_clk``
     - ``clk`` domain out of reset
   * - ``clk_configured``
     - to ``ring_clk``
     - ``clk`` domain holds a configuration
   * - snapshot bus
     - to ``clk``
     - Qualified by ``cfg_req``
   * - readback selector
     - to ``clk``
     - Qualified by ``rb_req``
   * - readback data
     - to ``ring_clk``
     - Qualified by ``rb_ack``
   * - ``rst_n``, ``ring_rst_n``
     - pin to each domain
     - Each into its own ``reset_sync``

Both handshakes are four-phase: request up, acknowledge up, request down,
acknowledge down. The idle state has both low, which is the reset state of
both sides.

* A side starts a handshake only when it sees the other side's signal low
  and its alive flag high.
* A side ignores the other side's request or acknowledge while it sees the
  other side's alive flag low, and abandons a handshake (drops its own request
  or acknowledge) when it sees that flag fall.
* After its reset, the ``clk`` side takes a request only after it has seen the
  request low once, so a request raised before its reset is not served twice.
  The ring node can drop such a request after a reset of minimum length has
  ended, because it sees the reset two or three ``ring_clk`` edges after
  ``clk_alive`` falls.
* The ring node sends the whole snapshot when it sees ``clk_configured`` low
  while ``clk_alive`` is high, after each write to a configuration register,
  and after each COMMAND write that issues a command. Writes that arrive
  during a transfer are sent in one further transfer after it.
* Pending commands move into a snapshot when its transfer starts. If the
  transfer is abandoned, they return to the pending set in the ring cycle in
  which the request drops, and the next snapshot carries them. A command that
  the ``clk`` domain applied just before its reset is then applied again,
  which does no harm, because the reload clears the channel state and the
  histograms are undefined after ``rst_n`` until a CLEAR.


Floorplan
=========

Sizes
-----

The outline was derived from the netlist of RTL freeze and is now fixed. The
floorplan script summed the area of the standard cells and the SRAMs, divided
it by the 54% starting utilization, and shaped the result at 2:1 with the
height rounded to an even number of 0.27 um rows. The settings now hold that
outline (``frozen_core``), and the script keeps it for every later netlist, so
that a change of the netlist shows as a change of the starting utilization,
which the floorplan check holds to 54% within half a point.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Size
   * - Standard cells at RTL freeze
     - 41,996 cells, 11,472 of them registers, 6,969 um²
   * - SRAMs
     - 10 x 16.72 x 42.00 um = 7,022 um²
   * - Cells and SRAMs
     - 13,992 um²
   * - Core
     - 227.88 x 113.94 um (422 rows, 25,965 um²), 53.9% full at the start
   * - Die
     - Core plus 1.08 um on each side, 230.04 x 116.10 um
   * - Bank column height
     - 42 + 29.94 + 42 = 113.94 um
   * - Bank block width
     - 2 x (2 x 16.72 + 8) + 2 = 84.88 um

The core is 53.9% full at the start, slightly under 54% because its height is
rounded to whole row pairs. The first full netlist gave 216.00 x 108.00 um,
and the netlist of the second plan review grew it to the outline above.

The bank column sets a floor on the core. Two SRAM rows of 42 um need a
central channel of at least 20 um between them, so the core height is at least
104 um and the width at least 208 um. The floorplan script stops with an error
when the channel would be narrower. Below about 4,660 um² of cells the
starting utilization would fall under 54%.

Regions
-------

Each SRAM has a 2 um halo in which no cell is placed, and the rows are cut
round it. Positions below are measured from the core's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Placement
   * - Edge banks, west, x 0 to 84.9 um
     - Two rows of four SRAMs. Channels 0 and 1 (banks 0 to 3) lie along the
       south edge and channels 2 and 3 (banks 4 to 7) along the north edge.
       Each channel's pair is 41.44 um wide, and the two pairs of a row lie
       one halo apart.
   * - Central channel
     - Between the bank rows, the core height less 84 um (24 um in the first
       full netlist) and not under 20 um. It holds the record pin registers,
       ingress and the read mux, close to the read pins of all eight banks.
   * - Datapath, 40% to 80% of the core width
     - Bit-sliced columns in data-flow order from west to east: interval, clock
       model, least-squares and DDJ accumulators. The span stops one halo short
       of the histogram pair, which gives x 86.4 to 160.6 um in the first full
       netlist.
   * - Statistics, south-east corner
     - The two histogram SRAMs as a facing pair across a 20 um pin channel,
       which holds the histogram pipeline.
   * - East strip
     - Result FIFO and result pin registers, north of the SRAM pair.
   * - North strip
     - Ring node and configuration registers under the ring pins.

``fakeram_256x64`` has all its pins on its left edge, with read data in the
lower 18 um, write data above it, and address, control and clock in the top
4 um. Each channel's two banks face each other across an 8 um pin channel, and
the orientations turn all read pins toward the central channel. The north
row's lower edge is snapped down to the M4 track pitch.

.. list-table:: Macro orientations
   :header-rows: 1
   :widths: 30 20 20 30

   * - Row
     - West bank
     - East bank
     - Read pins
   * - South banks (channels 0, 1)
     - R180
     - MX
     - top edge of the row
   * - North banks (channels 2, 3)
     - MY
     - R0
     - bottom edge of the row
   * - Statistics pair
     - R180 (``u_hist_a``)
     - MX (``u_hist_b``)
     - top, beside the result strip

The SRAMs block M1 to M4 over their whole area, so signals cross them on M5 to
M7 only.

Pins
----

Pins on the east and west edges are on M4 and pins on the north and south
edges on M5.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Edge
     - Placement
   * - Record input
     - west
     - Within the central channel, one halo clear of each bank row (about
       20 um in the first full netlist)
   * - Result output
     - east
     - From one halo above the statistics SRAM pair to the top of the core
   * - Register ring, ``ring_clk``, ``ring_rst_n``
     - north
     - From one halo east of the bank block to the east end of the core
   * - ``clk``, ``rst_n``
     - south
     - Within 2 um of the centre of the edge
   * - Scan
     - south
     - Between the bank block and the statistics pair, less one halo at each
       end. Each chain's ``scan_in`` and ``scan_out`` pins lie side by side.

Power grid and routing layers
-----------------------------

The grid is built in three parts.

* The cells' rails run on M1 and M2 along every row, 0.018 um wide. M9 straps
  cross them, 0.8 um wide at a 10.8 um pitch with 4.6 um between a VDD and a
  VSS strap, and via stacks two cut columns wide drop from each M9 strap to
  the M2 rails. The supply pins are on the M9 straps.
* M8 runs parallel to the rails in ASAP7, so the M8 straps form a second grid
  that connects only to M9. In one grid with the rails, the grid builder
  would count every rail that no M8 strap covers as unconnected. Each M8
  strap is 0.144 um wide and lies over a rail of its own net, at a pitch of
  12.42 um (23 row pairs), so the other net's stacks pass beside it.
* A third grid stacks vias from the M9 straps down to the M4 power pins of
  each SRAM.

All stacked connections use a cut pitch of 0.114 um. The narrow stacks take
15% of the vertical M7 tracks under the M9 straps.

Signals route on M2 to M7, and M1 is left to the cells' own pins, so that
signal wires stay on M1 to M7. Clocks route on M4 to M7. Supply wires use M1,
M2, M8 and M9 only.

The M8 straps connect to M9 with the same two cut columns and single row as
the stacks beneath them, so that the two V8 arrays at a crossing coincide.
Offset by half a cut pitch, they broke the V8 cut spacing at 900 places.

Static IR drop must stay within 3% on each rail, with 1.5 mW assumed for each
SRAM (15 mW for the ten) and the cells' power taken from the workload run's
activity. Sign-off feeds each rail over its supply pins on the M9 straps.


Clock tree
==========

The ``clk`` root is the pin at the centre of the south edge. One tree serves
every ``clk`` sink: the registers, the registers behind the clock gates and
the ten SRAM clock pins. An SRAM clock pin loads 25 fF, so the tree builder
gives each SRAM a leaf buffer of its own, one or two levels below a node that
also clocks registers. The SRAMs are not taken off the net and given a macro
tree, because hung onto leaf nets afterwards they were clocked 130 ps after
the registers (see the runs' record of the first routed pass).

Once the tree stands, the clock tree stage feeds each SRAM's own branch from
one level further up, so that the SRAM clock arrives one buffer delay (about
35 ps at SS) before the registers that launch its inputs. The SRAM view asks
50 ps of hold on every input, and its inputs and read data keep more than
230 ps of setup slack at SS, so the earlier clock costs no setup and saves
most of the hold buffers at the SRAM inputs. A second level would take the
skew over 80 ps.

The tree uses LVT buffers of drive 4, 8 and 12, with BUFx12 at the root, up to
24 sinks per leaf within 30 um, and wires valued as M5 while it is built. Its
skew is bounded at 25 ps among the registers, which halves the hold repair
between registers against a bound of 40 ps. Clock nets route on M4 to M7. The
tree must meet an insertion delay of at most 350 ps and a skew of at most
80 ps at each corner, SRAM clock pins included, so that the single-cycle
neighbours see a matching clock. The project's clock-tree check measures both
on the routed, extracted design without derates.

.. list-table:: Clock tree of the routed design (run 012)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - SS
     - FF
   * - Latest ``clk`` arrival
     - 256.7 ps
     - 148.7 ps
   * - Earliest ``clk`` arrival, an SRAM clock pin
     - 187.7 ps
     - 108.7 ps
   * - Skew over every sink
     - 69.0 ps
     - 40.1 ps
   * - Skew among the registers
     - 30.3 ps
     - 18.8 ps

``ring_clk`` gets its own small tree from the north edge with no insertion
target.

The SRAM views are typical only, so SRAM timing figures at the slow and
fast corners are estimates. The read data arrives 218 ps after the clock and
the setup is 50 ps in that view.


Scan
====

The block has full scan with 16 chains. Chains 0 to 14 hold the ``clk`` flops
and chain 15 the ``ring_clk`` flops, so no chain crosses a clock. The longest
of chains 0 to 14 is at most 10% longer than the shortest. Flops are swapped
to ``SDFHx*`` cells after the floorplan and stitched by location after the
first global placement. Once the clock tree stands, the chains of each clock are cut again from the
tree. The flops follow their leaf buffers in depth-first order of the tree,
siblings from west to east, and each chain takes an equal share of that order
with its own ``scan_in`` and ``scan_out`` pins. A scan link between two leaf
buffers takes a hold buffer in most cases, and more so when the two leaves
part near the root, while one under a single leaf buffer needs none. In
depth-first order almost every link stays under one leaf, and the links that
cross lie between neighbouring leaves, so the chains need about ten hold
buffers in all. The order after the tree is recorded in
``scan_chains_cts.txt`` beside the layout. The SDFH cell's output is QN, so a chain inverts at
each flop. No chain ends on a synchronizer's first stage, because in functional
mode that stage may feed nothing but the second. Every flop is on a chain,
synchronizer first stages included. A first stage therefore also drives the
scan input of the next flop in its chain, which is not selected while
``scan_en`` is 0. The RTL carries the scan ports with
``scan_out`` tied low.

Clock gates pass the clock in ``shift`` because their SE pin is ``scan_en``.
Synthesis infers clock gates of its own beside those of the ``clock_gate``
wrapper (31 in the first full netlist) and ties their SE pin low. The scan
swap therefore moves the SE pin of every clock gate onto ``scan_en``, so that
no register stops shifting when its functional enable is low.


Threshold voltages
==================

SLVT cells make up at most 28% of the placed logic cells (taps, fillers and
decaps left out). LVT and RVT cells are not restricted. Synthesis uses LVT and
SLVT cells and holds the SLVT share below the limit (16.2% at RTL freeze). The
layout flow bars SLVT and RVT cells, so every cell that repair resizes or adds
is LVT, and the routed design (run 012) holds 0.8% SLVT cells.
In the 1.2 GHz grade, timing repair from the clock tree on may also use SLVT
cells, and the routed grade (run 016) holds 13.7%, which costs 52 uW of
leakage at TT and 292 uW at SS (section Speed grades).


Bit-slice placement
===================

The registers of the interval stage, the clock model and the accumulators are
placed in bit-sliced columns by a project script, after the first global
placement and the scan stitching. The rest of the design is then placed round
them. The script reads a register list that gives each register's name
pattern, column and bit pitch, and it finds the registers by name, so the
placement survives resynthesis. A pattern is matched against a register's
name without its bit index, and each channel's copy of a register is declared
in the channel's generate block (``g_channel[c]``), so each forms a lane.

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Column
     - Unit
     - Registers
   * - 0
     - Interval
     - ``u_interval.delta_q``, ``u_interval.product_q*``,
       ``u_interval.count_q``
   * - 1
     - Clock model state
     - ``u_clock_model.g_channel*.phase_q``,
       ``u_clock_model.g_channel*.period_q``
   * - 2
     - Clock model
     - ``u_clock_model.pred_q``, ``u_clock_model.error_q``
   * - 3
     - Least-squares
     - ``u_lsq.g_channel*.sum_*_q``
   * - 4
     - DDJ
     - ``u_stats.g_channel*.ddj_sum_q``

Every column has a bit pitch of 1.08 um (four rows). Each register of a
column is a lane. Three lanes share an x position, one in each of three of the
four rows of a bit, further lanes lie side by side to the east, and a column
is as wide as its lanes need. The columns are spread at equal gaps over
the datapath span in column order. Bit 0 of every column lies on one row,
chosen so that the tallest column is centred in the core height, and higher
bits lie to the north. After detailed placement each register of the list
must be found and lie within 1 um of its slot, and every pattern must match
at least one register.


Speed grades
============

Revision 2 is built in two speed grades that share one footprint. The
1.125 GHz part (release 1.1) is the functional ECO on the 1.0 layout. The
1.2 GHz grade (release 1.2) is the same RTL, model and bench built anew at a
``clk`` period of 833 ps. Its closure comes from synthesis, threshold voltages
and repair, not from the RTL, and every target of this specification other
than the period holds for it in the same absolute figures. The ring clock,
shift mode, port delays, insertion delay, skew, layers, IR drop, SLVT share,
slice placement and throughput targets are therefore unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Setting
     - 1.125 GHz part
     - 1.2 GHz grade
   * - ``clk`` period
     - 889 ps (``constraints/func.sdc``)
     - 833 ps (``constraints/func_1200.sdc`` reads ``grade_1200.sdc``, then
       ``func.sdc``)
   * - Synthesis
     - At 889 ps, LVT and SLVT cells
     - At 833 ps, LVT and SLVT cells, the same leakage price
   * - Threshold voltages in layout
     - LVT only
     - LVT in placement, SLVT allowed in timing repair from the clock tree on
   * - Outline and pins
     - Fixed at RTL freeze, pins by the pin placer
     - The 1.0 outline, and every pin shape taken from the 1.0 floorplan
   * - SRAM clock branches
     - Fed one level early
     - Left where the tree builder puts them
   * - Build folder
     - ``build/pnr`` and the ECO in ``build/eco``
     - ``build/grade_1200``

The grade keeps the floorplan, slice list and clock tree settings of 1.0 but
for the pins and the SRAM clock branches. Its layout settings stand in
``flow/grade_1200.tcl``, which the flow reads after its own settings and which
names the stage of each change.
The scripts and constraints are shared, so the 1.0 and 1.1 databases come out
byte for byte as before.

The grade's netlist starts at 54.8% utilization on the 1.0 core, against the
54% that fixed the outline at RTL freeze. The floorplan check therefore judges
the grade's outline against the frozen one and reports its starting
utilization as a figure, because the footprint must not change. The sign-off
command's frozen check holds the grade's ports, pins, pin order and outline to
the 1.0 database.

The SRAM clock branches are not fed early in the grade, because the tree
builder hung four bank branches just below its second level, and one level
further up took the skew to 81.9 ps. Hold repair pads the SRAM inputs
instead.

Budgets at 833 ps
-----------------

The port delays are absolute, so the block's share of each port path shrinks
by the 56 ps of the shorter period. Each share below is the period less the
external delay and the 27 ps setup uncertainty, before the 5% derate.

.. list-table::
   :header-rows: 1
   :widths: 34 18 24 24

   * - Path
     - External delay
     - Block's share at 889 ps
     - Block's share at 833 ps
   * - Record inputs to their pin registers
     - 400 ps
     - 462 ps
     - 406 ps
   * - ``res_tready`` to the output register's enable and the FIFO pop
     - 400 ps
     - 462 ps
     - 406 ps
   * - Registers to ``rec_tready`` and the result outputs
     - 355 ps
     - 507 ps
     - 451 ps

``res_tready``, the one unregistered ``clk`` input, needs about 190 ps, so it
keeps more than 200 ps at 833 ps. The resets and the clock crossings are
bounded to one ``clk`` period, which becomes 833 ps.

The clock model's state loop closes in four cycles, one slot rotation, from
edge 9 to edge 13 (section Clock model). At 833 ps the loop has
4 x 833 = 3,332 ps (3.33 ns), against 3,556 ps at 889 ps, and each of its four
register stages has 806 ps after the setup uncertainty. The loop is spread
over registers only, so no stage carries more than one period of it.


Two-channel derivative
======================

The two-channel derivative ``alofi_tie_2ch`` is revision 2 at
``NUM_CHANNELS`` = 2, hardened as a block of its own. Its ports, register
offsets, clocks (``clk`` at 889 ps, ``ring_clk`` at 10 ns), modes (``func``
and ``shift``), port budgets and every target of the 1.125 GHz part hold for
it in the same absolute figures. It serves channels 0 and 1 as the sections
above describe for two channels, and it has its own memories, outline and
layout. Its sign-off configuration is ``signoff/alofi_tie_2ch.toml``, and what
you see at its ports and registers is given in the Alofi-TIE interface
specification, section Two-channel derivative.

.. list-table:: Differences from the 1.125 GHz part
   :header-rows: 1
   :widths: 20 36 44

   * - Item
     - 1.125 GHz part
     - Derivative
   * - Top cell
     - ``alofi_tie``
     - ``alofi_tie_2ch``, in the netlist and in all its views, so that a
       library cannot take one part's views for the other's
   * - Edge banks
     - Eight ``fakeram_256x64``, read mux across eight
     - Four ``fakeram_256x64`` (``u_bank0`` to ``u_bank3``), banks 2\ *c*
       and 2\ *c* + 1 for channel *c*, read mux across four
   * - Histogram SRAMs
     - Two ``fakeram_256x64``. SRAM A holds channels 0 and 2 and SRAM B
       channels 1 and 3, at word address {*channel*\ [1], *bin*\ [7:1]}.
     - Two ``fakeram7_128x64`` (16.72 x 21.6 um) behind the wrapper
       ``sram_128x64``. SRAM A holds channel 0 and SRAM B channel 1, at word
       address *bin*\ [7:1].
   * - Histogram readback of channels 2 and 3
     - Words that no channel updates
     - 0, without an SRAM access
   * - ID register
     - Revision 0x02, channel count 4
     - Revision 0x02, channel count 2
   * - Slots
     - One slot in four for each channel
     - The same four-slot counter. Channels 0 and 1 keep slots 0 and 1, and
       slots 2 and 3 stay empty.
   * - Throughput
     - 250 edges per 1,000 cycles per channel, 1,000 for the block
     - 250 edges per 1,000 cycles per channel (at least 245), 500 for the
       block
   * - Size
     - 48,922 placed cells and ten SRAMs
     - About 38,000 placed cells (estimate) and six SRAMs

The histogram schedule, the same-bin bypass and the clear of section
Histograms are unchanged. The read and write cycles of channels 2 and 3 carry
no update, and a clear writes zero to the 128 words of both SRAMs. A
histogram readback of channel 2 or 3 must not read an SRAM, because the
128-word address has no channel bit and would return the bins of channel 0 or
1 (review row D3). The DDJ and least-squares readbacks of channels 2 and 3
read 0, and their records are accepted, dropped and counted, as for any
absent channel. The clock model's four-cycle loop and the 18 result credits
stay as they are.

The derivative's sources are a copy of revision 2 with the patches in
``derivative/`` applied by make, as the ECO's sources are. The equivalence
checker proves the patched sources at ``NUM_CHANNELS`` = 4 equal to revision
2, which shows that the patches act only at two channels. The 1.0 files and
the revision 2 patches are left as they are, and the 1.0, 1.1 and 1.2
databases come out byte for byte as before. The derivative builds in
``build/2ch`` with the layout scripts of the four-channel part, with its
constraints and with the settings of ``flow/alofi_tie_2ch.tcl``.

Sizes of the derivative
-----------------------

The outline is derived from the synthesized netlist of the derivative's RTL
freeze, in the way that section Sizes gives, and is never changed after that.
The freeze follows the last of the derivative's RTL changes (banks, histogram
memories and readback, cell name) and a passing bench, because an outline
taken from an earlier netlist would not start at 54% on the frozen one
(review row D4). The floorplan script divides the area of the standard cells
and the SRAMs by the 54% starting utilization and shapes the result at 2:1,
with the height rounded to an even number of 0.27 um rows and the width to
whole 0.054 um sites. The floorplan check then holds the starting utilization
to 54% within half a point.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Estimate
     - RTL freeze
   * - Standard cells
     - About 5,150 um² (about 38,000 placed cells)
     - 36,394 cells, 8,557 of them registers,
       5,701.3 um²
   * - SRAMs
     - 4 x 16.72 x 42.00 + 2 x 16.72 x 21.60 = 3,531.3 um²
     - 3,531.3 um²
   * - Cells and SRAMs
     - 8,681 um²
     - 9,232.6 um²
   * - Core
     - 179.28 x 89.64 um (332 rows, 16,071 um²), 54.0% full at the start
     - 184.68 x 92.34 um
       (342 rows, 17,053.4 um²),
       54.1% full at the start
   * - Die
     - Core plus 1.08 um on each side, 181.44 x 91.80 um (16,656 um²)
     - 186.84 x 94.50 um
       (17,656.4 um²)
   * - Bank row
     - 2 x (2 x 16.72 + 8) + 2 = 84.88 um wide, 42 um tall
     - The same
   * - Region above the bank row
     - 89.64 - 42 - 2 = 45.64 um tall, above the row's halo
     - 48.3 um
   * - Statistics pair
     - 2 x 16.72 + 20 = 53.44 um wide, 21.6 um tall
     - The same

The four-channel arrangement of two bank rows round a central channel of at
least 20 um needs 104 um of height, which a core near 90 um cannot give. The
derivative's four banks therefore stand in one row, and the floorplan script
takes the core height less the bank row and its halo as the region above the
row. That region must hold the first slice columns (section Slice columns of
the derivative).

Regions and pins of the derivative
----------------------------------

Each SRAM keeps its 2 um halo, and the rows are cut round it. Positions are
measured from the core's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Region
     - Placement
   * - Bank row, south-west, x 0 to 84.88 um, y 0 to 42 um
     - One row of four banks along the south edge, as two facing pairs with
       channel 0 (banks 0 and 1) west and channel 1 (banks 2 and 3) east.
       Each pair is 41.44 um wide across its 8 um pin channel, and the pairs
       lie one halo apart. The west bank of each pair is R180 and the east
       bank MX, as in the four-channel south row, so all read pins lie in
       the upper 18 um of the row and face north.
   * - Intake, west edge above the bank row
     - Record pin registers, ingress and read mux, under the record pins and
       next to the banks' read pins, from one halo above the row.
   * - Datapath
     - Bit-sliced columns in data-flow order from west to east. Columns 0 to
       2 (interval and clock model) start above the bank row, east of the
       intake and next to the read mux. Columns 3 and 4 (least-squares and
       DDJ) stand east of the bank block and stop one halo short of the
       histogram pair. The rest of the datapath is placed round them.
   * - Statistics, south-east corner
     - The two ``fakeram7_128x64`` as a facing pair across a 20 um pin
       channel, ``u_hist_a`` R180 and ``u_hist_b`` MX, with their read pins
       at the top. The pin channel holds the histogram pipeline.
   * - East strip
     - Result FIFO and result pin registers, north of the SRAM pair.
   * - North strip
     - Ring node and configuration registers under the ring pins, east of
       the bank block.

``fakeram7_128x64`` has the pins of the 256-word SRAM in the same order on
its left edge, with read data in the lower 9.2 um, write data above it, and
address, control and clock in the top 2.1 um. After the flips, the address,
control and clock pins of all six SRAMs lie next to the core's south edge,
within 4 um for the banks and 2.1 um for the histogram pair.

The region above the banks needs only about 300 um² for the ingress and read
mux, while the datapath holds about 3,700 flops and its multipliers in about
3,000 um². Placed over the four-channel span (40% to 80% of the core width,
stopping short of the histogram pair), the datapath would be packed into
about 52 x 90 um at about 64% local density round fixed slice registers, next
to an almost empty region, and the fixed outline could not be widened later
(review row D1). Starting the columns above the bank row keeps the density
even across the core.

Pins keep the layers of section Pins, M4 on the east and west edges and M5 on
the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Interface
     - Edge
     - Placement
   * - Record input
     - west
     - From one halo above the bank row (y 44 um) to the top of the core
   * - Result output
     - east
     - From one halo above the statistics pair (y 23.6 um) to the top of
       the core
   * - Register ring, ``ring_clk``, ``ring_rst_n``
     - north
     - From one halo east of the bank block (x 86.88 um) to the east end of
       the core
   * - ``clk``, ``rst_n``
     - south
     - Within 2 um of the centre of the edge
   * - Scan
     - south
     - Between the bank block and the statistics pair, less one halo at each
       end. Each chain's ``scan_in`` and ``scan_out`` pins lie side by side.

Budgets of the derivative
-------------------------

The port delays and the clock period are those of the 1.125 GHz part, so the
block keeps the shares at 889 ps of section Budgets at 833 ps: 462 ps from
the record inputs and from ``res_tready`` to their registers, and 507 ps from
the registers to ``rec_tready`` and the result outputs. ``res_tready`` still
needs about 190 ps in the east strip. A path that starts at an SRAM's read
data has 889 - 27 - 218 = 644 ps, or about 620 ps after the 10% derate of the
SRAM arc, for its wires, logic and register setup. A path into an SRAM also
pays the SRAM's 50 ps setup. The floorplan changes the paths below.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Path
     - Four-channel part
     - Derivative
   * - Record pins to their pin registers
     - Pins in the central channel, registers beside them
     - Pins above the bank row, registers beside them. The share is
       unchanged.
   * - Ingress to the bank write pins
     - South row down its pin channels, north row across the central channel
     - One row. The write data, address and control pins lie in the lower
       23 um of the row, at most about 44 um below the ingress, as in the
       four-channel south row.
   * - Bank read pins to the mux register
     - Eight banks, read pins in two rows, 8 to 1 select
     - Four banks, read pins within about 20 um below the halo line, in two
       pin channels 43.44 um apart, 4 to 1 select
   * - Result register to the result FIFO and the histogram bin register
     - Clock model in the middle of the datapath span, 72 um west of the
       statistics pin channel (run 012)
     - Clock model above the bank row, further west and north of the
       statistics pin channel, by the column positions of section Slice
       columns of the derivative
   * - Histogram bin register to the SRAM pins
     - Pin channel 42 um tall, address pins within 4 um of the south edge
     - Pin channel 21.6 um tall, address pins within 2.1 um of the south
       edge

The read mux gets shorter wires and one select level less. In the 1.2 GHz
grade no path of the bank read mux or of the histogram update came within
60 ps of 833 ps (run 016), with the longer wires of eight banks in two rows.
The paths from the result register to the result FIFO and to the histogram
bin register are the ones that grow. Each has one full cycle, less the setup
uncertainty, and the bin path also holds the shift, offset and clamp of the
bin. The placement trial (run 020) reports them by class.

The ``clk`` tree serves the registers and six SRAM clock pins from the root at
the centre of the south edge, with the buffers, leaf rules and clock layers
of section Clock tree. The six SRAM clock pins lie within 0.4 um of the south
edge, beside the bank pin channels and the statistics pin channel, and at the
estimated outline 21 to 73 um from the root. The farthest corner of the core
lies about 179 um from the root there (half the core width plus its height),
against 228 um in the four-channel part, whose latest arrival is 256.7 ps at
SS (run 012). The tree must meet the 350 ps insertion cap and the 80 ps skew
at each corner with all six SRAM clock pins among the sinks. Those pins lie
close to the root, so a branch fed one level early can come near the root, as
in the first tree of the 1.2 GHz grade, where the lift took the skew to
81.9 ps (run 015). The clock-tree check measures the skew with all six pins
included. The edge banks' branches stay where the tree builder puts them,
because a one-level lift took their clocks 80 ps ahead of the latest register
at SS (run 020). The histogram pair's branches are fed one level early, as in
the four-channel part, which spared about 80 hold buffers at its inputs
(run 023).

The grid keeps the M8 and M9 straps and the SRAM stacks of section Power grid
and routing layers over the derivative's outline. Static IR drop must stay
within 3% on each rail, with 1.5 mW assumed for each SRAM of either size
(9 mW for the six).

Slice columns of the derivative
-------------------------------

The derivative slices the registers of section Bit-slice placement, with the
lanes of two channels, from the register list
``flow/slice_registers_2ch.tsv``. The bit pitch is derived again, because
the core is lower and the first columns stand above the bank row.

* Columns 0 to 2 (interval and clock model) start one halo above the bank
  row with bit 0 at the south. Their widest registers are the 64-bit phase,
  prediction and error, so their pitch can be at most the height of the
  region above the bank row divided by 64, which is 45.64 / 64 = 0.71 um at
  the estimated outline.
* Columns 3 and 4 (least-squares and DDJ) take the core height. Their 80-bit
  sums need 80 pitches, 86.4 um at the four-channel pitch of 1.08 um against
  a core 89.64 um tall at the estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 14 26 22 22

   * - Group
     - Columns
     - Span in x (um)
     - Bit 0 at y (um)
     - Bit pitch (um)
   * - West
     - 0 to 2
     - 50.5 to 85.8
     - 44.0
     - 0.54 (two rows)
   * - East
     - 3 and 4
     - 95.7 to 119.4
     - 2.7
     - 1.08 (least-squares), 1.35 (DDJ)

A pitch under four rows stacks fewer lanes on one bit, and in the
four-channel part 0.81 um lost 36 ps of WNS against 1.08 um (run 003), so
the placement trial (run 020) judges the west pitch with its
density and congestion maps. Each register of the list must still be found
and lie within 1 um of its slot after detailed placement.

Constraints and models of the derivative
----------------------------------------

The layout constraints of the derivative hold ``scan_en`` at 0 in ``func``
and time ``shift`` at 100 MHz, as the sign-off modes do. Those of the
released parts leave ``scan_en`` free, and their flow also times the scan
enable at speed. The derivative's flow therefore reports the slack that
sign-off measures.

The constraints that name an SRAM master name both masters, and the 10%
derate of the typical-only views covers ``fakeram7_128x64`` as well. The kit
ships only an empty stub of ``fakeram7_128x64`` for simulation, and the
project's model in ``tests/models/`` stands in for it. Figures that rest on
the SRAM views are estimates, as in the four-channel part.

Spare cells of the derivative
-----------------------------

The derivative is released with spare cells, so that a later change of a few
gates and at most a few state bits can be made in the metal layers alone on
its released database. Every existing cell then keeps its place, and the clock
tree keeps its cells and sinks. The four-channel parts have no spare cells.

The cells stand in clusters of 15, in the LVT, low-drive masters that the
placed logic mostly uses.

.. list-table:: Cells of one spare cluster
   :header-rows: 1
   :widths: 30 10 60

   * - Master
     - Count
     - Wiring as released
   * - ``INVx1``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
     - inputs tied, alternately low and high, outputs open
   * - ``AOI22x1``, ``OAI22x1``, ``XOR2x2``
     - 1 each
     - inputs tied, alternately low and high, outputs open
   * - ``SDFHx1``, the design's scan flop
     - 1
     - clock from the cluster's own gate, D tied low, SE on ``scan_en``, on a
       scan chain of its clock
   * - ``ICGx2``, the design's clock gate
     - 1
     - clock from ``clk`` or ``ring_clk``, enable tied high, SE on ``scan_en``
   * - ``TIELOx1``, ``TIEHIx1``
     - 1 each
     - drive the cluster's tie nets ``spare_NN_low`` and ``spare_NN_high``

A cluster takes four rows and about 1.9 um of width, with the flop and the tie
cells in the bottom row and the clock gate above them. Its cells are named
``spare_NN_<role>`` (``inv_0``, ``nand2_1``, ``flop``, ``gate``, ``tielo``, ``tiehi``), and the
flop's gated clock net is ``spare_NN_gclk``. The gates and tie cells and the
two tie nets are marked do-not-touch, so that no repair step buffers or splits
a tie net. The flop and its gate stay free, because the tree builder rebuilds
the nets at their clock pins. A flop taken into use is already scanned, and
its bit is held by rewiring only the gate's enable.

Most clusters are on ``clk``. Two stand beside the ring node's registers,
just south of the north pin strip, with their gate and flop on ``ring_clk``
and the flop on the ring clock's chain. A new configuration bit must be a
``ring_clk`` register written under the existing handshake, because a
``clk`` register that captured ring data would be a new crossing.

The clusters are placed to meet a coverage limit, not on a fixed grid. Every
row site must lie within 20 um of a cluster's centre, so that a new gate sits
at most about a 20 um leg away from the logic that it joins. The flow stage
``4_spare_cells``, which runs after the first global placement and before the
scan stitch, finds the rows, the macros with their halos, the slice lanes
that the slice stage will fill and the port-register strips of the west,
east and north edges from the database. It then places the two ``ring_clk``
clusters and adds ``clk`` clusters greedily, each time at the clear spot that
reaches the most uncovered row points within 18 um, and drops any cluster
that the others make redundant. A 2 um margin is kept under the limit because
the stage samples the rows, while the floorplan check measures the distance
exactly. The pin channels between facing edge banks are 4 um wide after their
halos and hold no rows. The 16 um channel between the histogram SRAMs holds
rows and is covered like the rest.

.. list-table:: Spare cells at the derivative's layout (run 023)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Clusters
     - 30 (28 on ``clk``, 2 on ``ring_clk``)
   * - Cells
     - 450, 52.9 um²
   * - Largest distance from a row site to a cluster centre
     - 18.56 um, limit 20 um
   * - Starting utilization of the frozen outline
     - 54.14% without and 54.45% with the spare cells
   * - Spare flops on scan chains
     - 28 on the ``clk`` chains, 2 on the ``ring_clk`` chain

Revision 3 of the derivative
============================

Revision 3 gives the derivative the rising-edge mode of the interface
specification (section Revision 3 of the derivative). It is made in the metal
layers alone on the released 1.3 database, from the derivative's spare cells,
so that the derivative's base-layer masks are reused. The top cell, outline,
pins and abstract are those of the derivative, and the ID register tells the
two revisions apart. Clocks, modes, port budgets and constraints are the
derivative's.

The RTL, model and bench changes are patches in ``eco/2ch/``, which make
applies to a copy of the derivative's sources, as the revision 2 patches are
applied to a copy of 1.0. The synthesis of that copy is the reference
netlist, and the changed layout's netlist must be equivalent to it and to its
RTL. Every file that builds 1.0 to 1.3 stays as it is, so make still rebuilds
those databases byte for byte.

Logic of the change
-------------------

The change adds three state bits and about fifteen gates. Each state bit is
a spare scan flop behind its cluster's own spare clock gate, and the gate's
enable is rewired from its tie to the load enable of the register that the
bit joins. The scan flop has no reset pin and only an inverted output, so
CTRL[5] is reset through its enable and D, and each flop that loads another
flop's value does so through a spare inverter.

.. list-table:: State bits of revision 3
   :header-rows: 1
   :widths: 20 14 33 33

   * - Bit
     - Clock
     - Load enable (spare gate's enable)
     - D
   * - CTRL[5], RISE
     - ``ring_clk``
     - CTRL write or the ring domain's synchronized reset, the net that
       already loads CTRL[4:0]
     - Write data bit 5 ANDed with the inverted reset, an existing net
   * - RISE in the snapshot
     - ``ring_clk``
     - The snapshot's load enable
     - RISE, through a spare inverter
   * - RISE in the ``clk`` domain
     - ``clk``
     - The load enable of the applied configuration
     - The snapshot bit, through a spare inverter beside the ring node

The ``clk`` copy has no reset, like the other applied configuration bits. It
is loaded again from the whole snapshot that the ring node sends after every
``rst_n``, before intake opens.

.. list-table:: Gates of revision 3
   :header-rows: 1
   :widths: 30 30 40

   * - Function
     - Spare gates
     - Joins
   * - CTRL bit 5 in the ring read mux
     - ``OAI22``
     - Replaces the inverter at the end of bit 5's read mux, so the read
       value becomes the old one OR (RISE AND offset = CTRL)
   * - ID bit 8 (revision 0x03)
     - ``NAND2``
     - Replaces the inverter at the end of bit 8's read mux, with the
       offset = ID decode
   * - Falling edge in rising-edge mode
     - ``NOR2``
     - RISE and the main entry's polarity bit
   * - Keep term of the intake
     - ``AOI22`` (as a NOR), ``INV``
     - Takes over every load of the net "main entry not valid or its
       channel disabled", so that replay and the intake's ready logic see a
       discarded record as taken, while the drop counter keeps its own term
   * - Close of a discarded last record
     - ``NOR2``, ``NAND2``
     - Valid, last flag and falling edge
   * - Drain of each channel
     - ``OAI22`` and ``INV`` for each channel
     - The drain ORed with the channel's close, both polarities
   * - Copy of the shared drain gate for channel 1
     - ``INV``, ``NOR2``
     - Channel 1's loads of the gate that merges the last flag with the
       drain

Synthesis merged the drain, which closes every channel's FILL bank at STOP and
START, with the record's last flag in one gate that feeds the banks of both
channels, so no single net carries a per-channel close. The change therefore
follows the drain's repeater tree, sorts each load by the replay registers
that it reaches (bank states, hold marks and fill selects of channel 0 or 1),
and gives each channel its own drain, ORed with that channel's close. The
loads that reach no bank (the intake's ready register and the drain counter)
keep the shared drain. The one gate that reaches both channels takes channel
0's drain, and a copy of it from spares serves channel 1's loads. The
equivalence check proves the result against the synthesized RTL.

The change script, ``flow/metal_eco.tcl``, finds each net that it joins by a
query on the 1.3 database, anchored on register names (the output of a
register, the pin of the cell that drives a register's D, or the one load of
a given master on a net) and guarded by the master of its driver or, for the
two address decodes, by a cone that holds only ``ring_in_addr``. It takes each
spare cell from the cluster nearest the logic that it joins, in the order of
the change list in ``flow/alofi_tie_2ch_eco.tcl``, with the ``ring_clk``
flops from the two ring clusters and the ``clk`` copy from the cluster beside
the intake. It then rewires the pins, destroys the wires of every changed net,
routes those nets by incremental global and detailed routing, and writes the
database, DEF, netlist, parasitics and the list of spare cells taken
(``flow/alofi_tie_2ch_eco_spares.tsv``, a committed copy of what the script
writes). It stops with an error if any cell was added, removed, moved or
resized.

Rules of the metal-only change
------------------------------

No cell is added, removed, moved or resized, filler and tap cells included,
and the grid's straps and vias are not touched, because the change rewires
only signal nets. Antennas are repaired by routing only, and hold by spare
buffers or routing only, never by new cells. The sign-off command's frozen
check holds the base layers, ports, pins, pin order, outline and clock tree
to the 1.3 database, and the change's own goals hold cells added, removed,
moved and resized at 0 and record the nets routed again.

The new crossing, from the snapshot bit to its ``clk`` copy, is part of the
qualified snapshot, held until the acknowledge returns. It is bounded with
every other path from ``ring_clk`` to ``clk`` by the maximum delay of one
``clk`` period, so the constraints are unchanged. The sign-off crossing check
covers both spare flops.


Low-power build of the 1.125 GHz part
=====================================

The low-power build (release 1.5) is revision 2 with the clock of every SRAM
gated by that SRAM's chip enable, so that a macro clock pin toggles only in
the cycles in which its macro is accessed. Function, ports, registers and the
ID register are exactly those of release 1.1. The build has its own synthesis
and is laid out anew at the 1.125 GHz part's period of 889 ps, on the 1.0
floorplan, grid, pins and slice list and through the same flow stages. The
top cell stays ``alofi_tie``, and the LEF equals 1.1's in outline and in
every pin, so you can put the build in 1.1's place in the chip. Its sign-off
configuration is ``signoff/alofi_tie_lp.toml``, and the interface
specification gives what the chip sees of it (section Low-power build). The
sources are a copy of revision 2 to which make applies
``lowpower/rtl.patch``, and the layout settings stand in
``flow/alofi_tie_lp.tcl``.

SRAM clock gates
----------------

The wrapper ``sram_256x64`` gains a ``scan_en`` input and a clock gate,
``u_clock_gate`` (``ICGx5_ASAP7_75t_L``). The gate takes ``clk`` on ``CLK``,
the chip enable ``ce`` on ``ENA`` and ``scan_en`` on ``SE``, and its ``GCLK``
drives the macro's clock pin alone. The macro's ``ce_in`` still takes ``ce``,
so the gate saves power and can never cause an access.

The gate takes the place of the ``BUFx8`` leaf buffer that clocks each SRAM
in 1.1, so its delay must match that buffer's. At SS, with a 40 ps input slew
into 23 fF, ``BUFx8`` takes 48 ps and ``ICGx4DC`` or ``ICGx5`` in LVT take 48
to 53 ps, while the ``ICGx2`` of the block's other gates takes 79 ps.
``ICGx5`` is the smaller of the two (0.321 um² against 0.700 um²). Every ICG
master is on the layout's dont-use list, so the resizer never changes a gate,
and the master is fixed in the wrapper. The simulation models in
``tests/models/icg_asap7.v`` gain ``ICGx5_ASAP7_75t_L`` with the function of
the other gate.

A bank's chip enable is the register ``u_replay.enable_q[b]``, so its gate
has a register-to-gate path. A histogram SRAM's enable (``enable_a`` or
``enable_b`` in ``u_stats``) is the write of the update pipeline, formed from
``write_valid_q``, ``write_all_q`` and ``write_sram_q``, ORed with the read
start (``update_valid_q`` or a readback issue ``rb_issue``) for the SRAM that
``read_sram`` selects. Every enable must meet the gate's setup at its ``CLK``
pin, which takes the clock one gate delay before the macro pin does. The
worst gating slack is 117 ps of setup at SS (``u_hist_b``, whose enable
comes through the read selection) and 92 ps of hold at FF (bank 4), on the
flow's extracted wires under the ``func`` constraints
(``make lp-gate-slack``). The update pipeline keeps its cycle
count, its same-bin bypass and the slot cadence.

In ``shift`` mode ``scan_en`` holds every SRAM gate open, so the SRAM clocks
run as in revision 2 and the shift constraints are unchanged. The gates have
no reset. ``enable_q`` is reset and the histogram enables are formed from
reset registers, so after ``rst_n`` each SRAM clock stands still until the
first access to that SRAM.

Clock tree of the low-power build
---------------------------------

In the detailed placement stage, before legalization, ``flow/sram_gates.tcl``
places each gate at the free row site nearest to its macro's clock pin
outside the halo, and fixes it there. Facing banks have their clock pins
across an 8 um pin channel that holds no rows, so the nearest sites of the
banks' gates are 19 to 45 um away, while the histogram pair's gates stand
within 3 um of their pins.

The tree builder takes each gate's ``CLK`` pin as a sink of the register tree
and builds a tree of its own for the net behind the gate. It puts a buffer
between a gate and its SRAM pin, and a gate that it clusters alone gets a leaf
buffer of its own. The clock tree stage takes both out, so that each gate
drives its pin alone and stands where an SRAM's leaf buffer stands in 1.1, and
a gate that hangs on a leaf net is fed from the net above, which feeds the
leaf buffers. The stage's walk from an SRAM pin up to its branch passes a
gate's ``CLK`` pin as it passes a buffer's ``A`` pin (review row L2).

The aim is the clock timing of 1.1, with the SRAM pins about one level
(38 ps) ahead of the registers, within an insertion delay of at most 350 ps
and a skew of at most 80 ps with the SRAM pins counted, measured through the
gates by the clock-tree check at SS and FF. The early arrival keeps the hold
repair at the SRAM inputs small. The window is held in part (table below).
Six pins arrive within 1.1's range, while the west banks 0, 1, 4 and 5, whose
gates hang on one net with leaf buffers of the register tree, arrive at 223
to 228 ps, at the start of the register spread. The hold repair puts 221
buffers at the SRAM inputs, against 109 in 1.1 and 218 in the 1.2 GHz grade,
whose SRAM pins are balanced into the register spread. Moving those four
gates one level further up would bring them into the window, and is not
done in this release.

.. list-table:: ``clk`` arrivals
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - 1.1, SS
     - Low-power build, SS
     - Low-power build, FF
   * - SRAM clock pins
     - 188 to 219 ps
     - 198 to 228 ps
     - 115 to 137 ps
   * - Registers
     - 226 to 257 ps
     - 223 to 252 ps
     - 130 to 147 ps

Power
-----

The kit's SRAM view charges 1.345 pJ on every rising and every falling clock
edge, whether ``ce`` is set or not. An SRAM whose clock runs every cycle
therefore draws 2 x 1.345 pJ / 889 ps = 3.03 mW at its clock pin, and the ten
draw 30.26 mW. Release 1.1 draws 64.6 mW at the workload (TT), and 46.6 mW of
that is the ten SRAMs, made up of 30.3 mW at the clock pins, 1.29 mW of
leakage and the 1.5 mW that the limits add for each instance.

Gated, an SRAM's clock pin draws 3.03 mW for each access per cycle. The plan
took about 1.5 accesses per cycle for the eight banks together (one read for
every edge of each pass, one write for every record) and about 0.5 for each
histogram SRAM (a read and a write for every forward edge of its two
channels), which gives 4.5 mW and 3.0 mW, about 7.6 mW against 30.3 mW, and
about 42 mW for the block against the goal of 46.0 mW (``power_mw`` in the
locked limits). The workload of the bench enables each bank in 11.9% of its
cycles and each histogram SRAM in 31.7%, so the ten clock pins draw 4.8 mW,
and the sign-off power run gives 38.9 mW for the block. The SRAM figures come
from the kit's abstract SRAM view, so every power figure here is an
estimate.

Checks of the build
-------------------

The locked revision 2 bench passes unchanged on the RTL, the synthesized
netlist and the routed netlist under the sign-off command. A gate held open
changes nothing at the ports, because ``ce_in`` still gates every access, so
a mutant that only holds a gate open could survive the bench. None did in
the sign-off draw, whose two survivors are those of revision 2.

The power check (``make lp-power-check``) reads the per-instance figures of
the sign-off power run. An RTL run of the workload, with a counter bound into
every SRAM wrapper, counts the cycles in which each SRAM is enabled (A). Each
SRAM's figure must then equal its Liberty leakage, plus 2 x 1.345 pJ x A over
the run's workload time, plus the switching that the run gives for its own
outputs, and the block's SRAM figure must equal the ten plus 1.5 mW each. The
tolerance is 0.1 mW, plus the clock energy of the cycles by which the two
runs may differ (one at the end of the run, and one for each clock period
between their end times). The 0.1 mW covers the internal energy of the
macro's 74 other input pins, which the expected figure leaves out. They add
4.7 uW to each macro in the power runs of 1.1 and of this build, and at most
81 uW if every transition at a bank's inputs were charged at the Liberty's
full 0.013 pJ. A gate held open adds 2.67 mW to a bank and 2.07 mW to a
histogram SRAM at this workload. The check fails on a copy of the routed
layout with the gate of bank 0 held open (``make lp-power-fault``), on that
bank alone.

The floorplan check finds the ten gates, checks that each drives its SRAM's
clock pin alone, and holds each gate's distance to that pin (centre to
centre, in x plus y) to the distance of the nearest row site plus 2.59 um,
the width of two taps and two gates that may stand between. It fails on a
copy with the gate of bank 0 moved 20 um (``make lp-gate-fault``). The
clock-tree check measures insertion delay and skew through the gates at SS
and FF.


Command-handshake repair
========================

The 1.125 GHz part, the 1.2 GHz grade, the low-power build and revision 3 of
the derivative carry one repair of the handshake between the ring node and
the ``clk`` domain (release 1.6). Section Clock domain crossings gives the
behaviour. Ports, register map and the ID register are unchanged.

* A configuration transfer that a ``clk`` reset abandons gives its START and
  CLEAR back to the pending set in the ring cycle in which its request drops,
  which is the cycle in which ``cfg_req`` is high and the ring node sees
  ``clk_alive`` low. The next-state logic of ``start_pending_q`` and
  ``clear_pending_q`` gains the terms ``cfg_abandon & snap_start`` and
  ``cfg_abandon & snap_clear``. No register is added, and the terms lie in
  the ``ring_clk`` domain.
* The assertion in ``cdc_answer`` states that a request still high when the
  reset ends is not taken before it has been seen low. A flag that only the
  assertion reads marks such a request from the reset until the edge after
  it is first seen low, and synthesis removes it.

The sources are the patches of ``handshake/``, which make applies to a copy
of each part's sources. Each part takes the change into its signed-off
database, so that placement, clock tree, scan chains and timing stay:

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Part
     - Start database
     - Change
   * - 1.125 GHz part
     - release 1.1
     - Functional ECO, made as that of revision 2 (section Revision 2)
   * - 1.2 GHz grade
     - release 1.2
     - Functional ECO
   * - Low-power build
     - release 1.5
     - Functional ECO
   * - Revision 3
     - release 1.4
     - Metal-only change from spare cells, under the rules of section Rules
       of the metal-only change

For a functional ECO the copy is synthesized like the database that it
changes, and the layout tool's netlist change finds 7 cells to add (8 for the
grade) and 2 or 3 to remove, all in the ring node but for two inverters. The
removed cells are the old next-state gates of the two flags and, in two of
the parts, an inverter, and each sign-off configuration names them. Every
other cell keeps its place while detailed placement puts the new cells on
free sites beside the flags, and only the nets with changed pins are routed
again.

Revision 3 takes the change in metal alone from seven spare gates that its
first change left free. A NAND2 and a NOR2 form the abandon term (request
high, ``clk_alive`` seen low, ring reset low), an inverter gives its
complement, and for each flag an inverter of the old next state and an OAI22
take over the flag's D pin. The ring reset enters the term because the flags
reset through their D input. The change rewires 18 nets, and every cell keeps
its master and place, so only M2 to M7 and V1 to V6 differ from the 1.4 GDS.
``flow/metal_eco.tcl`` serves both changes of revision 3, each with its nets,
gates and timing probes in its own settings file, and takes only spares whose
inputs still sit on their cluster's ties.

The testbench of each part writes a CLEAR in the first ring cycle after the
``clk`` domain's first edge of a reset of minimum length, with counts in the
histograms, and expects them to read 0 after the reload. The same case leaves a
readback waiting across the reset, and it fails on every part without the
repair. The sign-off bench cannot hold a synchronizer stage, so a unit bench
(``make handshake-bench``) covers the late case. It sweeps the ``rst_n`` fall
over a ``ring_clk`` period in 0.25 ns steps at the minimum reset length, with
a readback waiting behind a START or taken and unanswered, and with and
without the first stage of the ring node's ``clk_alive`` synchronizer held at
its old level for one edge. It holds that stage at every phase, which covers
more than metastability can. On each repaired copy no stale request is taken
and each CLEAR is applied once. On the copies without the repair the earlier
assertion fires and the CLEAR is lost (``make handshake-fault``).

Setting the reset value of ``u_rb_answer.armed_q`` still survives the mutant
draw. A readback request can outlast a reset of minimum length, but the
``clk`` side serves no readback until the reload has configured it, and the
ring node drops the stale request before it sends the reload.
