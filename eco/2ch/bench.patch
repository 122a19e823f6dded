diff -ruN -x '*.hex' -x __pycache__ a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -3,13 +3,14 @@
 
 The top-level testbench ``alofi_tie_tb`` drives the record stream, the result
 stream and the register ring of one ``alofi_tie_2ch`` with its default
-parameters, so every run sees two channels. It compares every result and every
-readback value with the expected values that ``tests/gen_cases.py`` writes from
-the reference model at two channels. Each run is chosen by a plusarg and ends
-with ``BENCH PASS`` or ``BENCH FAIL``. The bench reads the case files from the
-folder that the define ``ALOFI_CASE_DIR`` names, by default
-``build/2ch/src/tests/cases/``, where make places the derivative's copy of the
-sources.
+parameters, so every run sees two channels. The sources are those of revision
+3 of the derivative, which adds the rising-edge mode (CTRL bit 5, RISE). The
+bench compares every result and every readback value with the expected values
+that ``tests/gen_cases.py`` writes from the reference model at two channels.
+Each run is chosen by a plusarg and ends with ``BENCH PASS`` or ``BENCH FAIL``.
+The bench reads the case files from the folder that the define
+``ALOFI_CASE_DIR`` names, by default ``build/2ch_eco/src/tests/cases/``, where
+make places the copy of revision 3.
 
 Channels 0 and 1 carry the traffic. Records with ``rec_tid`` 2 or 3 are called
 absent below. They must be taken, dropped and counted, and every readback of
@@ -41,17 +42,21 @@
                     backward pass of a full segment while no credit is free
 ``drop``            records for disabled and absent channels in mid-traffic,
                     every word of channels 2 and 3 before any CLEAR, absent
-                    records back to back
-``ring``            every register over the ring, readback at another clock
-                    ratio, commands and configuration written on consecutive
-                    ring cycles, with settled ``ring_clk`` edges and absent
-                    records in the traffic
+                    records back to back, rising-edge acquisitions among
+                    disabled and absent channels, RISE changed with START,
+                    discarded records back to back while both banks are full
+``ring``            every register over the ring, RISE included, readback at
+                    another clock ratio, commands and configuration written
+                    on consecutive ring cycles, with settled ``ring_clk``
+                    edges and absent records in the traffic
 ``reset_clk``       ``rst_n`` alone in mid-traffic and in every cycle of the
                     handshakes, access in the first cycle after reset, a
                     readback written before CONFIGURED rises, a CLEAR written
-                    in reset, the port timeline edge by edge, with settled
-                    reset and ``ring_clk`` edges
-``reset_ring``      ``ring_rst_n`` alone, likewise
+                    in reset, the port timeline edge by edge, a reset in
+                    rising-edge traffic with a CTRL write that clears RISE,
+                    with settled reset and ``ring_clk`` edges
+``reset_ring``      ``ring_rst_n`` alone, likewise, also in rising-edge traffic
+                    and followed by a CTRL write that sets RISE
 ``reset_both``      both resets together from a random start state, likewise
 ``saturation``      saturated TIE on one pattern and its DDJ sum, UI counts
                     that need all 32 bits, on both sides of the PLL's restart
@@ -59,10 +64,156 @@
 ``commands``        START, STOP and CLEAR in mid-traffic, a readback during
                     the drain of a START, a stopped acquisition followed by
                     one with a new configuration, START while both channels
-                    stream at one record per cycle among absent records, and
-                    the saturation flag of segments that STOP closes
+                    stream at one record per cycle among absent records, the
+                    saturation flag of segments that STOP closes, and a
+                    rising-edge acquisition whose last records are falling
+                    edges with ``rec_tlast``
 ==================  =============================================================
 
