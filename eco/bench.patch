diff -ruN -x '*.hex' -x __pycache__ a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -6,7 +6,9 @@
 parameters, and compares every result and every readback value with the
 expected values that ``tests/gen_cases.py`` writes from the reference model.
 Each run is chosen by a plusarg and ends with ``BENCH PASS`` or
-``BENCH FAIL``.
+``BENCH FAIL``. The bench reads the case files from the folder that the define
+``ALOFI_CASE_DIR`` names, by default ``build/eco/src/tests/cases/``, where make
+places the patched copy of the sources.
 
 ==================  =============================================================
 Run                 What it covers
@@ -39,10 +41,11 @@
 ``reset_both``      both resets together from a random start state, likewise
 ``saturation``      saturated TIE on one pattern and its DDJ sum, UI counts
                     that need all 32 bits, on both sides of the PLL's restart
-                    threshold
+                    threshold, the saturation flags and the revision in ID
 ``commands``        START, STOP and CLEAR in mid-traffic, a stopped
-                    acquisition followed by one with a new configuration, and
-                    START while four channels stream at one record per cycle
+                    acquisition followed by one with a new configuration,
+                    START while four channels stream at one record per cycle,
+                    and the saturation flag of segments that STOP closes
 ==================  =============================================================
 
 Synchronizer settling
@@ -181,6 +184,116 @@
        the domain's reset ends.
      - A ring node whose readback requester ignored the ``clk`` domain's reset,
        so that its request stayed high through it (``reset_clk``).
