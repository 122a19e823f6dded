// Alofi-TIE top-level testbench

module alofi_tie_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import alofi_tb_pkg::*;

  localparam int NUM_CHANNELS = 4;
  localparam logic [3:0] RING_NODE = 4'h1;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_PHASE = 3.217;
  localparam logic [31:0] STATE_RUNNING = 32'h1;

  // Generate the clocks, the ring clock at an unrelated phase
  real clk_period = 0.889;
  realtime clk_high;
  realtime clk_low;
  realtime reset_length;
  realtime last_clk_rise = 0.0;
  realtime last_ring_rise = 0.0;
  realtime next_ring_rise;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_low = clk_period - clk_high;
    reset_length = (8.0 * clk_period > 4.0 * RING_PERIOD) ? 8.0 * clk_period : 4.0 * RING_PERIOD;
    forever begin
      #(clk_low);
      clk = 1'b1;
      last_clk_rise = $realtime;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    realtime nominal;
    nominal = RING_PHASE;
    next_ring_rise = RING_PHASE;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      last_ring_rise = $realtime;
      nominal += RING_PERIOD;
      next_ring_rise = ring_rise_near(nominal);
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(next_ring_rise - $realtime);
    end
  end

  // Model the first synchronizer stage settling either way
  // Each reset edge, and each ring_clk edge, is placed a few ps before or after
  // an edge of the receiving clock, as drawn from the seed. Before that edge
  // the domain takes the new level there, after it one edge later. The ring
  // offset is the smaller one, so that no reset edge or beat placed after a
  // ring edge can coincide with it.
  localparam realtime RING_SKEW = 0.002;
  localparam realtime RESET_SKEW = 0.004;
  bit settle_resets = 1'b0;
  bit settle_ring = 1'b0;
  int unsigned settle_state = 32'h1;
  int settled [2][2];
  int ring_before = 0;
  int ring_after = 0;

  function automatic bit settle_late();
    settle_state ^= settle_state << 13;
    settle_state ^= settle_state >> 17;
    settle_state ^= settle_state << 5;
    return settle_state[31];
  endfunction

  // Place a ring edge beside the clk edge nearest its nominal time, while clk runs at its own period
  function automatic realtime ring_rise_near(realtime nominal);
    realtime period;
    realtime clk_edge;
    period = clk_low + clk_high;
    if (!settle_ring || period > clk_period + 1.0e-6 || period < clk_period - 1.0e-6) return nominal;
    clk_edge = last_clk_rise + period * $rtoi((nominal - last_clk_rise) / period + 0.5);
    if (settle_late()) begin
      ring_after++;
      return clk_edge + RING_SKEW;
    end
    ring_before++;
    return clk_edge - RING_SKEW;
  endfunction

  // Wait until just before or just after the next edge of the receiving clock
  task automatic settle_edge(bit ring, bit releasing);
    realtime clk_edge;
    bit late;
    late = settle_late();
    settled[releasing][late]++;
    if (ring) begin
      while (next_ring_rise - RESET_SKEW <= $realtime) @(posedge ring_clk);
      clk_edge = next_ring_rise;
    end else begin
      clk_edge = last_clk_rise + clk_low + clk_high;
      while (clk_edge - RESET_SKEW <= $realtime) clk_edge += clk_low + clk_high;
    end
    if (late) begin
      #(clk_edge + RESET_SKEW - $realtime);
    end else begin
      #(clk_edge - RESET_SKEW - $realtime);
    end
  endtask

  // Require both outcomes in every run that models them
  task automatic settle_summary();
    string events [2] = '{"assertions", "releases"};
    if (settle_resets) begin
      for (int releasing = 0; releasing < 2; releasing++) begin
        note($sformatf("settling: %0d reset %s taken at the nearest clock edge, %0d one edge later",
                       settled[releasing][0], events[releasing], settled[releasing][1]));
        if (settled[releasing][0] == 0 || settled[releasing][1] == 0) fail("settling: a reset outcome never occurred");
      end
    end
    note($sformatf("settling: %0d ring_clk edges just before a clk edge, %0d just after", ring_before, ring_after));
    if (ring_before == 0 || ring_after == 0) fail("settling: a ring_clk edge outcome never occurred");
  endtask

  // Connect the design and its drivers
  logic        rec_tvalid;
  logic        rec_tready;
  logic        rec_tlast;
  logic [1:0]  rec_tid;
  logic [63:0] rec_tdata;
  logic        res_tvalid;
  logic        res_tready;
  logic        res_tlast;
  logic [1:0]  res_tid;
  logic [63:0] res_tdata;
  logic        ring_in_valid;
  logic        ring_in_write;
  logic        ring_in_ack;
  logic [15:0] ring_in_addr;
  logic [31:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        clk_reset_window;
  logic        ring_reset_window;

  alofi_tie dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .rec_tvalid     (rec_tvalid),
    .rec_tready     (rec_tready),
    .rec_tlast      (rec_tlast),
    .rec_tid        (rec_tid),
    .rec_tdata      (rec_tdata),
    .res_tvalid     (res_tvalid),
    .res_tready     (res_tready),
    .res_tlast      (res_tlast),
    .res_tid        (res_tid),
    .res_tdata      (res_tdata),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  record_source u_source (
    .clk        (clk),
    .rec_tready (rec_tready),
    .rec_tvalid (rec_tvalid),
    .rec_tlast  (rec_tlast),
    .rec_tid    (rec_tid),
    .rec_tdata  (rec_tdata)
  );

  result_checker u_check (
    .clk          (clk),
    .reset_window (clk_reset_window),
    .res_tready   (res_tready),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tid      (res_tid),
    .res_tdata    (res_tdata)
  );

  intake_monitor u_intake (
    .clk        (clk),
    .rec_tvalid (rec_tvalid),
    .rec_tready (rec_tready),
    .rec_tlast  (rec_tlast),
    .rec_tid    (rec_tid),
    .res_tvalid (res_tvalid),
    .res_tready (res_tready),
    .res_tlast  (res_tlast),
    .res_tid    (res_tid)
  );

  ring_master #(.NODE(RING_NODE)) u_ring (
    .ring_clk     (ring_clk),
    .reset_window (ring_reset_window),
    .in_valid     (ring_in_valid),
    .in_write     (ring_in_write),
    .in_ack       (ring_in_ack),
    .in_addr      (ring_in_addr),
    .in_data      (ring_in_data),
    .out_valid    (ring_out_valid),
    .out_write    (ring_out_write),
    .out_ack      (ring_out_ack),
    .out_addr     (ring_out_addr),
    .out_data     (ring_out_data)
  );

  // Load the case files
  string       test_name = "";
  logic [31:0] configs [MAX_CONFIG_WORDS];
  logic [31:0] params [MAX_PARAMS];
  logic [127:0] readbacks [MAX_READBACKS];
  int          readback_count = 0;
  logic [63:0] counted_before [int];

  task automatic load_case();
    string base;
    base = {"tests/cases/", test_name};
    u_source.load({base, "_records.hex"});
    u_check.load({base, "_results.hex"});
    for (int index = 0; index < MAX_CONFIG_WORDS; index++) configs[index] = 'x;
    $readmemh({base, "_config.hex"}, configs);
    $readmemh({base, "_params.hex"}, params);
    for (int index = 0; index < MAX_READBACKS; index++) readbacks[index] = {8'(END_MARK), 120'h0};
    $readmemh({base, "_readback.hex"}, readbacks);
    while (readback_count < MAX_READBACKS && readbacks[readback_count][127:120] != 8'(END_MARK)) begin
      readback_count++;
    end
    if ($isunknown(configs[0])) begin
      fatal($sformatf("no configuration in %s_config.hex", base));
    end
    note($sformatf("case %s: %0d records, %0d results, %0d readbacks", test_name,
                   u_source.record_count, u_check.result_count, readback_count));
  endtask

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Check the ports around each reset
  int  clk_low_edges = 0;
  int  clk_high_edges = 0;
  bit  clk_armed = 1'b0;
  int  ring_low_edges = 0;
  int  ring_high_edges = 0;
  bit  ring_armed = 1'b0;

  assign clk_reset_window = !rst_n || clk_high_edges < 4;

  // Mark the ring edges whose beats are lost, from the fourth after ring_rst_n falls to the third after it rises
  assign ring_reset_window = ring_low_edges >= 4 && (!ring_rst_n || ring_high_edges <= 3);

  always @(negedge rst_n) clk_low_edges = 0;
  always @(negedge ring_rst_n) ring_low_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      clk_high_edges = 0;
      clk_low_edges++;
      if (clk_low_edges >= 4) clk_armed = 1'b1;
    end else begin
      clk_high_edges++;
    end

    // Allow no transfer from the fourth edge of reset until eight edges after it
    if (clk_armed && clk_low_edges >= 4 && (!rst_n || clk_high_edges <= 8)) begin
      if (rec_tready !== 1'b0) begin
        fail($sformatf("rec_tready %b at edge %0d %s rst_n", rec_tready,
                       rst_n ? clk_high_edges : clk_low_edges, rst_n ? "after releasing" : "of"));
      end
      if (res_tvalid !== 1'b0) begin
        fail($sformatf("res_tvalid %b at edge %0d %s rst_n", res_tvalid,
                       rst_n ? clk_high_edges : clk_low_edges, rst_n ? "after releasing" : "of"));
      end
    end
    if (clk_armed && $isunknown({rec_tready, res_tvalid})) begin
      fail($sformatf("unknown handshake output: rec_tready %b res_tvalid %b", rec_tready, res_tvalid));
    end
    if (clk_armed && res_tvalid === 1'b1 && $isunknown({res_tlast, res_tid, res_tdata})) begin
      fail($sformatf("unknown result beat %b %b %h", res_tlast, res_tid, res_tdata));
    end
  end

  always @(posedge ring_clk) begin
    last_ring_rise = $realtime;
    if (!ring_rst_n) begin
      ring_high_edges = 0;
      ring_low_edges++;
      if (ring_low_edges >= 4) ring_armed = 1'b1;
    end else begin
      ring_high_edges++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed && ring_reset_window) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid %b %0d edges %s ring_rst_n", ring_out_valid,
                       ring_rst_n ? ring_high_edges : ring_low_edges, ring_rst_n ? "after releasing" : "into"));
      end
    end
    if (ring_armed && $isunknown(ring_out_valid)) begin
      fail("unknown ring_out_valid");
    end
  end

  // Pulse the resets
  task automatic clear_of_edges();
    realtime since_clk;
    realtime since_ring;
    since_clk = $realtime - last_clk_rise;
    since_ring = $realtime - last_ring_rise;
    if (since_clk < 0.02 || since_clk > clk_period - 0.02 || since_ring < 0.02 || since_ring > RING_PERIOD - 0.02) begin
      #0.06;
    end
  endtask

  task automatic assert_resets(bit main, bit ring);
    if (!settle_resets) clear_of_edges();
    if (main) begin
      if (settle_resets) settle_edge(1'b0, 1'b0);
      rst_n = 1'b0;
      u_source.scramble();
    end
    if (ring) begin
      if (settle_resets) settle_edge(1'b1, 1'b0);
      ring_rst_n = 1'b0;
    end
  endtask

  // Hold for the minimum length, then access each port in its first cycle
  task automatic reset_pulse(bit main, bit ring, int next_block = -1, bit clear_inside = 1'b0);
    int saved_percent;
    saved_percent = u_check.ready_percent;
    assert_resets(main, ring);
    if (main) u_check.ready_percent = 50;
    if (clear_inside) clear_in_reset();
    hold_reset();
    release_resets(main, ring, next_block, saved_percent);
  endtask

  // Hold a reset for the minimum length. The settled ring edges are not evenly
  // spaced, so the edges of both clocks are counted as well.
  task automatic hold_reset();
    fork
      #(reset_length);
      if (settle_resets) repeat (4) @(posedge ring_clk);
      if (settle_resets) repeat (8) @(posedge clk);
    join
  endtask

  // Release, start the next block at once and read the ring in its first cycle
  task automatic release_resets(bit main, bit ring, int next_block, int ready_percent);
    beat_t back;
    if (!settle_resets) clear_of_edges();
    if (main) begin
      if (settle_resets) settle_edge(1'b0, 1'b1);
      rst_n = 1'b1;
      u_check.flush();
      u_check.ready_percent = ready_percent;
      if (next_block >= 0) begin
        u_check.expect_block(next_block);
        u_source.start(next_block, 1'b1);
      end else begin
        u_source.stop();
      end
    end
    if (ring) begin
      if (settle_resets) settle_edge(1'b1, 1'b1);
      ring_rst_n = 1'b1;
      u_ring.transfer(u_ring.make_beat(1'b0, REG_ID, 32'h0), back, 1'b1);
      if (back.data !== params_id()) begin
        fail($sformatf("first access after ring reset read ID %h", back.data));
      end
    end else if (main) begin
      u_ring.transfer(u_ring.make_beat(1'b0, REG_STATUS, 32'h0), back, 1'b1);
      if (back.data[STATUS_CONFIGURED] !== 1'b0 || back.data[STATUS_CLK_RESET] !== 1'b1) begin
        fail($sformatf("STATUS %h as the clock-domain reset ends", back.data));
      end
    end
  endtask

  // Write CLEAR once the ring node has seen the clock domain in reset. The
  // caller clears CLK_RESET first, so that the bit shows the node's view.
  task automatic clear_in_reset();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ring.read_reg(REG_STATUS, status);
      if (++polls > 20) fatal($sformatf("ring node never saw rst_n, STATUS %h", status));
    end while (!status[STATUS_CLK_RESET]);
    command(CMD_CLEAR);
    u_ring.read_reg(REG_STATUS, status);
    if (rst_n !== 1'b0) fatal("rst_n ended before the CLEAR was written");
    if (status[STATUS_CONFIGURED] !== 1'b0 || status[STATUS_PENDING] !== 1'b1) begin
      fail($sformatf("STATUS %h after a CLEAR written in reset", status));
    end
    note($sformatf("CLEAR written %0d clk cycles into rst_n", clk_low_edges));
  endtask

  function automatic logic [31:0] params_id();
    return {16'h71E0, 8'h01, 8'(NUM_CHANNELS)};
  endfunction

  task automatic power_on(bit random_start);
    int cycles;
    if (random_start) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      u_source.scramble();
      u_check.ready_percent = 50;
      cycles = $urandom_range(300, 20);
      note($sformatf("random inputs for %0d cycles before reset", cycles));
      fork
        repeat (cycles) @(posedge clk);
        u_ring.scramble($urandom_range(cycles / 11 + 2, 1));
      join
      reset_pulse(1'b1, 1'b1);
    end else begin
      u_source.scramble();
      #(reset_length + RING_PERIOD * 0.37);
      if (settle_resets) begin
        settle_edge(1'b0, 1'b1);
        rst_n = 1'b1;
        settle_edge(1'b1, 1'b1);
      end else begin
        clear_of_edges();
        rst_n = 1'b1;
      end
      ring_rst_n = 1'b1;
      u_source.stop();
    end
    u_check.ready_percent = 100;
    u_check.checking = 1'b1;
    u_ring.checking = 1'b1;
    repeat (3) @(posedge ring_clk);
    note("out of reset");
  endtask

  // Access the registers
  localparam logic [11:0] CONFIG_OFFSETS [8] = '{REG_CTRL, REG_RECIP, REG_GAIN, REG_START_LO, REG_START_HI,
                                                 REG_PERIOD_LO, REG_PERIOD_HI, REG_HIST_SHIFT};

  task automatic load_config(int set);
    for (int index = 0; index < 8; index++) begin
      u_ring.write_reg(CONFIG_OFFSETS[index], configs[8 * set + index]);
    end
  endtask

  task automatic command(logic [31:0] bits);
    u_ring.write_reg(REG_COMMAND, bits);
  endtask

  task automatic settle(int limit = 1000);
    logic [31:0] status;
    for (int poll = 0; poll < limit; poll++) begin
      u_ring.read_reg(REG_STATUS, status);
      if (status[STATUS_CONFIGURED] && !status[STATUS_PENDING]) return;
    end
    fatal($sformatf("configuration never delivered, STATUS %h", status));
  endtask

  task automatic readback(logic [15:0] sel, output logic [31:0] data [3]);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      u_ring.read_reg(REG_STATUS, status);
      if (++polls > 500) fatal($sformatf("readback stays busy, STATUS %h", status));
    end while (status[STATUS_RB_BUSY]);
    u_ring.write_reg(REG_RB_SEL, {16'h0, sel});
    polls = 0;
    do begin
      u_ring.read_reg(REG_STATUS, status);
      if (++polls > 500) fatal($sformatf("readback of %h never ready, STATUS %h", sel, status));
    end while (status[STATUS_RB_BUSY] || !status[STATUS_RB_READY]);
    u_ring.read_burst(REG_RB_DATA0, 3, data);
  endtask

  task automatic wait_state(logic [31:0] value, int limit = 200);
    logic [31:0] data [3];
    for (int poll = 0; poll < limit; poll++) begin
      readback(selector(RB_STATUS, 0, 1), data);
      if (data[0] == value) return;
    end
    fatal($sformatf("state word stays %h, expected %h", data[0], value));
  endtask

  task automatic wait_clear(int limit = 200);
    logic [31:0] data [3];
    for (int poll = 0; poll < limit; poll++) begin
      readback(selector(RB_STATUS, 0, 1), data);
      if (!data[0][2]) return;
    end
    fatal($sformatf("histogram clear never ends, state word %h", data[0]));
  endtask

  task automatic bring_up(int set, bit clear);
    load_config(set);
    if (clear) command(CMD_CLEAR);
    command(CMD_START);
    settle();
    wait_state(STATE_RUNNING);
    note($sformatf("configuration %0d applied and running", set));
  endtask

  // Check readbacks against the model
  function automatic int find_readback(int group, logic [15:0] sel);
    for (int index = 0; index < readback_count; index++) begin
      if (int'(readbacks[index][119:112]) == group && readbacks[index][111:96] == sel) return index;
    end
    return -1;
  endfunction

  task automatic compare_line(int index, logic [31:0] data [3]);
    logic [15:0] sel;
    logic [31:0] limit [2];
    logic [7:0] check;
    check = readbacks[index][127:120];
    sel = readbacks[index][111:96];
    if (check == 8'd0) begin
      if ({data[2], data[1], data[0]} !== readbacks[index][95:0]) begin
        fail($sformatf("readback %h: got %h %h %h, expected %h %h %h", sel, data[2], data[1], data[0],
                       readbacks[index][95:64], readbacks[index][63:32], readbacks[index][31:0]));
      end
    end else begin
      limit[0] = readbacks[index][31:0];
      limit[1] = readbacks[index][63:32];
      if (counted_before.exists(int'(sel))) begin
        limit[0] -= counted_before[int'(sel)][31:0];
        limit[1] -= counted_before[int'(sel)][63:32];
      end
      if (data[0] > limit[0] || data[1] > limit[1] || data[2] !== 32'h0) begin
        fail($sformatf("readback %h: got %h %h %h, expected at most %h %h 0", sel, data[2], data[1], data[0],
                       limit[1], limit[0]));
      end
    end
  endtask

  task automatic check_line(int index);
    logic [31:0] data [3];
    readback(readbacks[index][111:96], data);
    compare_line(index, data);
  endtask

  task automatic check_group(int group);
    int count = 0;
    for (int index = 0; index < readback_count; index++) begin
      if (int'(readbacks[index][119:112]) == group) begin
        check_line(index);
        count++;
      end
    end
    if (count == 0) fatal($sformatf("readback group %0d is empty", group));
    note($sformatf("readback group %0d: %0d values checked", group, count));
  endtask

  task automatic check_one(int group, logic [15:0] sel);
    int index;
    index = find_readback(group, sel);
    if (index < 0) fatal($sformatf("no expected readback %h in group %0d", sel, group));
    check_line(index);
  endtask

  // Run record blocks
  task automatic wait_block(int number, int limit = 0);
    int cycles = 0;
    if (limit == 0) limit = 40 * u_check.block_results(number) + 20000;
    while (!u_source.finished || u_check.pending() != 0) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fatal($sformatf("block %0d incomplete after %0d cycles: %0d records accepted, %0d results outstanding",
                        number, cycles, u_source.accepted, u_check.pending()));
      end
    end
  endtask

  task automatic start_block(int number);
    u_check.expect_block(number);
    u_source.start(number);
  endtask

  task automatic run_block(int number);
    start_block(number);
    wait_block(number);
    note($sformatf("block %0d: %0d records, all %0d results matched", number, u_source.accepted,
                   u_check.block_results(number)));
  endtask

  task automatic wait_results(int count, int limit = 200000);
    int base;
    int cycles = 0;
    base = u_check.received_total;
    while (u_check.received_total - base < count) begin
      @(posedge clk);
      if (++cycles > limit) fatal($sformatf("only %0d of %0d results arrived", u_check.received_total - base, count));
    end
  endtask

  // Measure sustained throughput
  int intake_cycles;

  task automatic intake_summary();
    u_intake.disarm();
    note($sformatf("intake: ready checked in %0d cycles with free banks, %0d stalled cycles, %0d with a channel full",
                   u_intake.free_cycles, u_intake.stall_cycles, u_intake.full_stall_cycles));
    if (u_intake.free_cycles == 0) fail("intake: no cycle with free banks was checked");
  endtask

  task automatic intake_block(int number);
    u_intake.arm();
    start_block(number);
  endtask

  task automatic test_workload();
    real worst;
    real rate;
    int first;
    int last;
    bring_up(0, 1'b0);
    intake_block(0);
    fork
      wait_block(0);
      begin
        longint first_cycle;
        while (u_source.accepted < 1) @(posedge clk);
        first_cycle = u_check.cycle;
        while (u_source.accepted < 2048) @(posedge clk);
        intake_cycles = int'(u_check.cycle - first_cycle) + 1;
        note($sformatf("intake: 2048 records into empty banks in %0d cycles", intake_cycles));
        if (intake_cycles > 2048) fail("record intake below one record per cycle into free banks");
      end
      begin
        while (!u_source.finished || u_check.pending() != 0) begin
          repeat (4000) @(posedge clk);
          note($sformatf("workload: %0d records accepted, %0d results", u_source.accepted, u_check.received_total));
        end
      end
    join
    note($sformatf("block 0: all %0d results matched", u_check.block_results(0)));
    intake_summary();

    // Count in steady state, from the second segment's first result to the last segment's
    worst = 1.0e9;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      first = 1;
      last = u_check.segment_cycle[channel].size() - 1;
      if (last < 3) fatal($sformatf("channel %0d has only %0d segments", channel, last + 1));
      rate = 2000.0 * (u_check.segment_received[channel][last] - u_check.segment_received[channel][first]) /
             (u_check.segment_cycle[channel][last] - u_check.segment_cycle[channel][first]);
      note($sformatf("channel %0d: %0.1f edges per 1000 cycles over %0d cycles", channel, rate,
                     u_check.segment_cycle[channel][last] - u_check.segment_cycle[channel][first]));
      if (rate < worst) worst = rate;
    end
    $display("FIGURE edges_per_kcycle_per_channel %0.1f", worst);
    check_group(0);
  endtask

  // Run the reference clock over several segments, then on the rounding point across the timestamp wrap
  task automatic test_reference();
    bring_up(0, 1'b1);
    run_block(0);
    check_group(0);
    bring_up(1, 1'b0);
    run_block(1);
    check_group(1);

    // Cross idle gaps far above 255 UI
    bring_up(2, 1'b0);
    run_block(2);
    check_group(2);

    // Fit a PLL acquisition, then measure it against the fitted absolute start time
    bring_up(3, 1'b0);
    run_block(3);
    check_group(3);
    note($sformatf("fitted start %h_%h, period %h_%h", configs[8 * 4 + 4], configs[8 * 4 + 3], configs[8 * 4 + 6],
                   configs[8 * 4 + 5]));
    bring_up(4, 1'b0);
    run_block(4);
    check_group(4);
  endtask

  // Start the PLL off its period
  task automatic test_pll_offset();
    int channel;
    bring_up(0, 1'b0);
    run_block(0);
    channel = int'(params[0]);
    note($sformatf("channel %0d worst TIE %0d (2^-16 ps), limit %0d", channel, u_check.worst_tie[channel],
                   params[1]));
    if (u_check.worst_tie[channel] > int'(params[1])) begin
      fail($sformatf("channel %0d TIE %0d beyond the applied jitter %0d", channel, u_check.worst_tie[channel],
                     params[1]));
    end
    check_group(0);

    // Hold the PLL through short segments and restart it after long gaps
    bring_up(1, 1'b0);
    run_block(1);
    check_group(1);
  endtask

  // Storm one bin and clear in mid-traffic
  task automatic test_histogram();
    logic [31:0] data [3];
    logic [31:0] seen [NUM_CHANNELS];
    logic [15:0] sel;
    int reads;
    int index;
    int channel;
    int word;
    bring_up(0, 1'b1);

    // Read the busy word and an idle word of each channel in turn during the storm
    start_block(0);
    reads = 0;
    seen = '{default: 0};
    while (!u_source.finished || u_check.pending() != 0) begin
      channel = (reads / 2) % NUM_CHANNELS;
      if (reads % 2 == 0) begin
        sel = selector(RB_HIST, channel, 64);
        index = find_readback(0, sel);
        readback(sel, data);
        if (data[0] < seen[channel] || data[0] > readbacks[index][31:0] || data[1] !== 32'h0) begin
          fail($sformatf("bin 128 of channel %0d read %0d after %0d, final %0d (odd bin %0d)", channel,
                         data[0], seen[channel], readbacks[index][31:0], data[1]));
        end
        seen[channel] = data[0];
      end else begin
        word = (reads * 37) % 128;
        if (word == 64) word = 65;
        readback(selector(RB_HIST, channel, word), data);
        if (data[0] !== 32'h0 || data[1] !== 32'h0) begin
          fail($sformatf("idle word %0d of channel %0d read %0d %0d during the storm", word, channel, data[1], data[0]));
        end
      end
      reads++;
    end
    note($sformatf("block 0: %0d readbacks during the storm, last counts %0d %0d %0d %0d", reads,
                   seen[0], seen[1], seen[2], seen[3]));
    wait_block(0);
    check_group(0);

    run_block(1);
    check_group(1);

    // Clear in the first half of a long block, after reading one count that it must remove
    start_block(2);
    while (u_check.received[0] < u_check.block_results(2) / 32) @(posedge clk);
    sel = selector(RB_HIST, 0, 67);
    readback(sel, data);
    counted_before[int'(sel)] = {data[1], data[0]};
    command(CMD_CLEAR);
    settle();
    note($sformatf("clear issued with %0d of %0d results of channel 0 out, bins 134 and 135 at %0d and %0d",
                   u_check.received[0], u_check.block_results(2) / 4, data[0], data[1]));
    check_group(2);
    wait_clear();
    note($sformatf("clear done with %0d results of channel 0 out", u_check.received[0]));
    if (u_source.finished && u_check.pending() == 0) fail("the clear did not overlap traffic");
    wait_block(2);
    note("block 2 complete");

    run_block(3);
    check_group(3);

    // Fill every word, then read one while the clear runs
    bring_up(1, 1'b0);
    run_block(4);
    check_group(4);
    clear_and_read(5, u_check.last_channel ^ 1);
    wait_clear();
    check_group(5);
  endtask

  // Read the SRAM that the last update did not write. A readback of the other
  // one is held back by the write stage anyway, which would hide whether the
  // clear itself holds it. RB_SEL goes out once PENDING is 0, because a
  // readback sent while the CLEAR is still crossing may overtake it.
  task automatic clear_and_read(int group, int channel);
    logic [31:0] data [3];
    logic [31:0] status;
    logic [15:0] sel;
    int index;
    int polls;
    longint cleared;
    sel = selector(RB_HIST, channel, 9);
    index = find_readback(group, sel);
    if (index < 0) fatal($sformatf("no expected readback %h in group %0d", sel, group));
    command(CMD_CLEAR);
    cleared = u_check.cycle;
    polls = 0;
    do begin
      u_ring.read_reg(REG_STATUS, status);
      if (++polls > 500) fatal($sformatf("CLEAR never delivered, STATUS %h", status));
    end while (status[STATUS_PENDING]);
    u_ring.write_reg(REG_RB_SEL, {16'h0, sel});
    note($sformatf("RB_SEL written %0d cycles after the CLEAR", u_check.cycle - cleared));
    polls = 0;
    do begin
      u_ring.read_reg(REG_STATUS, status);
      if (++polls > 500) fatal($sformatf("readback of %h never ready, STATUS %h", sel, status));
    end while (status[STATUS_RB_BUSY] || !status[STATUS_RB_READY]);
    u_ring.read_burst(REG_RB_DATA0, 3, data);
    compare_line(index, data);
    note($sformatf("histogram word 9 of channel %0d read %0d %0d behind the clear", channel, data[1], data[0]));
  endtask

  // Apply random backpressure on both streams
  task automatic test_backpressure();
    bit busy;
    bring_up(0, 1'b0);
    intake_block(0);
    busy = 1'b1;
    fork
      begin
        wait_block(0);
        busy = 1'b0;
      end
      while (busy) begin
        case ($urandom_range(7))
          0: u_check.ready_percent = 0;
          7: begin
            int cycles = 0;
            u_check.ready_percent = 0;
            while (busy && res_tvalid !== 1'b1 && u_check.pending() != 0) begin
              @(posedge clk);
              if (++cycles == 6000) fail("no result offered in 6000 cycles while res_tready is low");
            end
          end
          1: u_check.ready_percent = 5;
          2: u_check.ready_percent = 30;
          3: u_check.ready_percent = 50;
          4: u_check.ready_percent = 80;
          5: u_check.ready_percent = 95;
          default: u_check.ready_percent = 100;
        endcase
        repeat ($urandom_range(400, 20)) @(posedge clk);
      end
    join
    u_check.ready_percent = 100;
    note($sformatf("block 0: all %0d results matched under backpressure", u_check.block_results(0)));
    intake_summary();
    check_group(0);

    // Hold rec_tvalid high while res_tready is low, so that banks stay busy and intake stalls
    intake_block(1);
    u_check.ready_percent = 0;
    repeat (2500) @(posedge clk);
    if (u_intake.full_stall_cycles == 0) fail("intake never stalled on a channel with both banks busy");
    note($sformatf("burst: %0d records taken with res_tready low, stalled %0d cycles", u_source.accepted,
                   u_intake.full_stall_cycles));
    u_check.ready_percent = 15;
    wait_block(1);
    u_check.ready_percent = 100;
    if (u_source.accepted != u_source.records_in(1)) begin
      fail($sformatf("burst: %0d of %0d records accepted", u_source.accepted, u_source.records_in(1)));
    end
    note($sformatf("block 1: all %0d results matched after the burst", u_check.block_results(1)));
    intake_summary();
    check_group(1);

    for (int number = 2; number < 10; number++) held_backward(number);
    check_group(2);
  endtask

  // Time the first result of a segment whose backward pass ran while res_tready was low.
  // Backward reads need no credit, so once ready rises only the 19 queued results
  // (18 FIFO entries and the output register), a slot of 4 cycles and the 15-cycle
  // read-to-pin latency stand before it.
  localparam int HELD_LATENCY = 19 + 4 + 15;

  task automatic held_backward(int number);
    int channel;
    int first;
    int cycles;
    longint released;
    channel = 0;
    while (u_source.records_of(number, channel) == 0) channel++;
    first = u_source.records_of(number, channel) - u_source.last_segment(number, channel);
    u_check.ready_percent = 0;
    start_block(number);
    while (!u_source.finished) @(posedge clk);

    // Leave time for the backward pass of a full segment, 1,024 cycles
    repeat (1500) @(posedge clk);
    u_check.ready_percent = 100;
    released = u_check.cycle;
    cycles = 0;
    while (u_check.received[channel] <= first) begin
      @(posedge clk);
      if (++cycles > 2000) fatal($sformatf("block %0d: result %0d of channel %0d never arrived", number, first, channel));
    end
    note($sformatf("block %0d: channel %0d result %0d came %0d cycles after res_tready rose", number, channel, first,
                   u_check.cycle - released));
    if (u_check.cycle - released > HELD_LATENCY) begin
      fail($sformatf("block %0d: the held segment's first result took %0d cycles, more than %0d", number,
                     u_check.cycle - released, HELD_LATENCY));
    end
    wait_block(number);
  endtask

  // Send records for disabled channels
  task automatic test_drop();
    bring_up(0, 1'b0);
    run_block(0);
    check_group(0);
    for (int set = 1; set < 4; set++) begin
      u_ring.write_reg(REG_CTRL, configs[8 * set]);
      settle();
      note($sformatf("channel enables %b", configs[8 * set][3:0]));
      run_block(set);
      check_group(set);
    end
  endtask

  // Check the ring and every register
  localparam logic [31:0] CONFIG_MASKS [8] = '{32'h1F, 32'hFFFF_FFFF, 32'h3F3F, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                                               32'hFFFF_FFFF, 32'hFF, 32'h1F};
  localparam logic [11:0] UNMAPPED [6] = '{12'h02C, 12'h040, 12'h044, 12'h100, 12'h7FC, 12'hFFC};

  task automatic test_ring();
    logic [31:0] value;
    logic [31:0] data [3];
    logic [31:0] again [3];
    logic [31:0] status;
    logic [31:0] replies [$];
    bit acked [$];
    beat_t back;
    beat_t burst [$];

    u_ring.read_reg(REG_ID, value);
    if (value !== params[0]) fail($sformatf("ID %h, expected %h", value, params[0]));

    // Write and read each configuration register
    for (int index = 0; index < 8; index++) begin
      logic [31:0] patterns [4];
      patterns = '{$urandom, 32'hFFFF_FFFF, 32'h0, $urandom};
      foreach (patterns[pattern]) begin
        u_ring.write_reg(CONFIG_OFFSETS[index], patterns[pattern]);
        u_ring.read_reg(CONFIG_OFFSETS[index], value);
        if (value !== (patterns[pattern] & CONFIG_MASKS[index])) begin
          fail($sformatf("register %h: wrote %h, read %h", CONFIG_OFFSETS[index], patterns[pattern], value));
        end
      end
    end
    note("configuration registers written and read back");

    // Check the read-only and write-only registers
    u_ring.read_reg(REG_COMMAND, value);
    if (value !== 32'h0) fail($sformatf("COMMAND reads %h", value));
    settle();
    u_ring.read_reg(REG_STATUS, status);
    u_ring.write_reg(REG_STATUS, 32'hFFFF_FFFF);
    u_ring.read_reg(REG_STATUS, value);
    if (value !== (status & ~(32'h1 << STATUS_CLK_RESET))) begin
      fail($sformatf("STATUS %h after writing ones to %h", value, status));
    end
    if (status[STATUS_RUN] !== 1'b0 || status[STATUS_CONFIGURED] !== 1'b1) begin
      fail($sformatf("STATUS %h before START", status));
    end
    u_ring.write_reg(REG_RB_SEL, 32'hFFFF_FF81);
    u_ring.read_reg(REG_RB_SEL, value);
    if (value !== 32'h3301) fail($sformatf("RB_SEL reads %h, expected 3301", value));
    do u_ring.read_reg(REG_STATUS, status); while (status[STATUS_RB_BUSY] || !status[STATUS_RB_READY]);
    u_ring.read_burst(REG_RB_DATA0, 3, data);
    if (data[0] !== 32'h0 || data[1] !== 32'h0 || data[2] !== 32'h0) begin
      fail($sformatf("state word before START reads %h %h %h", data[2], data[1], data[0]));
    end
    for (int index = 0; index < 3; index++) u_ring.write_reg(REG_RB_DATA0 + 12'(4 * index), $urandom);
    u_ring.read_burst(REG_RB_DATA0, 3, again);
    for (int index = 0; index < 3; index++) begin
      if (again[index] !== data[index]) fail($sformatf("RB_DATA%0d changed by a write", index));
    end
    note("read-only registers hold");

    // Check unmapped offsets and byte addresses
    foreach (UNMAPPED[index]) begin
      u_ring.write_reg(UNMAPPED[index], $urandom);
      u_ring.read_reg(UNMAPPED[index], value);
      if (value !== 32'h0) fail($sformatf("unmapped offset %h reads %h", UNMAPPED[index], value));
    end
    u_ring.write_reg(REG_CTRL, 32'h15);
    for (int lane = 1; lane < 4; lane++) begin
      u_ring.read_reg(REG_CTRL + 12'(lane), value);
      if (value !== 32'h15) fail($sformatf("CTRL at byte %0d reads %h", lane, value));
    end
    u_ring.write_reg(REG_RECIP + 12'h3, 32'h1234_5678);
    u_ring.read_reg(REG_RECIP, value);
    if (value !== 32'h1234_5678) fail($sformatf("RECIP written at byte 3 reads %h", value));

    // Pass beats for other nodes and beats already served
    for (int node = 0; node < 16; node += 5) begin
      if (4'(node) == RING_NODE) continue;
      u_ring.transfer(u_ring.make_beat(1'b1, REG_CTRL, 32'h0A, 4'(node)), back);
      u_ring.transfer(u_ring.make_beat(1'b0, REG_CTRL, 32'hDEAD_BEEF, 4'(node)), back);
    end
    u_ring.transfer(u_ring.make_beat(1'b1, REG_CTRL, 32'h0A, RING_NODE, 1'b1), back);
    u_ring.transfer(u_ring.make_beat(1'b0, REG_CTRL, 32'hCAFE_F00D, RING_NODE, 1'b1), back);
    u_ring.read_reg(REG_CTRL, value);
    if (value !== 32'h15) fail($sformatf("CTRL %h after beats it must not serve", value));

    // Serve beats on consecutive cycles
    burst = {u_ring.make_beat(1'b1, REG_CTRL, 32'h0A), u_ring.make_beat(1'b0, REG_CTRL, 32'h0),
             u_ring.make_beat(1'b1, REG_GAIN, 32'h0203), u_ring.make_beat(1'b0, REG_GAIN, 32'h0),
             u_ring.make_beat(1'b0, REG_ID, 32'h0), u_ring.make_beat(1'b1, REG_CTRL, 32'h3, 4'h2),
             u_ring.make_beat(1'b0, REG_CTRL, 32'h0)};
    u_ring.send_burst(burst, replies, acked);
    if (replies[1] !== 32'h0A || replies[3] !== 32'h0203 || replies[4] !== params[0] || replies[6] !== 32'h0A) begin
      fail($sformatf("burst replies %p", replies));
    end
    note("ring passes, acknowledges and serves back-to-back beats");

    // Run traffic with the configuration written through the ring
    bring_up(0, 1'b1);
    run_block(0);
    check_group(0);

    // Read back again with clk slower than ring_clk, so that each acknowledge outlasts several ring cycles.
    // The ring edges keep their nominal times meanwhile.
    settle_ring = 1'b0;
    repeat (2) @(posedge ring_clk);
    clk_low = 25.0;
    clk_high = 25.0;
    repeat (2) @(posedge clk);
    note("clk at 50 ns");
    check_group(0);
    clk_high = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_low = clk_period - clk_high;
    repeat (2) @(posedge clk);
    settle_ring = 1'b1;
    note($sformatf("clk back at %0.3f ns", clk_period));
    check_group(0);

    // Write CLEAR and START on consecutive ring cycles
    burst = {u_ring.make_beat(1'b1, REG_COMMAND, CMD_CLEAR), u_ring.make_beat(1'b1, REG_COMMAND, CMD_START)};
    send_acknowledged(burst, "CLEAR and START");
    settle();
    wait_clear();
    wait_state(STATE_RUNNING);
    check_group(1);
    run_block(1);
    check_group(2);

    // Write every configuration register and then START, one beat per ring cycle
    burst = {};
    for (int index = 0; index < 8; index++) begin
      burst.push_back(u_ring.make_beat(1'b1, CONFIG_OFFSETS[index], configs[8 + index]));
    end
    burst.push_back(u_ring.make_beat(1'b1, REG_COMMAND, CMD_START));
    send_acknowledged(burst, "configuration and START");
    settle();
    wait_state(STATE_RUNNING);
    for (int index = 0; index < 8; index++) begin
      u_ring.read_reg(CONFIG_OFFSETS[index], value);
      if (value !== (configs[8 + index] & CONFIG_MASKS[index])) begin
        fail($sformatf("register %h reads %h after the burst, expected %h", CONFIG_OFFSETS[index], value,
                       configs[8 + index]));
      end
    end
    run_block(2);
    check_group(3);
  endtask

  task automatic send_acknowledged(beat_t burst [$], string what);
    logic [31:0] replies [$];
    bit acked [$];
    u_ring.send_burst(burst, replies, acked);
    foreach (acked[index]) begin
      if (!acked[index]) fail($sformatf("%s: beat %0d of %0d not acknowledged", what, index, burst.size()));
    end
    note($sformatf("%s: %0d writes on consecutive ring cycles", what, burst.size()));
  endtask

  // Reset the clock domain alone
  int clk_config_cycles;
  int clk_readback_cycles;

  // Time a configuration transfer and a readback
  task automatic measure_handshakes(output int config_cycles, output int readback_cycles, input int value);
    logic [31:0] status;
    longint start;
    fork
      u_ring.write_reg(REG_HIST_SHIFT, value);
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        start = u_check.cycle;
      end
    join
    do u_ring.read_reg(REG_STATUS, status); while (status[STATUS_PENDING]);
    config_cycles = int'(u_check.cycle - start);
    fork
      u_ring.write_reg(REG_RB_SEL, {16'h0, selector(RB_LSQ, 0, 0)});
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        start = u_check.cycle;
      end
    join
    do u_ring.read_reg(REG_STATUS, status); while (!status[STATUS_RB_READY]);
    readback_cycles = int'(u_check.cycle - start);
    note($sformatf("configuration transfer %0d cycles, readback %0d cycles", config_cycles, readback_cycles));
  endtask

  // Wait for the ring edge that takes the beat, then k more edges of the given clock
  task automatic reset_after_beat(bit main, bit ring, int offset, bit in_ring_cycles, int next_block);
    @(posedge ring_clk);
    @(posedge ring_clk);
    if (in_ring_cycles) begin
      repeat (offset) @(posedge ring_clk);
      #(RING_PERIOD * $urandom_range(90, 10) / 100.0);
    end else begin
      repeat (offset) @(posedge clk);
      #(clk_period * 0.4);
    end
    reset_pulse(main, ring, next_block);
  endtask

  task automatic test_reset_clk();
    int config_set;
    int limit;
    int raced;
    bit unconfigured;
    logic [31:0] status;
    beat_t back;
    bring_up(0, 1'b0);

    // Reset in mid-traffic
    start_block(0);
    wait_results(2 * u_check.block_results(0) / 5);
    note($sformatf("rst_n in mid-traffic after %0d results", u_check.received_total));
    reset_pulse(1'b1, 1'b0, 1);
    wait_block(1);
    note("block 1 matched after the reset");
    check_group(0);

    // Keep CLK_RESET through other writes and clear it by writing 1 to it
    u_ring.write_reg(REG_STATUS, ~(32'h1 << STATUS_CLK_RESET));
    u_ring.write_reg(REG_RB_DATA0, 32'hFFFF_FFFF);
    u_ring.write_reg(12'hFFC, 32'hFFFF_FFFF);
    u_ring.transfer(u_ring.make_beat(1'b1, REG_STATUS, 32'hFFFF_FFFF, RING_NODE + 4'h1), back);
    u_ring.read_reg(REG_STATUS, status);
    if (status[STATUS_CLK_RESET] !== 1'b1) fail($sformatf("STATUS %h lost CLK_RESET without a write of 1", status));
    u_ring.write_reg(REG_STATUS, 32'h1 << STATUS_CLK_RESET);
    u_ring.read_reg(REG_STATUS, status);
    if (status[STATUS_CLK_RESET] !== 1'b0 || status[STATUS_CONFIGURED] !== 1'b1) begin
      fail($sformatf("STATUS %h after clearing CLK_RESET", status));
    end

    // Reset in each cycle of a configuration transfer
    measure_handshakes(clk_config_cycles, clk_readback_cycles, 7);
    config_set = 0;
    limit = clk_config_cycles + 8;
    for (int offset = 0; offset <= limit; offset++) begin
      config_set = 1 - config_set;
      fork
        u_ring.write_reg(REG_GAIN, configs[8 * config_set + 2]);
        reset_after_beat(1'b1, 1'b0, offset, 1'b0, config_set == 1 ? 2 : 3);
      join
      wait_block(config_set == 1 ? 2 : 3);
      if (offset % 16 == 0) note($sformatf("configuration sweep: reset %0d cycles into the transfer", offset));
    end
    note($sformatf("rst_n at each of %0d cycles of a configuration transfer", limit + 1));

    // Reset in each cycle of a readback
    if (config_set == 1) begin
      u_ring.write_reg(REG_GAIN, configs[2]);
      settle();
    end
    limit = clk_readback_cycles + 8;
    for (int offset = 0; offset <= limit; offset++) begin
      fork
        u_ring.write_reg(REG_RB_SEL, {16'h0, selector(RB_LSQ, offset % NUM_CHANNELS, 0)});
        reset_after_beat(1'b1, 1'b0, offset, 1'b0, 3);
      join
      wait_block(3);
      check_one(1, selector(RB_LSQ, offset % NUM_CHANNELS, 0));
      if (offset % 16 == 0) note($sformatf("readback sweep: reset %0d cycles into the readback", offset));
    end
    note($sformatf("rst_n at each of %0d cycles of a readback", limit + 1));
    check_group(1);

    // Race a readback against the state clear after a reset of minimum length
    raced = 0;
    for (int offset = 0; offset < 8; offset++) begin
      race_readback(offset, unconfigured);
      raced += unconfigured;
      run_block(3);
    end
    note($sformatf("%0d of 8 readbacks written while unconfigured", raced));
    if (raced == 0) fail("no readback was written between the reset and CONFIGURED");

    // Send a CLEAR written in reset with the first snapshot, and never again.
    // The handshake timing above left HIST_SHIFT at 7, so restore it first.
    // This reset lasts longer than the minimum, because the CLEAR must reach
    // the node after it has seen the clock domain in reset.
    u_ring.write_reg(REG_HIST_SHIFT, configs[7]);
    settle();
    u_ring.write_reg(REG_STATUS, 32'h1 << STATUS_CLK_RESET);
    reset_pulse(1'b1, 1'b0, -1, 1'b1);
    settle();
    wait_clear();
    check_group(3);
    run_block(4);
    u_ring.write_reg(REG_HIST_SHIFT, configs[7]);
    settle();
    check_group(4);

    reset_timeline(5, 6, 7);
    check_group(5);
  endtask

  // Follow rec_tready and res_tvalid edge by edge after rst_n falls, with one block's
  // result held at the port and the next block streaming in. Both ports must stay open
  // through the second edge and be closed after the third.
  task automatic reset_timeline(int held_block, int streaming_block, int next_block);
    bit open;
    u_check.ready_percent = 0;
    start_block(held_block);
    while (!u_source.finished || res_tvalid !== 1'b1) @(posedge clk);
    start_block(streaming_block);
    while (u_source.accepted < u_source.records_in(streaming_block) / 4) @(posedge clk);
    #(clk_period * 0.4);
    if (settle_resets) settle_edge(1'b0, 1'b0);
    if (rec_tready !== 1'b1 || res_tvalid !== 1'b1) begin
      fail($sformatf("before the timed reset: rec_tready %b res_tvalid %b", rec_tready, res_tvalid));
    end
    rst_n = 1'b0;

    // Check each edge from the first after the pin falls
    fork
      hold_reset();
      begin
        for (int edge_number = 1; edge_number <= 5; edge_number++) begin
          @(posedge clk);
          #(clk_period * 0.2);
          open = edge_number < 3;
          if (rec_tready !== open || res_tvalid !== open) begin
            fail($sformatf("after edge %0d of rst_n: rec_tready %b res_tvalid %b, expected %b", edge_number,
                           rec_tready, res_tvalid, open));
          end
        end
        note($sformatf("rst_n with a result held and %0d records streamed: ports closed after edge 3",
                       u_source.accepted));
        u_source.scramble();
      end
    join
    release_resets(1'b1, 1'b0, next_block, 100);
    wait_block(next_block);
    note($sformatf("block %0d matched after the timed reset", next_block));
  endtask

  // Write RB_SEL some ring cycles after rst_n ends. A write that the node takes
  // while it still sees the reset starts nothing and is repeated later.
  task automatic race_readback(int offset, output bit unconfigured);
    beat_t beats [$];
    logic [31:0] replies [$];
    bit acked [$];
    logic [31:0] data [3];
    logic [31:0] status;
    logic [15:0] sel;
    int index;
    int polls;
    sel = selector(RB_LSQ, offset % NUM_CHANNELS, offset % 5);
    index = find_readback(2, sel);
    if (index < 0) fatal($sformatf("no expected readback %h in group 2", sel));
    reset_pulse(1'b1, 1'b0);
    repeat (offset) @(posedge ring_clk);

    // Follow the write with a STATUS read on the next ring cycle
    beats = {u_ring.make_beat(1'b1, REG_RB_SEL, {16'h0, sel}), u_ring.make_beat(1'b0, REG_STATUS, 32'h0)};
    u_ring.send_burst(beats, replies, acked);
    status = replies[1];
    unconfigured = status[STATUS_RB_BUSY] === 1'b1 && status[STATUS_CONFIGURED] === 1'b0;
    if (status[STATUS_RB_BUSY] !== 1'b1) begin
      if (status[STATUS_RB_READY] !== 1'b0) fail($sformatf("STATUS %h after RB_SEL in reset", status));
      note($sformatf("RB_SEL %0d ring cycles after rst_n taken in reset, STATUS %h", offset, status));
      readback(sel, data);
    end else begin
      polls = 0;
      do begin
        u_ring.read_reg(REG_STATUS, status);
        if (++polls > 500) fatal($sformatf("readback of %h never ready, STATUS %h", sel, status));
      end while (status[STATUS_RB_BUSY] || !status[STATUS_RB_READY]);
      u_ring.read_burst(REG_RB_DATA0, 3, data);
      note($sformatf("RB_SEL %0d ring cycles after rst_n started a readback, CONFIGURED %b", offset,
                     replies[1][STATUS_CONFIGURED]));
    end
    compare_line(index, data);
  endtask

  // Reset the ring domain alone
  task automatic test_reset_ring();
    int config_set;
    int limit;
    int shift;
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] data [3];
    bring_up(0, 1'b0);

    // Reset in mid-traffic, which the clock domain must not notice
    start_block(0);
    wait_results(2 * u_check.block_results(0) / 5);
    note($sformatf("ring_rst_n in mid-traffic after %0d results", u_check.received_total));
    reset_pulse(1'b0, 1'b1);
    u_ring.read_reg(REG_CTRL, value);
    u_ring.read_reg(REG_STATUS, status);
    if (value !== 32'h0 || status[STATUS_RUN] !== 1'b0 || status[STATUS_CONFIGURED] !== 1'b1 ||
        status[STATUS_CLK_RESET] !== 1'b0) begin
      fail($sformatf("after the ring reset CTRL reads %h and STATUS %h", value, status));
    end
    readback(selector(RB_STATUS, 0, 1), data);
    if (data[0][0] !== 1'b1) fail($sformatf("state word %h: the clock domain stopped on a ring reset", data[0]));
    wait_block(0);
    note("block 0 complete through the ring reset");
    bring_up(1, 1'b0);
    run_block(1);

    measure_handshakes(clk_config_cycles, clk_readback_cycles, 3);
    bring_up(0, 1'b0);
    config_set = 0;
    shift = 3;

    // Reset in each ring cycle of a configuration transfer, with traffic running
    limit = $rtoi(clk_config_cycles * clk_period / RING_PERIOD) + 3;
    for (int offset = 0; offset <= limit; offset++) begin
      start_block(2 + config_set);
      wait_results(16);
      shift = shift ^ 1;
      fork
        u_ring.write_reg(REG_HIST_SHIFT, shift);
        reset_after_beat(1'b0, 1'b1, offset, 1'b1, -1);
      join
      wait_block(2 + config_set);
      config_set = 1 - config_set;
      bring_up(config_set, 1'b0);
    end
    note($sformatf("ring_rst_n at each of %0d ring cycles of a configuration transfer", limit + 1));

    // Reset in each ring cycle of a readback
    limit = $rtoi(clk_readback_cycles * clk_period / RING_PERIOD) + 3;
    for (int offset = 0; offset <= limit; offset++) begin
      start_block(2 + config_set);
      wait_results(16);
      fork
        u_ring.write_reg(REG_RB_SEL, {16'h0, selector(RB_LSQ, 1, 0)});
        reset_after_beat(1'b0, 1'b1, offset, 1'b1, -1);
      join
      wait_block(2 + config_set);
      check_group(0);
      config_set = 1 - config_set;
      bring_up(config_set, 1'b0);
    end
    note($sformatf("ring_rst_n at each of %0d ring cycles of a readback", limit + 1));
  endtask

  // Reset both domains together
  task automatic test_reset_both();
    int config_set;
    int long_block;
    config_set = 0;
    bring_up(0, 1'b0);
    for (int round = 0; round < 6; round++) begin
      long_block = 2 * config_set;
      if (round > 0) begin
        command(CMD_START);
        settle();
        wait_state(STATE_RUNNING);
      end
      if (round < 4) begin
        start_block(long_block);
        wait_results($urandom_range(4 * u_check.block_results(long_block) / 5, u_check.block_results(long_block) / 10));
        note($sformatf("both resets in mid-traffic after %0d results", u_check.received_total));
        reset_pulse(1'b1, 1'b1, long_block + 1);
      end else begin
        fork
          if (round == 4) u_ring.write_reg(REG_HIST_SHIFT, 32'h5);
          else u_ring.write_reg(REG_RB_SEL, {16'h0, selector(RB_LSQ, 2, 3)});
          reset_after_beat(1'b1, 1'b1, $urandom_range(60), 1'b0, long_block + 1);
        join
        note($sformatf("both resets during a %s", round == 4 ? "configuration transfer" : "readback"));
      end
      config_set = 1 - config_set;
      load_config(config_set);
      command(CMD_START);
      settle();
      wait_block(long_block + 1);
      note($sformatf("block %0d matched with configuration %0d", long_block + 1, config_set));
    end
    check_group(0);
  endtask

  // Saturate TIE, and take UI counts of up to 32 bits with reciprocals near 2^32
  task automatic test_saturation();
    bring_up(0, 1'b1);
    run_block(0);
    check_group(0);
    for (int set = 1; set < 4; set++) begin
      bring_up(set, 1'b0);
      run_block(set);
      check_group(set);
    end
  endtask

  // Issue STOP, START and CLEAR
  task automatic test_commands();
    logic [31:0] status;
    bring_up(0, 1'b0);

    start_block(0);
    while (!u_source.finished) @(posedge clk);
    repeat (64) @(posedge clk);
    if (u_check.received_total != 0) fail("results before the open segments were closed");
    command(CMD_STOP);
    settle();
    wait_block(0);
    note("STOP closed the open segments");
    check_group(0);
    u_ring.read_reg(REG_STATUS, status);
    if (status[STATUS_RUN] !== 1'b0) fail($sformatf("STATUS %h after STOP", status));

    u_check.expect_block(1);
    u_source.start(1);
    repeat (400) @(posedge clk);
    if (u_source.accepted != 0) fail($sformatf("%0d records accepted while stopped", u_source.accepted));
    command(CMD_START);
    settle();
    wait_block(1);
    u_ring.read_reg(REG_STATUS, status);
    if (status[STATUS_RUN] !== 1'b1) fail($sformatf("STATUS %h after START", status));
    note("START resumed intake");
    check_group(1);

    start_block(2);
    while (!u_source.finished) @(posedge clk);
    repeat (64) @(posedge clk);
    command(CMD_START);
    settle();
    wait_block(2);
    wait_state(STATE_RUNNING);
    note("START closed the open segments and cleared the channels");
    check_group(2);

    run_block(3);
    check_group(3);
    bring_up(1, 1'b0);
    for (int number = 4; number < 8; number++) stop_in_stream(number);

    command(CMD_CLEAR);
    settle();
    wait_clear();
    check_group(4);

    stop_and_restart(8, 9);
    start_in_stream(10, 11);
  endtask

  // Write START while every channel streams at one record per cycle, and CTRL = 0 on the
  // next ring cycle. That second snapshot arrives while the drain replays, so the records
  // after the cut are dropped, and the next block runs from the state that START cleared.
  task automatic start_in_stream(int streamed_block, int next_block);
    logic [31:0] data [3];
    logic [31:0] dropped;
    beat_t beats [$];
    int taken [NUM_CHANNELS];
    int cycles;
    int full_rate;
    int previous;
    bit sent;
    bring_up(4, 1'b0);
    for (int index = 3; index < 7; index++) u_ring.write_reg(CONFIG_OFFSETS[index], configs[8 * 5 + index]);
    settle();
    readback(selector(RB_STATUS, 0, 0), data);
    dropped = data[0];

    // Let the stream run, then write START and follow the intake until it closes
    start_block(streamed_block);
    u_check.ignore_last = 1'b1;
    while (u_source.accepted < 48 * NUM_CHANNELS) @(posedge clk);
    #(clk_period * 0.2);
    beats = {u_ring.make_beat(1'b1, REG_COMMAND, CMD_START), u_ring.make_beat(1'b1, REG_CTRL, configs[8 * 4] & ~32'hF)};
    sent = 1'b0;
    fork
      begin
        send_acknowledged(beats, "START and CTRL in the stream");
        sent = 1'b1;
      end
    join_none
    cycles = 0;
    full_rate = 0;
    do begin
      previous = u_source.accepted;
      @(posedge clk);
      #(clk_period * 0.2);
      cycles++;
      if (u_source.accepted == previous + 1) full_rate++;
      if (cycles > 2000) fatal("rec_tready never fell after START");
    end while (rec_tready === 1'b1);
    repeat (8) @(posedge clk);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) taken[channel] = u_source.accepted_channel[channel];
    note($sformatf("block %0d: START in the stream, rec_tready fell after %0d records, %0d %0d %0d %0d per channel",
                   streamed_block, u_source.accepted, taken[0], taken[1], taken[2], taken[3]));
    if (full_rate != cycles) fail($sformatf("only %0d of %0d cycles took a record before intake closed", full_rate, cycles));
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (taken[channel] >= 256) fail($sformatf("channel %0d filled its first bank before the START", channel));
      u_check.trim(channel, taken[channel]);
    end

    // Replay every record taken, each channel's last with res_tlast, then the state clear
    wait (sent);
    cycles = 0;
    while (u_check.pending() != 0) begin
      @(posedge clk);
      if (++cycles > 20000) fatal($sformatf("%0d results before the START never arrived", u_check.pending()));
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (!u_check.last_seen[channel]) fail($sformatf("channel %0d: last result before START without res_tlast", channel));
    end
    u_check.ignore_last = 1'b0;
    wait_state(STATE_RUNNING);
    note($sformatf("block %0d: START drained %0d records and cleared the channels", streamed_block,
                   taken[0] + taken[1] + taken[2] + taken[3]));
    check_group(7);

    // Drop the rest of the stream, then run the next block from the cleared state
    while (!u_source.finished) @(posedge clk);
    readback(selector(RB_STATUS, 0, 0), data);
    if (data[0] - dropped != 32'(u_source.records_in(streamed_block) - (taken[0] + taken[1] + taken[2] + taken[3]))) begin
      fail($sformatf("%0d records dropped after the START, expected %0d", data[0] - dropped,
                     u_source.records_in(streamed_block) - (taken[0] + taken[1] + taken[2] + taken[3])));
    end
    u_ring.write_reg(REG_CTRL, configs[8 * 4]);
    settle();
    run_block(next_block);
    check_group(8);
  endtask

  // Stop acquisition A with a half-filled bank, present B's records while stopped,
  // then write B's configuration and START
  bit watch_stopped = 1'b0;
  int stopped_cycles;

  task automatic stop_and_restart(int first_block, int second_block);
    bring_up(2, 1'b0);
    start_block(first_block);
    while (!u_source.finished) @(posedge clk);
    repeat (64) @(posedge clk);
    if (u_check.pending() != u_check.block_results(first_block)) fail("results of A before its segments closed");
    command(CMD_STOP);
    settle();

    // Watch rec_tready until START is written
    stopped_cycles = 0;
    watch_stopped = 1'b1;
    fork
      while (watch_stopped) begin
        @(posedge clk);
        if (watch_stopped && rec_tready !== 1'b0) fail($sformatf("rec_tready %b while stopped", rec_tready));
        stopped_cycles++;
      end
    join_none

    wait_block(first_block);
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (!u_check.last_seen[channel]) fail($sformatf("channel %0d: last result of A without res_tlast", channel));
    end
    note($sformatf("block %0d: STOP replayed the half-filled banks", first_block));
    check_group(5);

    u_check.expect_block(second_block);
    u_source.start(second_block);
    repeat (300) @(posedge clk);
    load_config(3);
    settle();
    if (u_source.accepted != 0) fail($sformatf("%0d records of B accepted while stopped", u_source.accepted));
    watch_stopped = 1'b0;
    note($sformatf("rec_tready low for all %0d cycles while stopped", stopped_cycles));

    command(CMD_START);
    settle();
    wait_block(second_block);
    note($sformatf("block %0d matched from the cleared state of the new configuration", second_block));
    check_group(6);
  endtask

  // Stop one channel's full-rate stream while the others hold open segments,
  // replay what was taken, then drop the rest
  task automatic stop_in_stream(int number);
    logic [31:0] data [3];
    logic [31:0] dropped;
    int streaming;
    int taken;
    int cycles;
    bit waiting;
    streaming = 0;
    for (int channel = 1; channel < NUM_CHANNELS; channel++) begin
      if (u_source.records_of(number, channel) > u_source.records_of(number, streaming)) streaming = channel;
    end
    start_block(number);
    u_check.ignore_last = 1'b1;
    do begin
      @(posedge clk);
      waiting = 1'b0;
      for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
        if (channel != streaming && u_source.accepted_channel[channel] < u_source.records_of(number, channel)) begin
          waiting = 1'b1;
        end
      end
    end while (waiting);
    command(CMD_STOP);
    settle();
    repeat (8) @(posedge clk);
    taken = u_source.accepted;
    if (taken >= u_source.records_in(number)) fatal("STOP came after the whole block");
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      u_check.trim(channel, u_source.accepted_channel[channel]);
    end
    note($sformatf("block %0d: STOP in mid-stream after %0d records: %0d %0d %0d %0d per channel", number, taken,
                   u_source.accepted_channel[0], u_source.accepted_channel[1], u_source.accepted_channel[2],
                   u_source.accepted_channel[3]));

    // Each record taken before intake closed must come out, and the last of each channel closes a segment
    cycles = 0;
    while (u_check.pending() != 0) begin
      @(posedge clk);
      if (++cycles > 20000) fatal($sformatf("%0d results of the stopped stream never arrived", u_check.pending()));
    end
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      if (u_check.received[channel] > 0 && !u_check.last_seen[channel]) begin
        fail($sformatf("channel %0d: last result before STOP without res_tlast", channel));
      end
    end
    if (u_source.accepted != taken) fail($sformatf("%0d records accepted while stopped", u_source.accepted - taken));
    u_check.ignore_last = 1'b0;
    note($sformatf("block %0d: all %0d results before the STOP matched", number, taken));

    // Disable every channel, restart, and count the rest as dropped
    readback(selector(RB_STATUS, 0, 0), data);
    dropped = data[0];
    u_ring.write_reg(REG_CTRL, configs[8] & ~32'hF);
    command(CMD_START);
    settle();
    while (!u_source.finished) @(posedge clk);
    readback(selector(RB_STATUS, 0, 0), data);
    if (data[0] - dropped != 32'(u_source.records_in(number) - taken)) begin
      fail($sformatf("%0d records dropped after the restart, expected %0d", data[0] - dropped,
                     u_source.records_in(number) - taken));
    end
    u_ring.write_reg(REG_CTRL, configs[8]);
    settle();
    note($sformatf("%0d records after the STOP dropped with every channel disabled", data[0] - dropped));
  endtask

  // End a run that hangs
  initial begin
    realtime limit;
    limit = 1.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fatal($sformatf("watchdog: test %s still running", test_name));
  end

  initial begin
    int seed;
    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) fatal("no +test=NAME given");
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    settle_state = 32'h2545_F491 ^ 32'(seed);
    settle_resets = test_name == "reset_clk" || test_name == "reset_ring" || test_name == "reset_both";
    settle_ring = settle_resets || test_name == "ring";
    load_case();
    power_on(test_name == "reset_both");

    case (test_name)
      "workload":     test_workload();
      "reference":    test_reference();
      "pll_offset":   test_pll_offset();
      "histogram":    test_histogram();
      "backpressure": test_backpressure();
      "drop":         test_drop();
      "ring":         test_ring();
      "reset_clk":    test_reset_clk();
      "reset_ring":   test_reset_ring();
      "reset_both":   test_reset_both();
      "saturation":   test_saturation();
      "commands":     test_commands();
      default:        fatal($sformatf("unknown test %s", test_name));
    endcase

    repeat (20) @(posedge ring_clk);
    if (u_check.pending() != 0) fail($sformatf("%0d results never arrived", u_check.pending()));
    if (settle_ring) settle_summary();
    note($sformatf("test %s done, %0d errors", test_name, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