+Rising-edge mode
+----------------
+
+With RISE set, the intake discards the falling-edge records of enabled
+channels 0 and 1 without counting them, and a discarded record with
+``rec_tlast`` closes its channel's partly filled segment. The model applies
+the same rule (``AlofiModel.intake``), so every result, sum, histogram word
+and drop count of the cases below is checked bit for bit, and
+``model/test_rising_edges.py`` tests the rule itself. Most of these blocks
+carry a clock whose falling edges are 5 to 11 ps late, with RECIP set for the
+clock period, and some carry random data. Each case was seen to fail on a copy
+of the revision 3 RTL with one fault, built outside the repository, and the
+failure column quotes the bench. Before the case of a disabled channel's
+``rec_tlast`` was added, the sign-off command's mutant check of revision 3
+left four survivors. Three are those of the derivative (section Known
+limits), and that case was written for the fourth.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 14 12 44 30
+
+   * - Case
+     - Run
+     - What it checks
+     - Seen to fail on
+   * - Rising edges of a mixed stream
+     - ``drop``
+     - Both channels send clocks in PLL mode with 40 records of each absent
+       channel among theirs. Channel 0 closes a segment of 101 rising edges
+       on a discarded record with ``rec_tlast`` and one of 200 on a kept one.
+       Channel 1 fills a segment and closes 25 more edges on a discarded
+       record at its end. A later acquisition does the same with random data
+       on both channels. Results, sums, DDJ words, time origin and the drop
+       counter must match the model.
+     - Intake that ignores RISE: ``channel 0 result 0: got tlast 0 TIE
+       00361e97 period 00f11af7, expected tlast 0 TIE 0000a959 period
+       00f196aa``. A snapshot without RISE failed in the same way.
+   * - Drop counter at RISE 1 and 0
+     - ``drop``
+     - Channel 1 is disabled for one block of the rising-edge acquisition,
+       so both polarities of its 200 records are counted and none of the 150
+       falling edges of channel 0. The next acquisition has RISE clear and
+       RECIP set for the half period with the same enables, so channel 0
+       keeps all 300 edges. RISE changes only with START, and CTRL must read
+       back each value. The drop counter must equal the model's count after
+       every block.
+     - A drop counter that also counts discarded records: ``readback 3000:
+       got 00000000 00000000 000004f7, expected 00000000 00000000 000002b2``.
+       RISE applied to disabled channels as well: ``readback 3000: got
+       00000000 00000000 0000028a``.
+   * - Discarded records at full rate
+     - ``drop``
+     - ``res_tready`` is held low once channel 0 has filled both banks with
+       512 rising edges. The 100 falling edges that follow must be taken at
+       one per cycle, and the last of them carries ``rec_tlast`` with no edge
+       kept since the last segment began, so it closes nothing. The rising
+       edge after them must wait for a bank, with two falling edges waiting
+       behind it and ``rec_tready`` low for 200 cycles. Once ``res_tready``
+       rises the block must match the model.
+     - A discarded record that waits for a bank as a kept one does: ``100
+       discarded records sent back to back, not taken at one per cycle``.
+   * - ``rec_tlast`` of a disabled channel
+     - ``drop``
+     - Channel 1 leaves 41 rising edges in an open segment, and CTRL then
+       disables it with RISE still set. Its next 30 records carry
+       ``rec_tlast`` on a rising and on a falling edge, and they must be
+       dropped and counted and close nothing, so no result of the open
+       segment may leave in the next 400 cycles. STOP must then close it,
+       with ``res_tlast`` on its 41st result.
+     - A mutant of the sign-off draw that closes the segment of any record
+       with ``rec_tlast``, kept, discarded or dropped, which survived the
+       cases above: ``block 10: 41 results of the disabled channel's open
+       segment before STOP``.
+   * - Last record a falling edge
+     - ``commands``
+     - Reference mode with RISE set, after CLEAR and START. Channel 0 sends
+       1,000 alternating records whose last is a falling edge with
+       ``rec_tlast``, so 500 rising edges are kept in segments of 256 and 244.
+       The second closes while the first is still replayed. Channel 1 fills a
+       segment with its 256th rising edge just before a falling edge with
+       ``rec_tlast``, which closes nothing, and ends like channel 0 after 44
+       more. No STOP is written. Every result must arrive, the last of each
+       channel with ``res_tlast``, and the state word must fall to running and
+       idle (bit 3 clear). The sums, DDJ words and time origin must match the
+       model, and so must the histogram words that hold the 800 kept edges
+       and one word on each side of them. The model's TIE stays within 3 ps
+       against clocks with 9 and 11 ps of distortion.
+     - A discarded ``rec_tlast`` that closes nothing: ``block 13: 288 results
+       never arrived after the last record, a falling edge with rec_tlast``.
+       A close that waits for the channel's other bank to empty failed in the
+       same way, and one that closes both channels' segments with ``channel 0
+       result 299: got tlast 1``.
+   * - CTRL and ID
+     - ``ring``, ``drop``, ``commands``, ``reset_ring``, after each
+       ``ring_rst_n``
+     - Each configuration register is written with random values, ones and
+       zeros, and CTRL must read back bits [5:0]. CTRL is written with 0x25,
+       which tells RISE from REF, and read at its four byte addresses. ID
+       must read 0x71E0_03_02.
+     - CTRL read without bit 5: ``register 004: wrote ffffffff, read
+       0000001f``. Bit 5 reading REF: ``wrote b36f44a4, read 00000004``. ID
+       at revision 2: ``ID 71e00202, expected 71e00302``.
+   * - ``ring_rst_n`` with RISE set
+     - ``reset_ring``
+     - Both channels stream random data with RISE set, and ``ring_rst_n``
+       falls for its minimum length after 100 results, with 2,051 of 3,200
+       records taken. CTRL must then read 0 and STATUS show RUN clear, while
+       the state word shows the ``clk`` domain running. That domain keeps RISE
+       until the next snapshot, so the 1,149 records taken after the reset
+       must still lose their falling edges, and every result and sum must
+       match the model.
+     - RISE without ``ring_rst_n`` in its reset: ``CTRL reads 00000020``. A
+       ``clk`` copy of RISE cleared while the ``clk`` domain sees the ring
+       domain in reset: ``channel 0 result 512`` differed.
+   * - CTRL write in the first cycle
+     - ``reset_ring``
+     - After a second ``ring_rst_n``, a CTRL write with RISE and both enables
+       is held on the pins from the release until the node serves it, which
+       it does at edge 4. CTRL must read it back, and once PENDING falls the
+       state word must read 0, because the write's snapshot carries RUN = 0.
+       The other registers and START follow, and a block of random data must
+       match the model with RISE set.
+     - RISE reset one ring cycle after the other registers: ``CTRL reads
+       00000003, expected 00000023``.
+   * - ``rst_n`` with RISE set
+     - ``reset_clk``
+     - Both channels stream random data with RISE set, and ``rst_n`` falls
+       for its minimum length after 400 of 1,000 results. CTRL is written
+       with RISE clear during the reset. The next block starts in the first
+       ``clk`` cycle after the reset, with records of channels 2 and 3 among
+       its own, and STATUS is read in the first ring cycle. The ``clk``
+       domain's copy of RISE has no reset, so only the snapshot after the
+       reset can clear it. Every edge of the next block must be kept, and
+       the sums, DDJ words, time origin, drop counter and CTRL must match.
+     - A ``clk`` copy of RISE that skips the first snapshot after a reset:
+       ``channel 1 result 0: got tlast 0 TIE ffff20bc period 00855678,
+       expected tlast 0 TIE ffff50e7 period 00855a13``.
+
+The first access after every ``ring_rst_n``, the ID read included, is held on
+the pins at every edge until the node serves it. The derivative's bench sent
+it again only at every second edge, so that it was served at edge 5, and the
+fault of the CTRL write above passed it. The failures quoted in the sections
+below were seen with the derivative's bench and show its ID.
+
 Absent channels
 ---------------
 
@@ -139,7 +290,7 @@
        too.
    * - Channel count in ID
      - ``ring``, ``saturation``, ``commands``, after each ``ring_rst_n``
-     - ID must read 0x71E0_02_02.
+     - ID must read 0x71E0_03_02.
      - A channel count of 4: ``ID 71e00204, expected 71e00202`` and ``first
        access after ring reset read ID 71e00204``.
 
@@ -305,7 +456,7 @@
      - As above.
    * - Revision in ID
      - ``saturation``, ``commands``, ``ring``, after each ``ring_rst_n``
-     - ID must read 0x71E0_02_02. The first two runs and ``ring`` take the
+     - ID must read 0x71E0_03_02. The first two runs and ``ring`` take the
        value from the generator, and the reset runs from the bench.
      - A copy of the RTL at revision 1.
    * - Readback in a drain
@@ -416,7 +567,7 @@
 bench against a netlist without parameters, so this bench is not listed in
 ``design.json`` and runs through make only::
 