+   * - Saturation flags
+     - ``saturation``, ``commands``
+     - Status index 2 is read with indices 3 and 127 after every block of
+       ``saturation``, and all three words must match the model. The flags
+       must be set for the channels that saturated, kept through a
+       ``ring_rst_n`` and through traffic that does not saturate, and cleared
+       by START and by ``rst_n``. A PLL block whose backward passes saturate
+       while its forward passes do not must leave them at 0. In ``commands``
+       the flag of a channel that starts 40 ns late must be set once STOP has
+       closed its open segments, and cleared by the next START.
+     - Copies of the RTL with one fault each, listed in section Saturation
+       flags.
+   * - Flags during a block
+     - ``saturation``
+     - The bench reads the flags throughout a block in which channel 2 leaves
+       saturation and channel 3 enters it. No flag may clear or go beyond the
+       block's final flags, and every channel whose saturated TIE left the
+       port before the readback was requested must be flagged. At least one
+       read must fall between the two channels' jumps.
+     - As above.
+   * - Revision in ID
+     - ``saturation``, ``commands``, ``ring``, after each ``ring_rst_n``
+     - ID must read 0x71E0_02_04. The first two runs and ``ring`` take the
+       value from the generator, and the reset runs from the bench.
+     - A copy of the RTL at revision 1.
+
+Saturation flags
+----------------
+
+In the reference mode TIE keeps the offset of a channel's first edge, because
+every later count is rounded from the edge's own interval. The ``saturation``
+run therefore measures its flag block against a period 0.5% above the UI that
+the reciprocal gives. An interval of exactly 8 us then counts 80,000 UI and
+moves TIE by -40 ns, which takes channel 2 from its late start back to the
+clock and channel 3 from the clock into negative saturation. The backward
+block starts the PLL at twice its UI with *kp* = 3 and *ki* = 6, so that 25 to
+32 backward steps of each channel saturate and no forward result comes within
+1 ns of a limit.
+
+Each check was seen to fail on a copy of the RTL with one fault, built outside
+the repository. Flag values are given in hexadecimal, as RB_DATA2, RB_DATA1
+and RB_DATA0 where all three are shown.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 40 60
+
+   * - Fault
+     - Failure
+   * - START leaves the flags set
+     - ``saturation`` read b after the second START and its block, expected
+       0, and later flags beyond the final ones during the flag block.
+       ``commands`` read 8 after the last START.
+   * - Flags without reset, and the state clear that follows ``rst_n`` skips
+       them
+     - ``saturation`` read c after ``rst_n``, expected 0.
+   * - Flags cleared by a ``ring_rst_n`` until the next START
+     - ``saturation`` read 0 after the ring reset, expected a.
+   * - Backward results set the flags
+     - ``saturation`` read f after the first block, expected b, because
+       channel 2 was flagged by backward reads that the reference mode does
+       not use. After the backward block it read f, expected 0.
+   * - ID at revision 1
+     - ``ID 71e00104, expected 71e00204`` in ``saturation``, ``commands`` and
+       ``ring``. ``first access after ring reset read ID 71e00104`` in
+       ``reset_ring``, ``reset_both`` and ``saturation``. ``ID reads
+       71e00102`` and ``71e00103`` in the bench at two and three channels.
+   * - Channel *c* flagged in bit *c* XOR 1
+     - ``saturation`` read 7 after the first block, expected b. ``commands``
+       read 4, expected 8.
+   * - Flag that follows the latest result of its channel
+     - ``flags 0000 without 0100, whose saturated TIE had left the port``
+       during the flag block. It then read 8, expected c, after that block
+       and again after the block that does not saturate.
+   * - Flag cleared by its own readback
+     - ``saturation`` read 0 after the ring reset, expected a, because the
+       block before had read the flags. During the flag block it gave
+       ``flags 0000 after 0100: a flag cleared``.
+   * - Flag set 2,000 cycles after its result
+     - ``flags 0000 without 0100, whose saturated TIE had left the port``.
+       ``commands`` read 0 after STOP, expected 8.
+   * - Flags shown only while the replay unit is idle
+     - ``flags never read between the jumps of the two channels``, after the
+       port check had failed in every read. This message was seen with the
+       error limit of ``alofi_tb_pkg`` raised, since the run otherwise stops
+       after ten errors.
+   * - Status index 3 decoded as index 2
+     - ``readback 3003: got 00000000 00000000 0000000b, expected 00000000
+       00000000 00000000``.
+   * - Every status index above 2 reads the flags
+     - Index 3 and index 127 (``307f``) read b, expected 0.
+   * - RB_DATA1 of index 2 repeats the flags
+     - ``readback 3002: got 00000000 0000000b 0000000b``, and ``flags read
+       00000000 00000004 00000004 during block 4``.
+   * - RB_DATA2 of index 2 repeats the flags
+     - ``readback 3002: got 0000000b 00000000 0000000b``.
+
+Removing only the ``rst_n`` term of the flag register changes nothing that the
+bench can see, because the state clear that follows ``rst_n`` clears the flags
+as START does, and readback requests wait for that clear.
+
+Two more faults pass the bench and stay listed as misses. A flag set that
+ignores the valid bit of edge 12 showed no difference, because an empty slot
+carries the tag and overflow bit of the last edge, whose flag is already set.
+The outcome of a readback answered in the very cycle of a flag update
+(interface specification, section Requests that meet) is not aimed at, since
+the ring cannot place a readback on one ``clk`` cycle. No START is written
+while a saturating channel streams, so the claim that no result is in flight
+at the clear rests on the replay unit's idle wait, which the ``commands`` run
+covers for unsaturated traffic.
 
 Bench at two and three channels
 -------------------------------
@@ -225,12 +338,18 @@
        each absent channel among them. The run prints ``FIGURE
        edges_per_kcycle_per_channel`` as the ``workload`` run does, and fails
        below 245.
+   * - Late channels
+     - 60 records of every channel in the reference mode, each channel but
+       channel 0 starting 40 ns late, so that the present ones saturate. Status
+       indices 0 and 2 to 127 must match the model, which flags the present
+       late channels only, and the absent channels' bits must read 0.
 
 After each block the drop counter must equal the number of absent records
-that the pins have taken since reset. Both runs pass on the frozen RTL with
+that the pins have taken since reset, and ID must read revision 0x02 with the
+channel count. Both runs pass on the frozen RTL with
 250.0 edges per 1,000 cycles on every channel, which is 500 for the block at
-two channels and 750 at three. The bench was seen to fail on four copies of
-the RTL with one fault each, built outside the repository.
+two channels and 750 at three. The bench was seen to fail on the copies
+of the RTL below, with one fault each, built outside the repository.
 
 .. list-table::
    :header-rows: 1
