=======================
Alofi-TIE design review
=======================

The plan of Alofi-TIE was reviewed against the requirements before design work
began, by working concrete cases through it and recomputing its budgets. Each
fault below was shown with a failing case, and the specification now carries
its fix. Rows 12 to 19 came up while the specification and the interface
specification were written, and rows 20 to 23 were found in the RTL and the
layout flow after that. Rows 24 to 29 came from a second review of the
specification, made in the same way. Rows D1 to D4 came from the review of
the specification's section Two-channel derivative, which was given with the
requirements and the kit's views of the two SRAMs. It was reviewed twice in
the same way, and the second review started from the findings of the first.
Rows S1 to S4 came from the review of the plan for the derivative's spare
cells, and rows E1 to E5 from the review of the plan for revision 3 of the
derivative, its metal-only change. Rows L1 to L3 came from the review of
the plan for the low-power build of the 1.125 GHz part. A fault is serious
when it gives wrong results, loses data, stops the block or misses a target,
and minor otherwise. A case that the specification already handled is marked
none.

The "covered by" column names the testbench run (by its ``test=`` plusarg),
the model's unit tests, the check in CI or the run record that shows the fix.
Pending means that nothing covers the row yet.

.. list-table::
   :header-rows: 1
   :widths: 4 9 37 32 18

   * - No.
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - 1
     - serious
     - Backward pass at a UI of 100 ps, with *T* starting at 100.5 ps and
       *ki* = 6. Each edge arrives 0.5 ps after the backward prediction
       *phi* - *n* x *T*, and adding the period term makes *T* grow. It passes
       113 ps after 64 edges and diverges, and every forward TIE then
       saturates.
     - The backward pass subtracts the period term, *T* := *T* - *iterm*.
       The phase update is unchanged.
     - ``test=pll_offset``, and the model's unit tests of the backward pass
   * - 2
     - serious
     - Read order F(*s*, 255), B(*s* + 1, 255) down to B(*s* + 1, 0), then
       F(*s* + 1, 0). The first backward edge takes a 514 UI interval and
       saturates, and F(*s* + 1, 0) takes its interval from itself. In the
       reference mode every TIE of segment *s* + 1 is off by the gap (200 ps
       at 2 UI) and the error grows with each segment. *N* loses 2 UI in every
       512, so the fitted period comes out 0.39% long.
     - The first edge of each pass has a UI count of 0. Each channel keeps
       its last forward timestamp, *N* and bit history across the backward
       pass. The first forward edge takes its gap count from them, which
       advances *N*, the pattern and, in the reference mode, the prediction.
     - ``test=reference``
   * - 3
     - serious
     - ``res_tready`` behind a pin register. Ready is low in cycle *k* - 1 and
       high in cycle *k* with result A valid. A is taken at edge *k* + 1 and
       sent again. Avoiding that needs valid every other cycle, which gives
       167 edges per 1,000 cycles per channel against 250.
     - ``res_tready`` is the one unregistered ``clk`` port. It drives the
       output register's load enable and the FIFO pop directly, with 462 ps
       available against about 190 ps needed.
     - ``test=workload``, ``test=backpressure``
   * - 4
     - serious
     - Toggle handshakes with one reset. After six transfers request and
       acknowledge are both 0, ``rst_n`` pulses, and nothing reloads the
       configuration, so ``rec_tready`` stays low. After an odd count,
       ``ring_rst_n`` flips the request and the running ``clk`` domain
       applies reset values, a reciprocal of 0 among them.
     - Four-phase handshakes whose idle state is the reset state of both
       sides. Each domain's reset state crosses as an alive flag. After
       ``rst_n`` the ``clk`` domain reports that it is unconfigured and the
       ring node sends the whole configuration again. Commands are never
       replayed.
     - ``test=reset_clk``, ``test=reset_ring``
   * - 5
     - serious
     - ``rst_n`` falls after edge 0. The synchronized reset acts at edge 3,
       but the ``rec_tready`` register also falls only at edge 3, so a record
       is accepted at edge 3 while the ingress flops take their reset values.
     - ``rec_tready`` and ``res_tvalid`` are cleared from the synchronizer
       output one edge ahead of the rest of the domain, so they are low at the
       first edge of reset. Transfers completed before that edge are
       discarded by it.
     - ``test=reset_clk``, with the testbench's port checks around every
       reset
   * - 6
     - serious
     - With ``NUM_CHANNELS`` = 2, a record with ``rec_tid`` = 3 waits for a
       bank that never exists, and the stream stops for every channel. A
       disabled channel does the same once both its banks are full.
     - Such records are accepted, dropped and counted in a status counter.
     - ``test=drop``
   * - 7
     - minor
     - ``fakeram_256x64`` has all its pins on its left edge, with read data in
       the lower 18 um. With MY and R0 in the south row, the read pins lie
       against the south edge, 24 um from the read mux.
     - South row R180 and MX, north row MY and R0, so that all read pins
       face the central channel.
     - Floorplan check in CI (macro orientation, per row), seen to fail on a
       flipped bank in the run record Floorplan and scan checks
   * - 8
     - minor
     - The bank column needs 42 + 28 + 42 = 112 um, exactly the estimated core
       height, so a smaller cell area leaves no room for it.
     - The central channel is the core height less 84 um and at least 20 um,
       so the core is at least 104 um tall.
     - Floorplan check in CI (central channel). The floorplan script also
       stops on a channel under 20 um.
   * - 9
     - minor
     - A 48-bit DDJ sum of saturated 32-bit TIE values wraps after 65,536
       edges, while its 32-bit count runs to 2^32.
     - 64-bit DDJ sums, which cannot wrap before the count stops at
       2^32 - 1.
     - ``test=saturation``
   * - 10
     - minor
     - Channel 0 reads histogram word *w* in cycle 0, a clear writes *w* in
       cycle 1, and channel 0 writes the old count plus one in cycle 3, so the
       clear is lost.
     - A clear stops updates, waits until none is in flight, clears both
       SRAMs and then resumes.
     - ``test=histogram``
   * - 11
     - minor
     - Clock-model stage 9 held a 64-bit subtract and a six-level shift in
       series, about 862 ps with the late derate against 862 ps available,
       while stage 8 had 280 ps to spare.
     - Stage 8 forms *e* = *t* - *p* beside *p* through a carry-save level.
       Stage 9 only saturates and shifts.
     - Run record First placement of the full netlist, in which the clock
       model's worst path ends at the stage 7 step register and none ends at
       stage 9. Routed timing is pending.
   * - 12
     - serious
     - A ``clk`` reset is invisible to firmware. ``rst_n`` pulses for 100 ns
       in mid-acquisition, and the ring node reloads the configuration within
       a few hundred nanoseconds, so CONFIGURED reads 1 at every poll. The
       least-squares and DDJ sums restart from zero, and the histograms hold
       undefined counts.
     - STATUS bit 5 (CLK_RESET) is set whenever the ring node sees the
       ``clk`` domain in reset, and stays set until written with 1.
     - ``test=reset_clk``
   * - 13
     - serious
     - A register with a reset value sits behind a clock gate that only its
       update strobe enables, such as a bank-state register. ``rst_n`` arrives
       while the bank is in FORWARD and no read is issued. The strobe stays 0
       through the reset, the register never sees an edge, and replay resumes
       the stale segment afterwards.
     - A clock gate in front of flops with a reset value is enabled while
       ``rst_q`` is asserted, and ``rst_q`` lasts at least two edges. Flops
       that START clears may be cleared through their gate's enable instead.
     - ``test=reset_clk``, ``test=reset_both``, and the four-state
       simulation in CI (``make four-state``).
   * - 14
     - serious
     - Records arrive at one per cycle. START reaches the ``clk`` domain at
       edge *k* and ``rec_tready`` falls after edge *k* + 1. The drain closes
       channel 2's filling segment at edge *k* + 2, and the record accepted at
       edge *k* + 1 opens channel 2's other bank at edge *k* + 3. If segments
       close only when the drain begins, this one-record segment stays
       open, no bank returns to EMPTY, and START does not complete.
     - Draining is a level. A segment that fills while the block drains
       closes at once, and the channel state is cleared only after all
       accepted records have been replayed.
     - ``test=commands``, with a STOP in a full-rate stream, and a START
       written while all four channels stream at one record per cycle into
       their first banks. Seen to fail on a copy whose segments close only in
       the first cycle of the drain.
   * - 15
     - minor
     - You write CLEAR, wait until PENDING is 0, and read histogram word 127
       of channel 0. The readback reaches the ``clk`` domain 30 cycles into
       the clear, before word 127 of SRAM A is written, and returns the count
       from before the clear.
     - A histogram readback that arrives during a clear is answered after the
       clear ends.
     - ``test=histogram``
   * - 16
     - minor
     - After ``rst_n`` you write RB_SEL for S1 of channel 0 while CONFIGURED
       still reads 0. The ``clk`` domain takes the request as the first
       snapshot arrives. If the state clear that the snapshot triggers waits
       for replay to show idle (32 quiet cycles), the answer carries the sums
       from before the reset, or X in simulation.
     - After ``rst_n`` no readback is answered until the state clear that
       follows the first snapshot has taken effect.
     - ``test=reset_clk``, which writes RB_SEL in the first ring cycles
       after a reset of minimum length, before CONFIGURED rises, and expects
       the cleared sums. Seen to fail on a copy of the RTL that takes the
       request before the clear.
   * - 17
     - minor
     - You write CLEAR while ``rst_n`` is low. If the ring node starts the
       transfer, it sees ``clk_alive`` low, abandons it at once, and the CLEAR
       is lost although it never reached the ``clk`` domain.
     - No transfer starts once the other domain is seen in reset, and a
       configuration transfer that the reset abandons gives its commands
       back to the pending set (release 1.6). Commands written meanwhile ride
       in the first snapshot after it.
     - ``test=reset_clk``, which writes CLEAR once the ring node has seen
       the reset, reads every bin as 0 after the first snapshot, and reads
       exact counts after a later snapshot. Seen to fail on a copy of the
       RTL that starts the transfer in reset. In the repaired parts it also
       writes CLEAR at the first ``ring_clk`` edge after the ``clk`` domain's
       first edge of a reset of minimum length, which fails on each part
       without the repair, and ``make handshake-bench`` sweeps the reset's
       phase with the synchronizer's first stage settling late.
   * - 18
     - minor
     - With ``NUM_CHANNELS`` = 2, RB_SEL selects the least-squares sums of
       channel 3. The arrays have two entries, so the answer is X in the RTL
       simulation and arbitrary in the netlist, and the two disagree.
     - DDJ and least-squares readbacks of an absent channel read 0, as do
       unused least-squares and status indices. The DDJ kind uses index bits
       [2:0].
     - ``make channel-bench``, which reads both kinds at every index of each
       absent channel at 2 and 3 channels. Seen to fail on a copy of the RTL
       whose least-squares readback skips the channel check.
   * - 19
     - minor
     - ``ring_rst_n`` pulses during an acquisition. The ring registers read 0
       while the ``clk`` domain runs on. Firmware starts to restore them with
       a write of RECIP, which sends a snapshot with CTRL, GAIN, HIST_SHIFT
       and RUN at 0, so intake stops and the segments still replaying use
       zero gains.
     - None in hardware. The interface specification gives the outcome and
       the recovery (rewrite all registers, then START). Results stay exact
       until the first write, and a ring reset is a recovery step after which
       the acquisition is restarted anyway.
     - ``test=reset_ring``
   * - 20
     - serious
     - The interval is *d*\ [39:0] = 2^40 - 1 with *R* = 2^32 - 1. *P* +
       2^47 passes 2^72, and a sum kept to 72 bits wraps to 2^47 - 2^40 -
       2^32 + 1, so *q* = 0 and the UI count is 0 instead of 255. Found by a
       unit test of the interval stage against the model.
     - The carry-save rows and the adder hold product bits 72 to 8, so the
       carry past bit 71 is kept, and *q* = 2^24 saturates to 255.
     - ``test=saturation``, with *R* = 2^32 - 1 and 2^32 - 127 and
       intervals up to 2^40 - 1 in PLL mode. Seen to fail on a copy of the
       interval stage whose sum is kept to 72 bits.
   * - 21
     - serious
     - Records for channels with free banks arrive in every cycle. The
       record pin register and the two-entry buffer behind it left the
       registered ``rec_tready`` room for only two records in flight, so it
       fell in every third cycle and the stream ran at two records in three
       cycles against the controller's one per cycle. Found by the
       testbench's intake check.
     - The main entry of the skid buffer is the pin register and holds while
       replay has no free bank. ``rec_tready`` stays high while the skid
       entry is free.
     - ``test=workload`` (2,048 records into empty banks in at most 2,048
       cycles), and the intake check in ``test=workload`` and
       ``test=backpressure``, which fails when ``rec_tready`` is low while
       every channel has a free bank
   * - 22
     - serious
     - ``shift`` mode with ``scan_en`` at 1. Synthesis inferred 31 clock gates
       beside the 91 of the RTL and tied their SE pin low, so a gate whose
       functional enable is low stops its registers' clock and their chains
       do not shift. Found by the floorplan check.
     - The scan swap moves the SE pin of every clock gate onto ``scan_en``.
     - Floorplan check in CI (scan chains), run record Floorplan and scan
       checks, and the scan shift simulation through every chain
       (``make scan-check``).
   * - 23
     - serious
     - First placement of the full netlist at the slow corner with ideal
       clocks misses by 78.8 ps over 224 endpoints. Every worst path lies in
       a multiplier stage: the least-squares *N* x *tau* product, the
       interval's *d* x *R* product fed from the reciprocal in the ``clk``
       agent, and the clock model's step fed from the interval stage's
       registers.
     - The interval multiply takes three stages (byte products, carry-save
       rows, one adder) from a local copy of *R*. The clock model multiplies
       a registered signed step count by a period selected one edge earlier.
       The least-squares products take two stages before the 80-bit adds.
     - Run record Retimed datapath placed: worst setup slack +33.2 ps at
       the slow corner after detailed placement, with no clock-model path
       among the five worst.
   * - 24
     - serious
     - Reference mode at a UI of 100 ps with a gap of 300 UI between two
       edges. The UI count saturates at 255, so the prediction falls 45 UI
       short. Every later TIE of the acquisition reads 4,500 ps high, and
       *N* loses 45 UI, which also skews the fitted period.
     - The UI count is the full 32-bit rounded product of the 48-bit
       interval and *R*, with no saturation, and the reference prediction
       uses it in full. In PLL mode a count above 255 restarts the phase at
       the edge, with TIE 0 and *T* unchanged. Bank read to TIE output grows
       to 15 cycles. The full product also takes over the fix of row 20.
     - The model's unit tests of long gaps, seen to fail with the count
       saturated at 255, and ``test=reference`` (gaps of 300, 100,000 and
       250,000 UI), ``test=pll_offset`` (PLL restarts) and
       ``test=saturation``, each seen to fail on the old RTL
   * - 25
     - serious
     - PLL mode, an acquisition of 257 edges whose last record comes alone
       with ``rec_tlast``, 5 ps late. Its backward pass puts *phi* on that
       edge and the forward edge predicts with a count of 0, so its TIE reads
       0. Every short segment is measured against a clock set by its own few
       edges.
     - A short segment of a channel that has had a forward edge since its
       last state clear is held. Its backward pass makes no update, and its
       first forward edge predicts with the gap count from the previous
       segment. The replay unit tags its reads with a hold bit.
     - The model's unit test of a one-record last segment (+5 ps), seen to
       fail without held segments, and ``test=pll_offset`` (a one-record
       last segment reads +5.14 ps, and a ten-edge tail), seen to read 0 on
       the old RTL
   * - 26
     - none
     - CLEAR written in one ring cycle and START in the next, with no idle
       beat between them, or a configuration write followed directly by
       START. The second write arrives while the first snapshot is in flight.
     - None needed. The snapshot is a separate register, loaded when a
       transfer starts and held until its acknowledge. Writes and commands
       during a transfer update the ring registers and ride in the next
       snapshot, and every write is acknowledged.
     - ``test=ring`` (CLEAR and START on consecutive beats, then eight
       configuration writes and START as nine back-to-back beats), seen to
       fail on a copy whose START is lost at a snapshot launch
   * - 27
     - none
     - ``rst_n`` falls and the first synchronizer stage goes metastable. If
       ``rec_tready`` and ``res_tvalid`` were cleared from that stage, a
       port handshake would see an unsettled level.
     - None needed. Both are cleared from the second stage (``rst_early``),
       and the first stage feeds nothing but the second.
     - Crossing check at sign-off (structure), and ``test=reset_clk``
       (port timeline), seen to fail on a copy that clears the ports from the
       first stage
   * - 28
     - none
     - Records of one acquisition half fill a bank, STOP is written, and then
       START with a new configuration. It was unclear whether the records are
       lost, whether ``rec_tready`` stays high, and which state the new
       acquisition starts from.
     - None needed. A stopped block holds ``rec_tready`` low. START closes
       the partly filled segments and replays them with the old state, then
       loads *phi0* and *T0* in both modes and clears the rest of the channel
       state before intake reopens.
     - ``test=commands`` (``rec_tready`` low in every stopped cycle, the
       partial segment replayed with ``res_tlast``, then a new reference
       acquisition), seen to fail on copies that ignore RUN at the intake or
       keep *has_last* over START
   * - 29
     - serious
     - Reference mode after a fit. The least-squares sums count *tau* from
       the first forward timestamp *t0*, which could not be read back, so the
       fitted intercept is relative. Loaded as the start time of an
       acquisition that begins at 7.34 us, it saturates every TIE.
     - Readback kind 2, index 5 returns *t0* and *has_t0*, and you load
       *phi0* = (*t0* << 16) + *a*.
     - The model's unit test that rebuilds a zero-TIE reference run from the
       fit and *t0*, seen to fail without the readback, and
       ``test=reference``, which reads index 5 and runs a reference
       acquisition from the absolute fitted start time
   * - D1
     - serious
     - A core of 179.28 x 89.64 um with the four banks in one row (x 0 to
       84.88 um, 42 um tall) and the histogram pair in the south-east
       corner. Over the four-channel datapath span, from 40% of the core
       width to one halo short of the histogram pair, the slice columns and
       about 3,000 um² of datapath cells get about 52 x 90 um (4,700 um²),
       about 64% local density round fixed slice registers. The 85 x 48 um
       region above the banks holds only the ingress and read mux (about
       300 um²). The outline is fixed, so the congestion cannot be mended
       later.
     - The first datapath columns (interval and clock model) start above
       the bank row, next to the read mux, and the columns go on east in
       data-flow order. The slice pitch is derived again for the lower core.
     - Run 020, the derivative's placement trial, with its density
       and congestion maps and its picture, and the derivative's floorplan
       check in CI
   * - D2
     - minor
     - The size estimate gave about 5,400 um² of cells for 38,000 placed
       cells and a core of 182 x 91 um. At the 0.135 um² per placed cell of
       the four-channel estimate (6,500 um² for 48,000 cells), 38,000 cells
       are about 5,150 um², and the core is nearer 179 x 90 um.
     - Figures corrected to 5,150 um² and a core near 179 x 90 um. The
       synthesis at the derivative's RTL freeze gives the real ones.
     - Run 019, the synthesis at the derivative's RTL freeze
   * - D3
     - serious
     - Traffic on channel 0, then a histogram readback of channel 2 at index
       5 (bins 10 and 11). The 128-word address is *bin*\ [7:1] without a
       channel bit, so the read returns channel 0's counts of bins 10 and
       11, and it can take the bypass of a write of channel 0 in flight. The
       four-channel block reads words there that no channel updates.
     - A histogram readback of channel 2 or 3 reads 0 without an SRAM
       access.
     - The derivative's bench, which reads every histogram bin and every DDJ
       and least-squares sum of channels 2 and 3 after traffic on channels 0
       and 1, on the RTL and on the netlists (``make 2ch-bench``)
   * - D4
     - minor
     - The derivative's RTL still changes after its first synthesis (banks,
       histogram memories and readback, cell name). An outline fixed from
       that synthesis would not start at 54% with the frozen netlist.
     - The RTL changes are finished and the bench passes before the outline
       is fixed, from the synthesis at that RTL freeze.
     - The derivative's floorplan check in CI (starting utilization 54%
       within half a point) and run 019
   * - S1
     - serious
     - A later change adds a control bit to a ring register. The bit must be
       a ``ring_clk`` register written under the existing handshake, but with
       every spare flop on ``clk`` the bit would capture ring data in the
       ``clk`` domain, a new and unlisted crossing. Moving a spare's clock pin
       to ``ring_clk`` changes the sinks of both trees, which the frozen check
       rejects.
     - Two clusters beside the ring node's registers have their gate and flop
       on ``ring_clk``, with the flop on the ring clock's chain.
     - The derivative's floorplan check, which counts the clusters by clock
       (28 on ``clk``, 2 on ``ring_clk``), and the scan check, which finds 2
       spare flops on the ``ring_clk`` chain (run 023)
   * - S2
     - serious
     - A later change takes spare flop k into use as a state bit. A flop
       master without scan pins, inserted after the location-based stitch, is
       on no chain, so the changed design fails full scan, and no metal
       change can add scan pins.
     - The spare flop is the design's scan flop master, with its scan enable
       on ``scan_en`` and D tied low, inserted before the stitch and stitched
       on a chain of its own clock.
     - The scan shift check through every chain, which counts the 30 spare
       flops on their chains, and the floorplan check's chain trace (run 023)
   * - S3
     - serious
     - A fixed 20 um grid puts its columns on the edge banks (x 10 to 70 um)
       and on the histogram SRAMs, so a histogram pipeline cell near
       (164, 1) um is about 43 um from the nearest cluster. The longer legs
       cost about 50 ps more than a 20 um leg on the histogram
       read-modify-write, a listed critical path.
     - Clusters are placed to meet a coverage limit, every row site within
       20 um of a cluster, the channel between the histogram SRAMs included.
     - The floorplan check, which reports the largest distance from a row
       site to the nearest cluster (18.56 um against 20 um) and fails with
       cluster 10 removed (``make 2ch-spare-fault``, in CI), and run 023
   * - S4
     - minor
     - A later change needs a bit that holds its value. A free-running spare
       flop loads every cycle, clocking it from a unit's clock gate changes
       the tree's sinks, and a recirculating mux takes most of a cluster's
       gates.
     - Each spare flop sits behind its own spare clock gate with its enable
       tied high, so the tree is built through it and a change rewires only
       the enable.
     - The clock tree check, which finds the 28 ``clk`` spare gates and their
       flops among the tree's sinks (run 023)
   * - E1
     - serious
     - RISE = 1, and channel 0 sends 1,000 alternating records whose last one
       is falling with ``rec_tlast``. 500 are kept and bank 1 holds 244 in
       FILL. If the discarded record's ``rec_tlast`` is ignored, the state
       word's bit 3 never falls, and a later START replays the 244 edges into
       the old sums and clears them, while their histogram updates land after
       a CLEAR in the next acquisition. The plan's reason (no close without a
       write) does not hold, since STOP and START already close a FILL bank
       without one.
     - A discarded record with ``rec_tlast`` closes its channel's partly
       filled segment, as STOP does for every channel. With no record kept
       since the segment began it has no effect.
     - Bench run ``commands`` (``test=commands``): the last record of each
       channel is a falling edge with ``rec_tlast`` and no STOP follows, bit 3
       falls, and the sums and histogram words of every kept edge match the
       model. Model tests ``test_rising_edges.py``
   * - E2
     - minor
     - RISE = 1, then ``ring_rst_n`` alone. A spare gate enabled by the CTRL
       write alone passes no edge during the reset, so RISE stays 1, CTRL
       reads 0x20 and the next write sends RISE = 1.
     - The gate's enable is the CTRL write or the synchronized ring reset,
       and D is the write data gated by that reset.
     - The four-state check of revision 3, which reads CTRL as 0 after
       ``ring_rst_n`` alone from RISE = 1, and bench run ``reset_ring``
   * - E3
     - minor
     - RISE = 1, ``rst_n`` alone in mid-traffic, and CTRL written with RISE =
       0 during the reset. The ``clk`` copy has no reset and only the resent
       snapshot clears it, which no planned case checked.
     - Bench cases added, with a CTRL write that sets RISE at the first
       ``ring_clk`` edge after ``ring_rst_n`` ends.
     - Bench runs ``reset_clk`` (``rst_n`` alone with RISE = 1 and a CTRL
       write clearing RISE during the reset) and ``reset_ring`` (a CTRL write
       with RISE held from the release until the node serves it at edge 4)
   * - E4
     - minor
     - After the change both ``ring_clk`` spare flops and the flop beside the
       intake are taken, so a coverage figure over free flops cannot meet
       20 um, and a check that reported the limit only would drop it.
     - The floorplan check holds 20 um for the clusters that still have free
       gates, and reports the free flops by clock with their largest
       distance.
     - The floorplan check on the changed layout (18.56 um to the
       clusters with free gates, free flops reported), and its failure with
       cluster 10's gates also taken (``make 2ch-eco-spare-fault``), run 025
   * - E5
     - minor
     - The crossing configuration named only the spare flop that launches the
       new snapshot bit. Its capture flop in ``clk`` is a spare flop whose
       name matches none of the applied configuration registers.
     - The crossing configuration covers both spare flops, and the
       integration notes list the ``clk`` copy among the registers that
       capture across the crossing.
     - The sign-off crossing check on the changed design, whose
       configuration names ``spare_17_flop`` and ``spare_01_flop`` (run 025),
       and the integration notes, section Revision 3 of the derivative
   * - L1
     - serious
     - The plan clocked each SRAM through an ``ICGx2``, the master of the
       block's other gates, and the resizer never changes an ICG master.
       Facing bank clock pins lie across 8 um pin channels without rows, so a gate
       stands tens of um from its pin (the nearest leaf drivers were 18 to
       63 um away in run 006) and drives about 32 fF, about 100 ps at SS,
       twice the delay of 1.1's SRAM leaf buffer. As a leaf sink a bank pin
       arrives near 350 to 377 ps, over the insertion cap, with skew over
       100 ps. Balanced into the register spread, the SRAM inputs need 218
       hold buffers against 109 (run 016), and held to 1.1's arrival the tap
       moves up two levels and skew passes 80 ps (runs 010 and 015). The
       plan also gave the read mux as the reason for the early arrival,
       though the read data keeps more than 230 ps of setup slack.
     - The gate is ``ICGx5`` in LVT, fixed in the wrapper. Like ``ICGx4DC``
       it takes 48 to 53 ps at SS (40 ps slew into 23 fF) against 48 ps for
       ``BUFx8``, and it is the smaller of the two. It is fixed at the row
       site nearest its pin and takes the place of the SRAM's leaf buffer.
       The clock tree stage takes out the buffers that the tree builder puts
       beside a gate and feeds each gate from the net that feeds the leaf
       buffers, so that the SRAM pins lead the registers, for hold at the
       SRAM inputs. Where that window is not held, the run record gives the
       hold buffers that it costs.
     - The clock-tree check at SS and FF through the gates, the floorplan
       check of the gates' distance, and the hold buffers by class against
       1.1 in run 027 (the window is held for six of the ten pins, 221 hold
       buffers at the SRAM inputs against 109)
   * - L2
     - serious
     - The clock tree stage walks up from each SRAM's clock net to its branch
       through each driver's ``A`` pin. A gate in front of the SRAM has
       ``CLK``, ``ENA``, ``SE`` and ``GCLK`` pins and no ``A``, so the walk
       finds no input and the stage stops with a Tcl error, whatever the
       lift setting, and again in its report loop. CI stops at global
       placement, so the fault would first show in a full build.
     - The walk passes a gate's ``CLK`` pin as it passes a buffer's ``A``
       pin, and a gate is lifted from the leaf net on which the tree builder
       hangs it.
     - The clock tree stage of the low-power build in the flow (``make lp``,
       run 027) and its clock-tree check
   * - L3
     - minor
     - The planned monitor compared the gate's enable with the macro's
       ``ce_in``, which are one net, so it could never fail and no mutant of
       the enable logic sets them apart. The netlists are flat, so a bound
       monitor has nothing to bind to there, and the sign-off bench does not
       reach inside the design.
     - The power check holds each SRAM's power in the sign-off power run's
       per-instance figures to its leakage, its assumed 1.5 mW and the clock
       energy of its accesses in the workload. A surviving mutant that holds
       a gate open is listed in the testbench notes with this check.
     - The power check on the routed netlist (``make lp-power-check``), and
       its failure on a copy with one gate held open
       (``make lp-power-fault``)

A histogram readback of a word whose update is still in flight was also worked
through. The same-bin bypass returns the in-flight count, so it needs no
change.