-    make channel-bench BENCH_ROOT=build/2ch/src BENCH_RTL="..." CHANNEL_DIR=build/2ch/channels
+    make channel-bench BENCH_ROOT=build/2ch_eco/src BENCH_RTL="..." CHANNEL_DIR=build/2ch_eco/channels
 
 ``BENCH_RTL`` names the copy's RTL files and the simulation model of the
 128-word SRAM. Before each run, ``tests/gen_channel_cases.py`` writes the case
@@ -463,8 +614,8 @@
        late channels only, and the absent channels' bits must read 0.
 
 After each block the drop counter must equal the number of absent records
-that the pins have taken since reset, and ID must read revision 0x02 with the
-channel count. Both runs pass on the derivative's RTL with 250.0 edges per
+that the pins have taken since reset, and ID must read revision 0x03 with the
+channel count. Both runs pass on the RTL of revision 3 with 250.0 edges per
 1,000 cycles on every channel, which is 500 for the block at two channels and
 750 at three. The bench was seen to fail on the copies of the RTL of revision 2
 below, with one fault each, built outside the repository.
@@ -631,6 +782,16 @@
   ``rec_tid``. That an absent record is never held behind a channel whose
   banks are full is therefore not aimed at, only that absent records pass at
   one per cycle while banks are free.
+- The ``workload`` and ``backpressure`` runs keep RISE at 0, because the
+  intake monitor counts a channel's open segments from every ``rec_tlast``.
+  The throughput with RISE set is not measured, only that discarded records
+  pass at one per cycle while both banks of their channel are full.
+- A RISE change while records stream, and a discarded ``rec_tlast`` in the
+  cycle in which STOP or START closes every segment, are not aimed at, because
+  the ring cannot place a snapshot on one ``clk`` cycle. RISE changes only
+  between acquisitions, as the interface specification asks.
+- With RISE set the DDJ sums are checked against the model bit for bit,
+  although they have no data-dependent meaning there.
 - The ``drop`` run reads the histogram of channels 0 and 1 nowhere, because
   no CLEAR precedes its traffic and their SRAM words are undefined there.
 - The DDJ sums are checked above 32 bits, but no run is long enough to reach a
diff -ruN -x '*.hex' -x __pycache__ a/tb/alofi_channels_tb.sv b/tb/alofi_channels_tb.sv
--- a/tb/alofi_channels_tb.sv
+++ b/tb/alofi_channels_tb.sv
@@ -426,7 +426,7 @@
     // Check the channel count in ID
     u_ring.read_reg(REG_ID, value);
     note($sformatf("ID %h", value));