@@ -249,6 +368,13 @@
    * - 6 result credits in place of 18
      - The workload reached 187.7 edges per 1,000 cycles per channel at two
        channels and 142.9 at three.
+   * - Absent channels' flag bits that mirror the present ones
+     - At two channels status index 2 read a, expected 2. At three channels
+       bit 3 mirrors channel 0, which does not saturate, and the run passed.
+   * - Status index decoded from its two low bits
+     - Index 4 read the drop counter (12c at two channels), and later indices
+       such as 6 the flags. The main testbench passed, since its indices 3
+       and 127 still read 0.
 
 Own checks
 ----------
@@ -294,6 +420,9 @@
   eight land before CONFIGURED rises, and the run fails if none does.
 - After a clear in mid-traffic, the bins next to the clear's edge are checked
   against bounds, because updates in flight at the clear may or may not count.
+- The bench orders the flags against the result port only. That a snapshot
+  taken in the cycle of a flag update shows the old flags cannot be aimed at
+  from the ring, and no START is written while a saturating channel streams.
 - Two mutants of the default draw survive. Inverting the hold tag that bank
   5 gives its forward reads after the first changes nothing, because only
   first forward edges and backward edges read that tag. Setting the reset
diff -ruN -x '*.hex' -x __pycache__ a/tb/alofi_channels_tb.sv b/tb/alofi_channels_tb.sv
--- a/tb/alofi_channels_tb.sv
+++ b/tb/alofi_channels_tb.sv
@@ -426,7 +426,7 @@
     // Check the channel count in ID
     u_ring.read_reg(REG_ID, value);
     note($sformatf("ID %h", value));
