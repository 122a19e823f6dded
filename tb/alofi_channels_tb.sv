// Alofi-TIE testbench at two or three channels

// Take the channel count and case folder from a file compiled ahead of this one
`ifndef ALOFI_CHANNELS
`define ALOFI_CHANNELS 2
`endif
`ifndef ALOFI_CASES
`define ALOFI_CASES "build/channels/n2"
`endif

module alofi_channels_tb #(
  parameter int NUM_CHANNELS = `ALOFI_CHANNELS
);
  timeunit 1ns;
  timeprecision 1ps;

  import alofi_tb_pkg::*;

  localparam logic [3:0] RING_NODE = 4'h1;
  localparam realtime CLK_HIGH = 0.445;
  localparam realtime CLK_LOW = 0.444;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_PHASE = 3.217;
  localparam realtime RESET_RELEASE = 50.0;
  localparam int MAX_CHECKS = 4096;
  localparam real MIN_RATE = 245.0;
  localparam logic [31:0] STATE_RUNNING = 32'h1;

  // Generate the clocks, the ring clock at an unrelated phase
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  longint cycle = 0;

  initial begin
    forever begin
      #(CLK_LOW);
      clk = 1'b1;
      cycle++;
      #(CLK_HIGH);
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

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
  logic [15:0] scan_out;

  alofi_tie #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .RING_NODE    (RING_NODE)
  ) dut (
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
    .scan_en        (1'b0),
    .scan_in        (16'h0),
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
    .reset_window (!rst_n),
    .res_tready   (res_tready),
    .res_tvalid   (res_tvalid),
    .res_tlast    (res_tlast),
    .res_tid      (res_tid),
    .res_tdata    (res_tdata)
  );

  ring_master #(.NODE(RING_NODE)) u_ring (
    .ring_clk     (ring_clk),
    .reset_window (!ring_rst_n),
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

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Watch the result stream for absent channels and unknown values
  bit watching = 1'b0;
  int absent_results = 0;

  always @(posedge clk) begin
    if (watching) begin
      if ($isunknown({rec_tready, res_tvalid})) begin
        fail($sformatf("unknown handshake output: rec_tready %b res_tvalid %b", rec_tready, res_tvalid));
      end
      if (res_tvalid === 1'b1 && $isunknown({res_tlast, res_tid, res_tdata})) begin
        fail($sformatf("unknown result beat %b %b %h", res_tlast, res_tid, res_tdata));
      end
      if (res_tvalid === 1'b1 && int'(res_tid) >= NUM_CHANNELS) begin
        absent_results++;
        fail($sformatf("result for absent channel %0d: TIE %h period %h", res_tid, res_tdata[31:0],
                       res_tdata[63:32]));
      end
    end
  end

  // Count the records taken and refused while a burst is watched
  bit     counting_stalls = 1'b0;
  int     stalls = 0;
  int     burst_taken = 0;
  longint burst_first = 0;
  longint burst_last = 0;

  always @(posedge clk) begin
    if (counting_stalls && rec_tvalid === 1'b1) begin
      if (rec_tready !== 1'b1) begin
        stalls++;
      end else begin
        if (burst_taken == 0) burst_first = cycle;
        burst_last = cycle;
        burst_taken++;
      end
    end
  end

  // Load the case files
  string        case_dir;
  logic [31:0]  configs [MAX_CONFIG_WORDS];
  logic [31:0]  params [MAX_PARAMS];
  logic [127:0] checks [MAX_CHECKS];
  int           check_count = 0;

  task automatic load_case();
    string base;
    base = {case_dir, "/channels"};
    u_source.load({base, "_records.hex"});
    u_check.load({base, "_results.hex"});
    for (int index = 0; index < MAX_CONFIG_WORDS; index++) configs[index] = 'x;
    $readmemh({base, "_config.hex"}, configs);
    for (int index = 0; index < MAX_PARAMS; index++) params[index] = 'x;
    $readmemh({base, "_params.hex"}, params);
    for (int index = 0; index < MAX_CHECKS; index++) checks[index] = {8'(END_MARK), 120'h0};
    $readmemh({base, "_readback.hex"}, checks);
    while (check_count < MAX_CHECKS && checks[check_count][127:120] != 8'(END_MARK)) check_count++;
    if ($isunknown(configs[0]) || $isunknown(params[0]) || check_count == 0) begin
      fatal($sformatf("case files in %s are missing or empty", case_dir));
    end
    note($sformatf("case %s: %0d records, %0d results, %0d readbacks", base, u_source.record_count,
                   u_check.result_count, check_count));
  endtask

  // Access the registers
  localparam logic [11:0] CONFIG_OFFSETS [8] = '{REG_CTRL, REG_RECIP, REG_GAIN, REG_START_LO, REG_START_HI,
                                                 REG_PERIOD_LO, REG_PERIOD_HI, REG_HIST_SHIFT};

  task automatic command(logic [31:0] bits);
    u_ring.write_reg(REG_COMMAND, bits);
  endtask

  task automatic settle();
    logic [31:0] status;
    for (int poll = 0; poll < 1000; poll++) begin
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

  task automatic wait_state(logic [31:0] value);
    logic [31:0] data [3];
    for (int poll = 0; poll < 200; poll++) begin
      readback(selector(RB_STATUS, 0, 1), data);
      if (data[0] == value) return;
    end
    fatal($sformatf("state word stays %h, expected %h", data[0], value));
  endtask

  task automatic start_acquisition();
    command(CMD_START);
    settle();
    wait_state(STATE_RUNNING);
  endtask

  // Check readbacks against the model, counting the absent channels' words apart
  string kind_names [4] = '{"histogram", "DDJ", "least-squares", "status"};

  task automatic check_group(int group);
    logic [31:0] data [3];
    logic [15:0] sel;
    int kind;
    int channel;
    int present = 0;
    int absent = 0;
    int status = 0;
    for (int index = 0; index < check_count; index++) begin
      if (int'(checks[index][119:112]) != group) continue;
      sel = checks[index][111:96];
      kind = int'(sel[13:12]);
      channel = int'(sel[9:8]);
      readback(sel, data);
      if ({data[2], data[1], data[0]} !== checks[index][95:0]) begin
        fail($sformatf("readback %h (%s, channel %0d%s, index %0d): got %h %h %h, expected %h %h %h", sel,
                       kind_names[kind], channel, channel >= NUM_CHANNELS ? " absent" : "", sel[6:0],
                       data[2], data[1], data[0], checks[index][95:64], checks[index][63:32], checks[index][31:0]));
      end
      if (kind == int'(RB_STATUS)) begin
        status++;
      end else if (channel >= NUM_CHANNELS) begin
        absent++;
      end else begin
        present++;
      end
    end
    if (present + absent + status == 0) fatal($sformatf("readback group %0d is empty", group));
    note($sformatf("readback group %0d: %0d words of present channels, %0d of absent channels, %0d status words",
                   group, present, absent, status));
  endtask

  // Run a block and check the drop counter against the absent records taken
  int drops_sent = 0;

  task automatic wait_block(int number);
    int cycles = 0;
    int limit;
    limit = 40 * u_check.block_results(number) + 20000;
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

  task automatic finish_block(int number);
    logic [31:0] data [3];
    int absent = 0;
    for (int channel = NUM_CHANNELS; channel < 4; channel++) absent += u_source.accepted_channel[channel];
    drops_sent += absent;
    readback(selector(RB_STATUS, 0, 0), data);
    note($sformatf("block %0d: %0d records, %0d for absent channels, all %0d results matched, drop counter %0d",
                   number, u_source.accepted, absent, u_check.block_results(number), data[0]));
    if (data[0] !== 32'(drops_sent)) begin
      fail($sformatf("drop counter %0d after %0d records for absent channels", data[0], drops_sent));
    end
  endtask

  task automatic run_block(int number);
    start_block(number);
    wait_block(number);
    finish_block(number);
  endtask

  // Send absent records back to back, which must be taken at one per cycle
  task automatic test_absent_burst(int number);
    int cycles;
    stalls = 0;
    burst_taken = 0;
    counting_stalls = 1'b1;
    run_block(number);
    counting_stalls = 1'b0;
    cycles = int'(burst_last - burst_first) + 1;
    note($sformatf("intake: %0d records for absent channels in %0d cycles, %0d refused cycles", burst_taken, cycles,
                   stalls));
    if (burst_taken != int'(params[0]) || cycles != burst_taken || stalls != 0) begin
      fail($sformatf("%0d records for absent channels sent back to back, not taken at one per cycle", params[0]));
    end
  endtask

  // Measure sustained throughput of each present channel
  task automatic test_workload(int number);
    real worst;
    real rate;
    real total;
    int first;
    int last;
    int base;
    base = u_check.received_total;
    start_block(number);
    fork
      wait_block(number);
      while (!u_source.finished || u_check.pending() != 0) begin
        repeat (4000) @(posedge clk);
        note($sformatf("workload: %0d records accepted, %0d results", u_source.accepted,
                       u_check.received_total - base));
      end
    join
    finish_block(number);

    // Count in steady state, from the second segment's first result to the last segment's
    worst = 1.0e9;
    total = 0.0;
    for (int channel = 0; channel < NUM_CHANNELS; channel++) begin
      first = 1;
      last = u_check.segment_cycle[channel].size() - 1;
      if (last < 3) fatal($sformatf("channel %0d has only %0d segments", channel, last + 1));
      rate = 2000.0 * (u_check.segment_received[channel][last] - u_check.segment_received[channel][first]) /
             (u_check.segment_cycle[channel][last] - u_check.segment_cycle[channel][first]);
      note($sformatf("channel %0d: %0.1f edges per 1000 cycles over %0d cycles", channel, rate,
                     u_check.segment_cycle[channel][last] - u_check.segment_cycle[channel][first]));
      if (rate < worst) worst = rate;
      total += rate;
    end
    note($sformatf("block total %0.1f edges per 1000 cycles with %0d channels", total, NUM_CHANNELS));
    $display("FIGURE edges_per_kcycle_per_channel %0.1f", worst);
    if (worst < MIN_RATE) begin
      fail($sformatf("throughput %0.1f below %0.1f edges per 1000 cycles per channel", worst, MIN_RATE));
    end
  endtask

  // End a run that hangs
  initial begin
    realtime limit;
    limit = 1.0e6;
    void'($value$plusargs("watchdog_ns=%f", limit));
    #(limit);
    fatal($sformatf("watchdog: still running at %0d channels", NUM_CHANNELS));
  end

  initial begin
    logic [31:0] value;
    int seed;
    $timeformat(-9, 1, " ns", 12);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("cases=%s", case_dir)) case_dir = `ALOFI_CASES;
    note($sformatf("NUM_CHANNELS = %0d", NUM_CHANNELS));
    load_case();

    // Release both resets clear of every clock edge
    #(RESET_RELEASE);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_source.stop();
    u_check.checking = 1'b1;
    u_ring.checking = 1'b1;
    watching = 1'b1;
    repeat (3) @(posedge ring_clk);

    // Check the channel count in ID
    u_ring.read_reg(REG_ID, value);
    note($sformatf("ID %h", value));
    if (value !== {16'h71E0, 8'h01, 8'(NUM_CHANNELS)}) fail($sformatf("ID reads %h", value));

    // Configure with every enable bit set, so that absence alone drops
    for (int index = 0; index < 8; index++) u_ring.write_reg(CONFIG_OFFSETS[index], configs[index]);
    command(CMD_CLEAR);
    start_acquisition();
    note($sformatf("configured with CTRL %h and running", configs[0]));

    run_block(0);
    check_group(0);
    test_absent_burst(1);
    check_group(1);
    start_acquisition();
    test_workload(2);
    check_group(2);

    repeat (20) @(posedge ring_clk);
    if (u_check.pending() != 0) fail($sformatf("%0d results never arrived", u_check.pending()));
    note($sformatf("%0d results for absent channels, %0d records for absent channels dropped", absent_results,
                   drops_sent));
    note($sformatf("channels at %0d done, %0d errors", NUM_CHANNELS, errors));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