-    if (value !== {16'h71E0, 8'h02, 8'(NUM_CHANNELS)}) fail($sformatf("ID reads %h", value));
+    if (value !== {16'h71E0, 8'h03, 8'(NUM_CHANNELS)}) fail($sformatf("ID reads %h", value));
 
     // Configure with every enable bit set, so that absence alone drops
     for (int index = 0; index < 8; index++) u_ring.write_reg(CONFIG_OFFSETS[index], configs[index]);
diff -ruN -x '*.hex' -x __pycache__ a/tb/alofi_tb_pkg.sv b/tb/alofi_tb_pkg.sv
--- a/tb/alofi_tb_pkg.sv
+++ b/tb/alofi_tb_pkg.sv
@@ -40,7 +40,7 @@
   localparam int MAX_RECORDS = 16384;
   localparam int MAX_RESULTS = 16384;
   localparam int MAX_READBACKS = 1024;
-  localparam int MAX_CONFIG_WORDS = 64;
+  localparam int MAX_CONFIG_WORDS = 128;
   localparam int MAX_PARAMS = 16;
   localparam int END_MARK = 8'hFF;
   localparam int MAX_ERRORS = 10;
diff -ruN -x '*.hex' -x __pycache__ a/tb/alofi_tie_tb.sv b/tb/alofi_tie_tb.sv
--- a/tb/alofi_tie_tb.sv
+++ b/tb/alofi_tie_tb.sv
@@ -1,7 +1,7 @@
 // Alofi-TIE top-level testbench
 
 `ifndef ALOFI_CASE_DIR
-`define ALOFI_CASE_DIR "build/2ch/src/tests/cases/"
+`define ALOFI_CASE_DIR "build/2ch_eco/src/tests/cases/"
 `endif
 
 module alofi_tie_tb;
@@ -361,15 +361,24 @@
     end
   endtask
 
-  // Hold for the minimum length, then access each port in its first cycle
-  task automatic reset_pulse(bit main, bit ring, int next_block = -1, bit clear_inside = 1'b0);
+  // Hold for the minimum length, then access each port in its first cycle. With write_ctrl
+  // set, CTRL is written during a clk reset, or as the first access after a ring reset.
+  task automatic reset_pulse(bit main, bit ring, int next_block = -1, bit clear_inside = 1'b0,
+                             bit write_ctrl = 1'b0, logic [31:0] ctrl = 32'h0);
     int saved_percent;
     saved_percent = u_check.ready_percent;
     assert_resets(main, ring);
     if (main) u_check.ready_percent = 50;
     if (clear_inside) clear_in_reset();
-    hold_reset();
-    release_resets(main, ring, next_block, saved_percent);
+    if (write_ctrl && main) begin
+      fork
+        hold_reset();
+        ctrl_in_reset(ctrl);
+      join
+    end else begin
+      hold_reset();
+    end
+    release_resets(main, ring, next_block, saved_percent, write_ctrl && ring, ctrl);
   endtask
 
   // Hold a reset for the minimum length. The settled ring edges are not evenly
@@ -382,9 +391,11 @@
     join
   endtask
 
-  // Release, start the next block at once and read the ring in its first cycle
-  task automatic release_resets(bit main, bit ring, int next_block, int ready_percent);
+  // Release, start the next block at once and read or write the ring in its first cycle
+  task automatic release_resets(bit main, bit ring, int next_block, int ready_percent, bit ctrl_first = 1'b0,
+                                logic [31:0] ctrl = 32'h0);
     beat_t back;
+    int edges;
     if (!settle_resets) clear_of_edges();
     if (main) begin
       if (settle_resets) settle_edge(1'b0, 1'b1);
@@ -401,9 +412,15 @@
     if (ring) begin
       if (settle_resets) settle_edge(1'b1, 1'b1);
       ring_rst_n = 1'b1;
-      u_ring.transfer(u_ring.make_beat(1'b0, REG_ID, 32'h0), back, 1'b1);
-      if (back.data !== params_id()) begin
-        fail($sformatf("first access after ring reset read ID %h", back.data));
+      if (ctrl_first) begin
+        u_ring.transfer_held(u_ring.make_beat(1'b1, REG_CTRL, ctrl), back, edges);
+        note($sformatf("CTRL %h written from the first ring_clk edge after ring_rst_n, served at edge %0d", ctrl,
+                       edges));
+      end else begin
+        u_ring.transfer_held(u_ring.make_beat(1'b0, REG_ID, 32'h0), back, edges);
+        if (back.data !== params_id()) begin
+          fail($sformatf("first access after ring reset read ID %h", back.data));
+        end
       end
     end else if (main) begin
       u_ring.transfer(u_ring.make_beat(1'b0, REG_STATUS, 32'h0), back, 1'b1);
@@ -432,8 +449,15 @@
     note($sformatf("CLEAR written %0d clk cycles into rst_n", clk_low_edges));
   endtask
 
+  // Write CTRL while rst_n is low
+  task automatic ctrl_in_reset(logic [31:0] ctrl);
+    u_ring.write_reg(REG_CTRL, ctrl);
+    if (rst_n !== 1'b0) fatal("rst_n ended before the CTRL write was served");
+    note($sformatf("CTRL %h written %0d clk cycles into rst_n", ctrl, clk_low_edges));
+  endtask
+
   function automatic logic [31:0] params_id();
-    return {16'h71E0, 8'h02, 8'(NUM_CHANNELS)};
+    return {16'h71E0, 8'h03, 8'(NUM_CHANNELS)};
   endfunction
 
   task automatic power_on(bit random_start);
@@ -1009,10 +1033,91 @@
       fail($sformatf("%0d records of absent channels sent back to back, not taken at one per cycle", params[0]));
     end
     check_group(4);
+
+    // Sort rising-edge acquisitions. Channel 1 is disabled for block 6 within the acquisition
+    // of block 5, and RISE changes with the START of blocks 7 and 8.
+    for (int set = 4; set < 8; set++) begin
+      if (set == 5) begin
+        u_ring.write_reg(REG_CTRL, configs[8 * set]);
+        settle();
+      end else begin
+        bring_up(set, 1'b0);
+      end
+      check_ctrl(configs[8 * set]);
+      note($sformatf("RISE %b, channel enables %b, block %0d", configs[8 * set][5], configs[8 * set][3:0], set + 1));
+      run_block(set + 1);
+      check_group(set + 1);
+    end
+    discard_burst(9, 9);
+    disabled_last(10, 11, 8, 10);
+  endtask
+
+  // Disable channel 1 while its segment fills, then send it records with rec_tlast. They are
+  // dropped and counted, so the segment must stay open until STOP closes it.
+  task automatic disabled_last(int open_block, int dropped_block, int set, int group);
+    start_block(open_block);
+    while (!u_source.finished) @(posedge clk);
+    repeat (64) @(posedge clk);
+    u_ring.write_reg(REG_CTRL, configs[8 * set]);
+    settle();
+    check_ctrl(configs[8 * set]);
+    u_source.start(dropped_block);
+    while (!u_source.finished) @(posedge clk);
+    repeat (400) @(posedge clk);
+    if (u_check.pending() != u_check.block_results(open_block)) begin
+      fail($sformatf("block %0d: %0d results of the disabled channel's open segment before STOP", open_block,
+                     u_check.block_results(open_block) - u_check.pending()));
+    end
+    note($sformatf("block %0d: %0d records with rec_tlast dropped, the segment of channel 1 still open",
+                   dropped_block, u_source.accepted));
+    command(CMD_STOP);
+    settle();
+    wait_block(open_block);
+    if (!u_check.last_seen[1]) fail("channel 1: last result of the segment closed by STOP without res_tlast");
+    note($sformatf("block %0d: STOP closed the segment, all %0d results matched", open_block,
+                   u_check.block_results(open_block)));
+    check_group(group);
+  endtask
+
+  // Hold the results, so that channel 0 keeps both banks full, and take its discarded falling
+  // edges at one per cycle. The rising edge after them must wait for a bank, with the falling
+  // edges behind it.
+  task automatic discard_burst(int number, int group);
+    int full;
+    int burst;
+    int cycles;
+    full = int'(params[1]);
+    burst = int'(params[2]);
+    u_check.ready_percent = 0;
+    start_block(number);
+    cycles = 0;
+    while (u_source.accepted < full) begin
+      @(posedge clk);
+      #(clk_period * 0.2);
+      if (++cycles > 20 * full) fatal($sformatf("block %0d: %0d of %0d records taken", number, u_source.accepted, full));
+    end
+    cycles = 0;
+    while (u_source.accepted < full + burst) begin
+      @(posedge clk);
+      #(clk_period * 0.2);
+      if (++cycles > 4 * burst) break;
+    end
+    note($sformatf("intake: %0d discarded records of channel 0 in %0d cycles with both its banks full", burst, cycles));
+    if (cycles != burst) fail($sformatf("%0d discarded records sent back to back, not taken at one per cycle", burst));
+    repeat (200) @(posedge clk);
+    #(clk_period * 0.2);
+    if (u_source.accepted != full + burst + 2 || rec_tvalid !== 1'b1 || rec_tready !== 1'b0) begin
+      fail($sformatf("%0d records taken and rec_tready %b with a rising edge waiting for a bank", u_source.accepted,
+                     rec_tready));
+    end
+    u_check.ready_percent = 100;
+    wait_block(number);
+    note($sformatf("block %0d: all %0d results matched after the stall", number, u_check.block_results(number)));
+    check_group(group);
   endtask
 
   // Check the ring and every register
-  localparam logic [31:0] CONFIG_MASKS [8] = '{32'h1F, 32'hFFFF_FFFF, 32'h3F3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+  localparam logic [31:0] CONFIG_MASKS [8] = '{32'h3F, 32'hFFFF_FFFF, 32'h3F3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                                32'hFFFF_FFFF, 32'hFF, 32'h1F};
   localparam logic [11:0] UNMAPPED [6] = '{12'h02C, 12'h040, 12'h044, 12'h100, 12'h7FC, 12'hFFC};
 
@@ -1077,10 +1182,10 @@
       u_ring.read_reg(UNMAPPED[index], value);
       if (value !== 32'h0) fail($sformatf("unmapped offset %h reads %h", UNMAPPED[index], value));
     end
-    u_ring.write_reg(REG_CTRL, 32'h15);
+    u_ring.write_reg(REG_CTRL, 32'h25);
     for (int lane = 1; lane < 4; lane++) begin
       u_ring.read_reg(REG_CTRL + 12'(lane), value);
-      if (value !== 32'h15) fail($sformatf("CTRL at byte %0d reads %h", lane, value));
+      if (value !== 32'h25) fail($sformatf("CTRL at byte %0d reads %h", lane, value));
     end
     u_ring.write_reg(REG_RECIP + 12'h3, 32'h1234_5678);
     u_ring.read_reg(REG_RECIP, value);
@@ -1095,7 +1200,7 @@
     u_ring.transfer(u_ring.make_beat(1'b1, REG_CTRL, 32'h0A, RING_NODE, 1'b1), back);
     u_ring.transfer(u_ring.make_beat(1'b0, REG_CTRL, 32'hCAFE_F00D, RING_NODE, 1'b1), back);
     u_ring.read_reg(REG_CTRL, value);
-    if (value !== 32'h15) fail($sformatf("CTRL %h after beats it must not serve", value));
+    if (value !== 32'h25) fail($sformatf("CTRL %h after beats it must not serve", value));
 
     // Serve beats on consecutive cycles
     burst = {u_ring.make_beat(1'b1, REG_CTRL, 32'h0A), u_ring.make_beat(1'b0, REG_CTRL, 32'h0),
@@ -1159,6 +1264,15 @@
     check_group(3);
   endtask
 
+  // Read CTRL, RISE included
+  task automatic check_ctrl(logic [31:0] expected);
+    logic [31:0] value;
+    u_ring.read_reg(REG_CTRL, value);
+    if (value !== (expected & CONFIG_MASKS[0])) begin
+      fail($sformatf("CTRL reads %h, expected %h", value, expected & CONFIG_MASKS[0]));
+    end
+  endtask
+
   task automatic send_acknowledged(beat_t burst [$], string what);
     logic [31:0] replies [$];
     bit acked [$];
@@ -1306,6 +1420,19 @@
 
     reset_timeline(5, 6, 7);
     check_group(5);
+
+    // Reset in mid-traffic with RISE = 1 and clear RISE during the reset. The clk domain's copy
+    // has no reset, so only the snapshot after the reset can clear it.
+    bring_up(2, 1'b0);
+    start_block(8);
+    wait_results(2 * u_check.block_results(8) / 5);
+    note($sformatf("rst_n with RISE = 1 in mid-traffic after %0d of %0d results", u_check.received[0] + u_check.received[1],
+                   u_check.block_results(8)));
+    reset_pulse(1'b1, 1'b0, 9, 1'b0, 1'b1, configs[8 * 3]);
+    wait_block(9);
+    note("block 9 matched with every edge kept after the reset");
+    check_ctrl(configs[8 * 3]);
+    check_group(6);
   endtask
 
   // Follow rec_tready and res_tvalid edge by edge after rst_n falls, with one block's
@@ -1451,6 +1578,53 @@
       bring_up(config_set, 1'b0);
     end
     note($sformatf("ring_rst_n at each of %0d ring cycles of a readback", limit + 1));
+
+    ring_reset_rising(2, 4, 5);
+  endtask
+
+  // Reset the ring domain while both channels stream with RISE = 1. CTRL must read 0 after
+  // it, while the clk domain keeps RISE and discards the falling edges taken after the reset.
+  // Then write CTRL with RISE from the first ring_clk edge after a second ring reset.
+  task automatic ring_reset_rising(int set, int streamed_block, int next_block);
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] data [3];
+    int taken;
+    bring_up(set, 1'b0);
+    start_block(streamed_block);
+    wait_results(100);
+    taken = u_source.accepted;
+    if (u_source.finished || taken > u_source.records_in(streamed_block) - 400) begin
+      fatal($sformatf("block %0d: %0d of %0d records taken before the ring reset", streamed_block, taken,
+                      u_source.records_in(streamed_block)));
+    end
+    note($sformatf("ring_rst_n with RISE = 1 after %0d results, %0d of %0d records taken",
+                   u_check.received[0] + u_check.received[1], taken, u_source.records_in(streamed_block)));
+    reset_pulse(1'b0, 1'b1);
+    u_ring.read_reg(REG_CTRL, value);
+    u_ring.read_reg(REG_STATUS, status);
+    if (value !== params[0] || status[STATUS_RUN] !== 1'b0 || status[STATUS_CONFIGURED] !== 1'b1) begin
+      fail($sformatf("after the ring reset with RISE = 1 CTRL reads %h and STATUS %h", value, status));
+    end
+    readback(selector(RB_STATUS, 0, 1), data);
+    if (data[0][0] !== 1'b1) fail($sformatf("state word %h: the clock domain stopped on a ring reset", data[0]));
+    wait_block(streamed_block);
+    note($sformatf("block %0d: %0d records taken after the ring reset, all %0d results matched", streamed_block,
+                   u_source.accepted - taken, u_check.block_results(streamed_block)));
+    check_group(1);
+
+    // The write's snapshot carries RUN = 0 and the other registers at 0
+    reset_pulse(1'b0, 1'b1, -1, 1'b0, 1'b1, configs[8 * set]);
+    check_ctrl(params[1]);
+    settle();
+    wait_state(32'h0);
+    for (int index = 1; index < 8; index++) u_ring.write_reg(CONFIG_OFFSETS[index], configs[8 * set + index]);
+    command(CMD_START);
+    settle();
+    wait_state(STATE_RUNNING);
+    check_ctrl(configs[8 * set]);
+    run_block(next_block);
+    check_group(2);
   endtask
 
   // Reset both domains together
@@ -1660,6 +1834,36 @@
     settle();
     wait_state(STATE_RUNNING);
     check_group(10);
+
+    falling_last(7, 13, 11);
+  endtask
+
+  // Take the rising edges of both channels in an acquisition whose last record of each channel
+  // is a falling edge with rec_tlast, and write no STOP. That record must close the segment in
+  // the channel's FILL bank, so that every kept edge is replayed and the state word's bit 3 falls.
+  task automatic falling_last(int set, int number, int group);
+    int cycles;
+    bring_up(set, 1'b1);
+    check_ctrl(configs[8 * set]);
+    start_block(number);
+    while (!u_source.finished) @(posedge clk);
+    note($sformatf("block %0d: last records sent, %0d of %0d results out", number,
+                   u_check.received[0] + u_check.received[1], u_check.block_results(number)));
+    cycles = 0;
+    while (u_check.pending() != 0) begin
+      @(posedge clk);
+      if (++cycles > 20000) begin
+        fatal($sformatf("block %0d: %0d results never arrived after the last record, a falling edge with rec_tlast",
+                        number, u_check.pending()));
+      end
+    end
+    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
+      if (!u_check.last_seen[channel]) fail($sformatf("channel %0d: last result without res_tlast", channel));
+    end
+    wait_state(STATE_RUNNING);
+    note($sformatf("block %0d: all %0d results matched, state word running and idle with no STOP", number,
+                   u_check.block_results(number)));
+    check_group(group);
   endtask
 
   // Read S1 while the START just taken still drains the open segments. The
diff -ruN -x '*.hex' -x __pycache__ a/tb/ring_master.sv b/tb/ring_master.sv
--- a/tb/ring_master.sv
+++ b/tb/ring_master.sv
@@ -110,6 +110,21 @@
     end
   endtask
 
+  // Hold one beat on the pins from now until the node serves it, so that a node leaving
+  // reset takes it at the first edge at which it serves beats. Edges counts the tries.
+  task automatic transfer_held(beat_t beat, output beat_t back, output int edges);
+    edges = 0;
+    drive(beat);
+    do begin
+      @(posedge ring_clk);
+      edges++;
+      @(negedge ring_clk);
+      #1;
+    end while (dropped);
+    back = returned;
+    drive(idle_beat());
+  endtask
+
   // Drive random beats, valid ones included, before the ring is judged
   task automatic scramble(int cycles);
     beat_t beat;
diff -ruN -x '*.hex' -x __pycache__ a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -34,8 +34,15 @@
   of exactly 8 us brings it back to the clock after 20 edges and takes channel
   1 into negative saturation after 300. The last block starts the PLL at twice
   its UI, so that only its backward passes saturate.
-* The last block of ``commands`` starts channel 1 40 ns late in the
+* The last block but one of ``commands`` starts channel 1 40 ns late in the
   reference mode, with every segment left open.
+* The blocks of ``drop`` from block 5 on, the last block of ``commands`` and
+  the last blocks of ``reset_clk`` and ``reset_ring`` set RISE (CTRL bit 5) in
+  some configurations. Most of them send a clock whose falling edges are 5 to
+  11 ps late, and they mark ``rec_tlast`` on chosen records, some of them
+  falling edges that the intake discards. The generator checks the segment
+  lengths that the model's intake gives. Block 9 of ``drop`` sends 100
+  falling edges of channel 0 in a row after 1,024 records.
 
 The generator checks the shape of each of these blocks and stops with an error
 when the model's results do not show it.
@@ -68,7 +75,9 @@
      - Values that one run needs: the offset channel and its TIE limit for
        ``pll_offset``, the ID value for ``ring``, ``saturation`` and
        ``commands``, the number of absent records sent back to back for
-       ``drop``.
+       ``drop`` and then the records before and in its burst of falling
+       edges, and the CTRL values after a ring reset and after the first
+       write for ``reset_ring``.
 
 The bench runs the blocks and readback groups of a case in the order that the
 generator wrote them. Each case function in the generator and the task of the
diff -ruN -x '*.hex' -x __pycache__ a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -131,12 +131,7 @@
         alofi = self.alofi
         counts = {}
         for channel, stream in sorted(streams.items()):
-            if not alofi.accepts(channel):
-                for _ in stream:
-                    alofi.drop()
-                counts[channel] = 0
-                continue
-            segments, rest = model.split_segments(stream)
+            segments, rest = alofi.intake(channel, stream)
             if rest:
                 assert close, f"{self.name}: block {number} leaves channel {channel} open"
                 segments.append(rest)
@@ -278,6 +273,60 @@
     return [(time, polarity, rng.random() < last_chance) for time, polarity in source.edges(count)]
 
 
+class ClockSource:
+    """A clock with jitter on every edge, each falling edge late by the duty-cycle distortion."""
+
+    def __init__(self, rng, period_ps, start_ps, jitter, distortion_ps, level=1):
+        self.rng = rng
+        self.period_ps = period_ps
+        self.start_ps = start_ps
+        self.jitter = jitter
+        self.distortion_ps = distortion_ps
+        self.level = level
+        self.position = 0
+
+    def edges(self, count):
+        edges = []
+        for _ in range(count):
+            when = self.start_ps + self.position * self.period_ps / 2 + self.jitter(self.rng)
+            if not self.level:
+                when += self.distortion_ps
+            edges.append((round(when * PS) & model.MASK48, self.level))
+            self.level ^= 1
+            self.position += 1
+        return edges
+
+
+def last_at(edges, positions):
+    """Records with rec_tlast at the given positions."""
+    return [(time, polarity, position in positions) for position, (time, polarity) in enumerate(edges)]
+
+
+def with_rise(cfg, rise=1, enable=None):
+    """A copy of a configuration with RISE and, if given, the channel enables changed."""
+    return model.Config(**{**vars(cfg), "rise": rise, "enable": cfg.enable if enable is None else enable})
+
+
+def load_registers(case, cfg):
+    """Write every configuration register through the model's ring node and apply the snapshot."""
+    for index, word in enumerate(cfg.registers()):
+        case.alofi.write_register(index, word)
+    case.alofi.snapshot()
+
+
+def segment_lengths(case, number, channel):
+    """Lengths of the segments that one channel's results close in a block."""
+    lengths = []
+    count = 0
+    for n, c, result in case.results:
+        if n == number and c == channel:
+            count += 1
+            if result.last:
+                lengths.append(count)
+                count = 0
+    return lengths
+
+
 # Load both channels without a pause
 def case_workload(seed):
     case = Case("workload", seed)
@@ -700,9 +749,110 @@
     group = case.group()
     case.expect(group, RB_STATUS, 0, 0)
     case.params = [sum(len(stream) for stream in streams.values())]
+    add_rising_intake(case)
     return case
 
 
+# Sort the records of rising-edge acquisitions among disabled and absent channels
+def add_rising_intake(case):
+    rng = case.rng
+    period = round(rng.uniform(200.0, 400.0), 3)
+    start = 1.0e7
+    clock = with_rise(pll_config(period, kp=3, ki=7), enable=0xF)
+    case.config(clock)
+    case.start()
+    sources = [ClockSource(rng, period * (1 + (150e-6 if c else -100e-6)), start + 17.0 * c, jitter_gauss(0.8),
+                           distortion_ps=6.0 + c) for c in range(CHANNELS)]
+
+    def absent(count):
+        return {channel: absent_stream(rng, period / 2, start + 9.0 * channel, count, 0.2) for channel in ABSENT}
+
+    # Close channel 0 on a discarded record and then on a kept one, channel 1 once full and
+    # then on a discarded record at its end
+    streams = {0: last_at(sources[0].edges(601), {201, 600}), 1: last_at(sources[1].edges(562), {561})}
+    streams.update(absent(40))
+    number = case.block(streams, order="random", gap_chance=0.05)
+    lengths = [segment_lengths(case, number, channel) for channel in range(CHANNELS)]
+    assert lengths == [[101, 200], [256, 25]], f"drop: rising-edge segments {lengths}"
+    case.log.append(f"rising edges kept in segments of {lengths[0]} and {lengths[1]}, "
+                    f"drop counter {case.alofi.drop_count}")
+    group = case.group()
+    case.expect(group, RB_STATUS, 0, 0)
+    case.expect_sums(group)
+    case.expect_ddj(group)
+    for channel in range(CHANNELS):
+        case.expect(group, RB_LSQ, channel, 5)
+
+    # Disable channel 1 in the same acquisition, so that both its polarities are counted
+    case.config(with_rise(clock, enable=0b1101))
+    streams = {0: last_at(sources[0].edges(300), {299}), 1: last_at(sources[1].edges(200), {57, 120})}
+    streams.update(absent(30))
+    case.block(streams, order="random")
+    group = case.group()
+    case.expect(group, RB_STATUS, 0, 0)
+    case.expect_sums(group, channels=[0])
+
+    # Start a new acquisition with RISE = 0 and the half period, with the same enables
+    case.config(with_rise(pll_config(period / 2, kp=3, ki=7), rise=0, enable=0b1101))
+    case.start()
+    streams = {0: last_at(sources[0].edges(300), {299}), 1: last_at(sources[1].edges(150), {99})}
+    streams.update(absent(20))
+    number = case.block(streams, order="random")
+    assert segment_lengths(case, number, 0) == [256, 44]
+    group = case.group()
+    case.expect(group, RB_STATUS, 0, 0)
+    case.expect_sums(group, channels=[0])
+    case.expect_ddj(group, channels=[0])
+
+    # Start again with RISE = 1 on random data, whose rising edges are two to twelve UI apart
+    ui = nominal_ui(rng)
+    case.config(with_rise(pll_config(ui, kp=3, ki=7), enable=0b0011))
+    case.start()
+    streams = {}
+    for channel in range(CHANNELS):
+        source = SerialSource(rng, ui * (1 + 200e-6 * channel), 2.0e7 + 31.0 * channel, jitter_gauss(0.8))
+        edges = source.edges(560 + 11 * channel)
+        falling = max(position for position, (_, polarity) in enumerate(edges) if not polarity)
+        streams[channel] = last_at(edges[:falling + 1], {falling})
+    streams.update(absent(25))
+    case.block(streams, order="random")
+    group = case.group()
+    case.expect(group, RB_STATUS, 0, 0)
+    case.expect_sums(group)
+    case.expect_ddj(group)
+    for channel in range(CHANNELS):
+        case.expect(group, RB_LSQ, channel, 5)
+
+    # Fill both banks of channel 0, then send 100 falling edges, the last with rec_tlast, which
+    # closes nothing. A rising edge with rec_tlast and two falling edges follow it.
+    source = ClockSource(rng, 2 * ui, 3.0e7, jitter_gauss(0.8), distortion_ps=5.0)
+    full = source.edges(4 * model.SEGMENT_EDGES)
+    burst = [(full[-1][0] + round(k * 2 * ui * PS), 0) for k in range(1, 101)]
+    source.position += 2 * (len(burst) + 1)
+    tail = source.edges(1) + [edge for edge in source.edges(4) if not edge[1]]
+    stream = last_at(full + burst + tail, {len(full) + len(burst) - 1, len(full) + len(burst)})
+    number = case.block({0: stream}, order="round")
+    assert segment_lengths(case, number, 0) == [256, 256, 1]
+    group = case.group()
+    case.expect(group, RB_STATUS, 0, 0)
+    case.expect_sums(group, channels=[0])
+    case.params += [len(full), len(burst)]
+
+    # Leave 41 rising edges of channel 1 in a segment, disable the channel and send it records
+    # with rec_tlast, one rising and one falling. They are dropped and counted and close nothing,
+    # so the segment stays open until STOP.
+    source = ClockSource(rng, 2 * ui, 4.0e7, jitter_gauss(0.8), distortion_ps=5.0)
+    number = case.block({1: last_at(source.edges(81), set())}, order="round", close=True)
+    assert segment_lengths(case, number, 1) == [41]
+    case.config(with_rise(case.configs[-1], enable=0b0001))
+    stream = last_at(source.edges(30), {9, 20})
+    assert [stream[position][1] for position in (9, 20)] == [1, 0]
+    case.block({1: stream}, order="round")
+    group = case.group()
+    case.expect(group, RB_STATUS, 0, 0)
+    case.expect_sums(group, channels=[1])
+
+
 # Run traffic after the register checks
 def case_ring(seed):
     case = Case("ring", seed)
@@ -833,9 +983,47 @@
         case.expect(group, RB_LSQ, channel, 0)
         case.expect(group, RB_LSQ, channel, 1)
         case.expect(group, RB_LSQ, channel, 5)
+    add_clk_reset_rising(case)
     return case
 
 
+# Reset the clk domain with RISE = 1 in mid-traffic, and clear RISE with a CTRL write during the reset
+def add_clk_reset_rising(case):
+    rng = case.rng
+    ui = nominal_ui(rng)
+    rising = with_rise(pll_config(ui, kp=3, ki=7), enable=0x3)
+    falling = with_rise(rising, rise=0)
+    case.config(rising)
+    case.config(falling)
+    load_registers(case, rising)
+    case.start()
+    streams = {}
+    for channel in range(CHANNELS):
+        source = SerialSource(rng, ui, 5.0e5 + 29.0 * channel, jitter_gauss(0.8))
+        streams[channel] = last_at(source.edges(1000), {999})
+    case.block(streams, order="round")
+
+    # The snapshot after the reset clears RISE, so every edge of the next block is kept
+    case.alofi.write_register(0, falling.registers()[0])
+    case.alofi.clk_reset()
+    assert case.alofi.config.rise == 0
+    streams = {}
+    for channel in range(CHANNELS):
+        source = SerialSource(rng, ui, 7.0e5 + 29.0 * channel, jitter_gauss(0.8))
+        streams[channel] = last_at(source.edges(301), {99, 300} if channel else {300})
+    for channel in ABSENT:
+        streams[channel] = absent_stream(rng, ui, 7.0e5, 15)
+    number = case.block(streams, order="random")
+    case.log.append(f"block {number}: segments {[segment_lengths(case, number, c) for c in range(CHANNELS)]} "
+                    f"after the reset with RISE cleared")
+    group = case.group()
+    case.expect(group, RB_STATUS, 0, 0)
+    case.expect_sums(group)
+    case.expect_ddj(group)
+    for channel in range(CHANNELS):
+        case.expect(group, RB_LSQ, channel, 5)
+
+
 # Reset the ring domain alone
 def case_reset_ring(seed):
     case = Case("reset_ring", seed)
@@ -865,9 +1053,57 @@
         case.block(sweep)
     group = case.group()
     case.expect(group, RB_LSQ, 0, 0)
+    add_ring_reset_rising(case)
     return case
 
 
+# Reset the ring domain with RISE = 1 in mid-traffic, then set RISE in the first cycle after a ring reset
+def add_ring_reset_rising(case):
+    rng = case.rng
+    ui = nominal_ui(rng)
+    rising = with_rise(pll_config(ui, kp=3, ki=7), enable=0x3)
+    case.config(rising)
+    load_registers(case, rising)
+    case.start()
+
+    # The clk domain keeps RISE through the ring reset, so the falling edges that arrive after it
+    # are still discarded
+    streams = {}
+    for channel in range(CHANNELS):
+        source = SerialSource(rng, ui * (1 + 100e-6 * channel), 3.0e6 + 19.0 * channel, jitter_gauss(0.8))
+        edges = source.edges(1600)
+        streams[channel] = last_at(edges, {len(edges) - 1})
+    number = case.block(streams, order="round")
+    case.alofi.ring_reset()
+    cleared = case.alofi.read_register(0)
+    assert case.alofi.config.rise == 1 and cleared == 0
+    case.log.append(f"block {number}: {[segment_lengths(case, number, c) for c in range(CHANNELS)]} rising edges "
+                    f"through the ring reset, CTRL then reads {cleared:#x}")
+    group = case.group()
+    case.expect_sums(group)
+    case.expect_ddj(group, channels=[1])
+    case.expect(group, RB_STATUS, 0, 0)
+
+    # Write CTRL first, then the other registers and START
+    case.alofi.write_register(0, rising.registers()[0])
+    written = case.alofi.read_register(0)
+    case.alofi.snapshot()
+    assert case.alofi.config.rise == 1 and case.alofi.config.recip == 0
+    load_registers(case, rising)
+    case.start()
+    streams = {}
+    for channel in range(CHANNELS):
+        source = SerialSource(rng, ui, 4.0e6 + 23.0 * channel, jitter_gauss(0.8))
+        edges = source.edges(300)
+        falling = max(position for position, (_, polarity) in enumerate(edges) if not polarity)
+        streams[channel] = last_at(edges[:falling + 1], {falling})
+    case.block(streams, order="round")
+    group = case.group()
+    case.expect_sums(group)
+    case.expect_ddj(group)
+    case.params = [cleared, written]
+
+
 # Reset both domains together
 def case_reset_both(seed):
     case = Case("reset_both", seed)
@@ -1264,9 +1500,48 @@
     case.start()
     group = case.group()
     case.expect_flags(group)
+    add_falling_last(case)
     return case
 
 
+# End a rising-edge acquisition on a discarded falling edge with rec_tlast, with no STOP
+def add_falling_last(case):
+    rng = case.rng
+    period = round(rng.uniform(200.0, 400.0), 3)
+    start = 6.0e6
+    case.config(with_rise(ref_config(period, period, start, shift=14)))
+    case.clear()
+    case.start()
+
+    # Channel 0 sends 1,000 alternating records, and channel 1 fills a segment with its
+    # 256th rising edge just before a falling edge with rec_tlast, which closes nothing
+    streams = {}
+    for channel, (count, lasts) in enumerate([(1000, {999}), (600, {511, 599})]):
+        source = ClockSource(rng, period, start, jitter_gauss(1.0), distortion_ps=9.0 + 2.0 * channel)
+        streams[channel] = last_at(source.edges(count), lasts)
+    assert [streams[channel][-1][1:] for channel in range(CHANNELS)] == [(0, True)] * CHANNELS
+    number = case.block(streams, order="round")
+    lengths = [segment_lengths(case, number, channel) for channel in range(CHANNELS)]
+    assert lengths == [[256, 244], [256, 44]], f"commands: falling-last segments {lengths}"
+    worst = max(abs(r.tie) for n, c, r in case.results if n == number)
+    assert worst < 5 * PS, f"commands: TIE {worst / PS:.2f} ps on rising edges alone"
+    case.log.append(f"block {number}: rising edges kept in segments of {lengths[0]} and {lengths[1]}, "
+                    f"worst TIE {worst / PS:.2f} ps with 9 and 11 ps of duty-cycle distortion")
+    group = case.group()
+    case.expect_sums(group)
+    case.expect_ddj(group)
+
+    # Read the histogram words that hold counts and one on each side of them
+    for channel in range(CHANNELS):
+        case.expect(group, RB_LSQ, channel, 5)
+        row = case.alofi.hist[channel]
+        assert sum(row) == sum(lengths[channel]), f"commands: histogram of channel {channel} misses edges"
+        words = [word for word in range(128) if row[2 * word] or row[2 * word + 1]]
+        for word in range(max(0, words[0] - 1), min(127, words[-1] + 1) + 1):
+            case.expect(group, RB_HIST, channel, word)
+        case.log.append(f"channel {channel}: histogram words {words[0]} to {words[-1]} hold {sum(row)} edges")
+
+
 CASES = [case_workload, case_reference, case_pll_offset, case_histogram, case_backpressure, case_drop,
          case_ring, case_reset_clk, case_reset_ring, case_reset_both, case_saturation, case_commands]
 