-    if (value !== {16'h71E0, 8'h01, 8'(NUM_CHANNELS)}) fail($sformatf("ID reads %h", value));
+    if (value !== {16'h71E0, 8'h02, 8'(NUM_CHANNELS)}) fail($sformatf("ID reads %h", value));
 
     // Configure with every enable bit set, so that absence alone drops
     for (int index = 0; index < 8; index++) u_ring.write_reg(CONFIG_OFFSETS[index], configs[index]);
@@ -442,6 +442,13 @@
     test_workload(2);
     check_group(2);
 
+    // Saturate the present channels but channel 0, with the absent ones' records as late
+    for (int index = 0; index < 8; index++) u_ring.write_reg(CONFIG_OFFSETS[index], configs[8 + index]);
+    start_acquisition();
+    note($sformatf("configured with CTRL %h and running", configs[8]));
+    run_block(3);
+    check_group(3);
+
     repeat (20) @(posedge ring_clk);
     if (u_check.pending() != 0) fail($sformatf("%0d results never arrived", u_check.pending()));
     note($sformatf("%0d results for absent channels, %0d records for absent channels dropped", absent_results,
diff -ruN -x '*.hex' -x __pycache__ a/tb/alofi_tie_tb.sv b/tb/alofi_tie_tb.sv
--- a/tb/alofi_tie_tb.sv
+++ b/tb/alofi_tie_tb.sv
@@ -1,5 +1,9 @@
 // Alofi-TIE top-level testbench
 
+`ifndef ALOFI_CASE_DIR
+`define ALOFI_CASE_DIR "build/eco/src/tests/cases/"
+`endif
+
 module alofi_tie_tb;
   timeunit 1ns;
   timeprecision 1ps;
@@ -239,7 +243,7 @@
 
   task automatic load_case();
     string base;
-    base = {"tests/cases/", test_name};
+    base = {`ALOFI_CASE_DIR, test_name};
     u_source.load({base, "_records.hex"});
     u_check.load({base, "_results.hex"});
     for (int index = 0; index < MAX_CONFIG_WORDS; index++) configs[index] = 'x;
@@ -424,7 +428,7 @@
   endtask
 
   function automatic logic [31:0] params_id();
-    return {16'h71E0, 8'h01, 8'(NUM_CHANNELS)};
+    return {16'h71E0, 8'h02, 8'(NUM_CHANNELS)};
   endfunction
 
   task automatic power_on(bit random_start);
@@ -1420,6 +1424,7 @@
 
   // Saturate TIE, and take UI counts of up to 32 bits with reciprocals near 2^32
   task automatic test_saturation();
+    check_id();
     bring_up(0, 1'b1);
     run_block(0);
     check_group(0);
@@ -1428,11 +1433,98 @@
       run_block(set);
       check_group(set);
     end
+
+    // Hold the flags through a ring reset, then clear them with START
+    note("ring_rst_n with flags set");
+    reset_pulse(1'b0, 1'b1);
+    check_group(4);
+    bring_up(4, 1'b0);
+    check_group(5);
+
+    // Take channel 2 out of saturation and channel 3 into it, then send traffic that does not saturate
+    watch_flags(4, 6);
+    check_group(6);
+    run_block(5);
+    check_group(7);
+
+    // Clear the flags with rst_n
+    note("rst_n with flags set");
+    reset_pulse(1'b1, 1'b0);
+    settle();
+    check_group(8);
+
+    // Saturate the backward pass alone
+    bring_up(5, 1'b0);
+    run_block(6);
+    check_group(9);
+  endtask
+
+  // Check the revision and channel count in ID
+  task automatic check_id();
+    logic [31:0] value;
+    u_ring.read_reg(REG_ID, value);
+    note($sformatf("ID %h", value));
+    if (value !== params[0]) fail($sformatf("ID %h, expected %h", value, params[0]));
+  endtask
+
+  // Note each channel whose TIE left the port at either limit. The generator
+  // keeps unsaturated TIE well inside the limits in the blocks that use this.
+  logic [3:0] port_saturated = '0;
+
+  always @(posedge clk) begin
+    if (res_tvalid === 1'b1 && res_tready === 1'b1 &&
+        (res_tdata[31:0] === 32'h7FFF_FFFF || res_tdata[31:0] === 32'h8000_0000)) begin
+      port_saturated[res_tid] = 1'b1;
+    end
+  end
+
+  // Read the flags while a block runs. Each read must keep the flags read before it,
+  // show no flag beyond the block's final ones, and show the flag of each channel
+  // whose saturated TIE left the port before the readback was requested.
+  task automatic watch_flags(int number, int group);
+    logic [31:0] data [3];
+    logic [3:0] final_flags;
+    logic [3:0] seen;
+    logic [3:0] at_port;
+    int index;
+    int reads;
+    int partial;
+    index = find_readback(group, selector(RB_STATUS, 0, 2));
+    if (index < 0) fatal($sformatf("no expected flags in group %0d", group));
+    final_flags = readbacks[index][3:0];
+    seen = '0;
+    reads = 0;
+    partial = 0;
+    port_saturated = '0;
+    start_block(number);
+    while (!u_source.finished || u_check.pending() != 0) begin
+      at_port = port_saturated;
+      readback(selector(RB_STATUS, 0, 2), data);
+      reads++;
+      if ({data[2], data[1], data[0][31:4]} !== '0) begin
+        fail($sformatf("flags read %h %h %h during block %0d", data[2], data[1], data[0], number));
+      end
+      if ((data[0][3:0] & seen) !== seen) fail($sformatf("flags %b after %b: a flag cleared", data[0][3:0], seen));
+      if ((data[0][3:0] & ~final_flags) !== 4'b0) begin
+        fail($sformatf("flags %b beyond the final %b", data[0][3:0], final_flags));
+      end
+      if ((data[0][3:0] & at_port) !== at_port) begin
+        fail($sformatf("flags %b without %b, whose saturated TIE had left the port", data[0][3:0], at_port));
+      end
+      if (data[0][3:0] !== 4'b0 && data[0][3:0] !== final_flags) partial++;
+      seen = data[0][3:0];
+    end
+    note($sformatf("block %0d: flags read %0d times during the block, %0d of them between the jumps, last %b", number,
+                   reads, partial, seen));
+    if (partial == 0) fail("flags never read between the jumps of the two channels");
+    wait_block(number);
+    note($sformatf("block %0d: all %0d results matched", number, u_check.block_results(number)));
   endtask
 
   // Issue STOP, START and CLEAR
   task automatic test_commands();
     logic [31:0] status;
+    check_id();
     bring_up(0, 1'b0);
 
     start_block(0);
@@ -1481,6 +1573,22 @@
 
     stop_and_restart(8, 9);
     start_in_stream(10, 11);
+
+    // Close open segments of a saturating channel with STOP, then clear its flag with START
+    bring_up(6, 1'b0);
+    start_block(12);
+    while (!u_source.finished) @(posedge clk);
+    repeat (64) @(posedge clk);
+    if (u_check.pending() != u_check.block_results(12)) fail("results before the open segments were closed");
+    command(CMD_STOP);
+    settle();
+    wait_block(12);
+    note("STOP replayed the open segments of the late channel");
+    check_group(9);
+    command(CMD_START);
+    settle();
+    wait_state(STATE_RUNNING);
+    check_group(10);
   endtask
 
   // Write START while every channel streams at one record per cycle, and CTRL = 0 on the
diff -ruN -x '*.hex' -x __pycache__ a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -25,6 +25,13 @@
 * Two blocks of the ``saturation`` case mix long intervals into short ones,
   with a reciprocal near 2^32, so that the UI count needs all 32 bits. Each
   long interval lies one unit below or at a rounding point.
+* The flag blocks of ``saturation`` measure against a period 0.5% above the
+  UI that the reciprocal gives. Channel 2 starts 40 ns late, and an interval
+  of exactly 8 us brings it back to the clock after 20 edges and takes channel
+  3 into negative saturation after 300. The last block starts the PLL at twice
+  its UI, so that only its backward passes saturate.
+* The last block of ``commands`` starts channel 3 40 ns late in the
+  reference mode, with every segment left open.
 
 The generator checks the shape of each of these blocks and stops with an error
 when the model's results do not show it.
@@ -55,7 +62,8 @@
        bench read just before a clear. A check of ``FF`` ends the file.
    * - ``NAME_params.hex``
      - Values that one run needs: the offset channel and its TIE limit for
-       ``pll_offset``, the ID value for ``ring``.
+       ``pll_offset``, the ID value for ``ring``, ``saturation`` and
+       ``commands``.
 
 The bench runs the blocks and readback groups of a case in the order that the
 generator wrote them. Each case function in the generator and the task of the
diff -ruN -x '*.hex' -x __pycache__ a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -24,6 +24,8 @@
 CHECK_EXACT = 0
 CHECK_AT_MOST = 1
 
+TIE_LIMITS = (-(1 << 31), (1 << 31) - 1)
+
 
 def jitter_gauss(sigma):
     def draw(rng):
@@ -187,6 +189,13 @@
             for pattern in range(model.PATTERNS):
                 self.expect(group, RB_DDJ, channel, pattern)
 
+    def expect_flags(self, group, channel=0):
+        for index in (2, 3, 127):
+            self.expect(group, RB_STATUS, channel, index)
+
+    def flags(self):
+        return self.alofi.readback(RB_STATUS, 0, 2)[0]
+
     # Write the case files
     def write(self, directory, seed):
         header = f"// generated by tests/gen_cases.py --seed {seed}, case {self.name}; do not edit\n"
@@ -226,6 +235,10 @@
 
 
 # Build common configurations and streams
+def id_value(channels=CHANNELS):
+    return (model.ID_CODE << 16) | (model.ID_VERSION << 8) | channels
+
+
 def nominal_ui(rng):
     return round(rng.uniform(100.0, 200.0), 3)
 
@@ -649,7 +662,7 @@
         case.expect(group, RB_STATUS, 2, index)
     case.expect(group, RB_DDJ, 0, 8 + 5)
     case.expect(group, RB_DDJ, 1, 120 + 2)
-    case.params = [0x71E00100 | CHANNELS]
+    case.params = [id_value()]
 
     # Take CLEAR and START written on consecutive ring cycles, then run the same configuration
     case.clear()
@@ -850,6 +863,7 @@
     for channel in range(CHANNELS):
         for word in (0, 64, 127):
             case.expect(group, RB_HIST, channel, word)
+    case.expect_flags(group)
 
     long_ui = 25000.0
     case.config(pll_config(long_ui))
@@ -861,6 +875,7 @@
     case.block(streams, order="round")
     group = case.group()
     case.expect_sums(group)
+    case.expect_flags(group, channel=1)
 
     # Take long intervals with reciprocals near 2^32, so that the UI count needs all 32 bits,
     # each one unit below or at a rounding point. Counts of 255 still step the PLL and
@@ -897,9 +912,116 @@
         group = case.group()
         case.expect_sums(group)
         case.expect_ddj(group)
+        case.expect_flags(group, channel=group)
+    case.log.append(f"flags {case.flags():04b} after the reciprocals near 2^32")
+    add_saturation_flags(case)
     return case
 
 
+# Step each channel into and out of saturation, then clear the flags with START and rst_n
+def add_saturation_flags(case):
+    rng = case.rng
+    case.params = [id_value()]
+
+    # Keep the flags through a ring reset
+    group = case.group()
+    case.expect_flags(group)
+
+    # Measure against a period 0.5% above the UI that the reciprocal gives. An interval
+    # of exactly 8 us then counts 80,000 UI and moves TIE by -40 ns, which takes channel
+    # 2 from its late start back to the clock and channel 3 from the clock to saturation.
+    period = 100.5
+    start = 5.0e5
+    jump = 8.0e6
+    case.config(model.Config(enable=0xF, ref=1, recip=round(2**32 / 100.0), phase0=round(start * 2**32),
+                             period0=round(period * 2**24), shift=16))
+    case.start()
+    group = case.group()
+    case.expect_flags(group)
+
+    lengths = [256, 256]
+    jumps = {2: 20, 3: 300}
+    sources = []
+    streams = {}
+    for channel in range(CHANNELS):
+        late = 40000.0 if channel == 2 else 0.0
+        source = SerialSource(rng, period, start + late, jitter_gauss(0.7))
+        edges = source.edges_from_start(jumps.get(channel, sum(lengths)))
+        if channel in jumps:
+            run = round(jump / period)
+            source.start_ps += jump - run * period
+            edges += [source.edge(run=run)] + source.edges(sum(lengths) - len(edges) - 1)
+        sources.append(source)
+        streams[channel] = with_last(edges, lengths, last_on_full=True)
+    number = case.block(streams, order="round")
+    ties = {channel: [r.tie for n, c, r in case.results if n == number and c == channel] for channel in range(CHANNELS)}
+    for channel in range(CHANNELS):
+        position = jumps.get(channel, sum(lengths))
+        before = set(ties[channel][:position])
+        after = set(ties[channel][position:])
+        assert (before == {TIE_LIMITS[1]}) == (channel == 2), f"saturation: channel {channel} before its jump"
+        assert (after == {TIE_LIMITS[0]}) == (channel == 3), f"saturation: channel {channel} after its jump"
+        assert all(abs(tie) < 1000 * PS for tie in (after if channel == 2 else before)), \
+            f"saturation: channel {channel} off the clock"
+    assert case.flags() == 0b1100, f"saturation: flags {case.flags():04b} after the jumps"
+    group = case.group()
+    case.expect_flags(group)
+    case.expect_sums(group, channels=[2, 3])
+
+    # Send traffic that does not saturate, channel 2 included
+    streams = {}
+    for channel in range(3):
+        streams[channel] = with_last(sources[channel].edges(100), [100])
+    number = case.block(streams, order="round")
+    worst = max(abs(r.tie) for n, c, r in case.results if n == number)
+    assert worst < 1000 * PS, f"saturation: TIE {worst / PS:.1f} ps in the held block"
+    group = case.group()
+    case.expect_flags(group, channel=3)
+
+    # Clear the flags with rst_n
+    case.start()
+    group = case.group()
+    case.expect_flags(group)
+
+    # Saturate only the backward pass. The period starts at twice the UI, and the gains
+    # pull it in before the forward pass.
+    long_ui = 25000.0
+    case.config(model.Config(enable=0xF, ref=0, recip=round(2**32 / long_ui), kp=3, ki=6, phase0=0,
+                             period0=round(2 * long_ui * 2**24), shift=16))
+    case.start()
+    streams = {}
+    backward = {}
+    for channel in range(CHANNELS):
+        source = SerialSource(rng, long_ui * (1 + (channel - 1.5) * 0.001), 2.0e6, jitter_gauss(5.0))
+        streams[channel] = with_last(source.edges(256), [256], last_on_full=True)
+        backward[channel] = backward_saturated(case.alofi, channel, streams[channel])
+    number = case.block(streams, order="round")
+    worst = max(abs(r.tie) for n, c, r in case.results if n == number)
+    assert min(backward.values()) > 0 and worst < 1000 * PS and case.flags() == 0, \
+        "saturation: the backward pass does not saturate alone"
+    case.log.append("backward pass saturated " + ", ".join(f"{count} times on channel {channel}"
+                                                             for channel, count in backward.items()) +
+                    f", worst forward TIE {worst / PS:.1f} ps")
+    group = case.group()
+    case.expect_flags(group)
+    case.expect_sums(group, channels=[0])
+
+
+def backward_saturated(alofi, channel, stream):
+    """Count the saturated backward steps of one segment, on a copy of the model."""
+    probe = copy.deepcopy(alofi)
+    state = probe.channels[channel]
+    records = [(time, polarity) for time, polarity, _ in stream]
+    count = 0
+    previous = None
+    for position, (time, _) in enumerate(reversed(records)):
+        steps = 0 if position == 0 else model.ui_count(previous - time, probe.config.recip)
+        tie, _ = probe.clock_step(state, time, steps, forward=False, first=position == 0)
+        count += tie in TIE_LIMITS
+        previous = time
+    return count
+
+
 # Close open segments with STOP and START, then CLEAR
 def case_commands(seed):
     case = Case("commands", seed)
@@ -1046,6 +1168,27 @@
     case.expect_ddj(group, channels=[1])
     for channel in range(CHANNELS):
         case.expect(group, RB_LSQ, channel, 5)
+
+    # Leave segments open with channel 3 starting 40 ns late, close them with STOP, then
+    # clear the flag with START
+    case.params = [id_value()]
+    late_ui = nominal_ui(rng)
+    late_start = 4.0e6
+    case.config(ref_config(late_ui, late_ui, late_start))
+    case.start()
+    streams = {}
+    for channel in range(CHANNELS):
+        source = SerialSource(rng, late_ui, late_start + (40000.0 if channel == 3 else 0.0), jitter_gauss(0.7))
+        streams[channel] = [(time, polarity, False) for time, polarity in source.edges_from_start(100)]
+    number = case.block(streams, order="round", close=True)
+    saturated = {c for n, c, r in case.results if n == number and r.tie in TIE_LIMITS}
+    assert saturated == {3} and case.flags() == 0b1000, f"commands: channels {saturated} saturated"
+    group = case.group()
+    case.expect_flags(group)
+    case.expect(group, RB_LSQ, 3, 0)
+    case.start()
+    group = case.group()
+    case.expect_flags(group)
     return case
 
 
diff -ruN -x '*.hex' -x __pycache__ a/tests/gen_channel_cases.py b/tests/gen_channel_cases.py
--- a/tests/gen_channel_cases.py
+++ b/tests/gen_channel_cases.py
@@ -115,6 +115,24 @@
     for channel in case.absent:
         for index in range(6):
             case.expect(group, RB_LSQ, channel, index)
+
+    # Start every channel but channel 0 40 ns late in the reference mode, absent ones included
+    late_ui = nominal_ui(rng)
+    late_start = 6.0e5
+    case.config(gen_cases.ref_config(late_ui, late_ui, late_start))
+    case.start()
+    streams = {}
+    for channel in range(SLOTS):
+        source = SerialSource(rng, late_ui, late_start + (40000.0 if channel else 0.0), jitter_gauss(0.7))
+        edges = source.edges_from_start(60)
+        streams[channel] = with_last(edges, [60]) if channel in case.present else [(*edge, False) for edge in edges]
+    case.block(streams, order="round")
+    assert case.flags() == (1 << channels) - 2, f"channels: flags {case.flags():04b}"
+    group = case.group()
+    for index in range(INDICES):
+        if index != 1:
+            case.expect(group, RB_STATUS, index % SLOTS, index)
+    case.expect(group, RB_LSQ, 1, 0)
     return case
 
 
