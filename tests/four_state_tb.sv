// Four-state reset check

// Take the design's top from a file compiled ahead of this one
`ifndef ALOFI_TOP
`define ALOFI_TOP alofi_tie
`endif
`ifndef ALOFI_CHANNELS
`define ALOFI_CHANNELS 4
`endif

module four_state_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime CLK_PERIOD = 0.889;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RING_PHASE = 3.217;
  localparam realtime RESET_LENGTH = 40.0;
  localparam logic [3:0] RING_NODE = 4'h1;
  localparam int RECORDS_PER_CHANNEL = 24;
  localparam int MAX_REPORTS = 10;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  logic        rec_tvalid = 1'b0;
  logic        rec_tready;
  logic        rec_tlast = 1'b0;
  logic [1:0]  rec_tid = 2'd0;
  logic [63:0] rec_tdata = 64'd0;
  logic        res_tvalid;
  logic        res_tready = 1'b1;
  logic        res_tlast;
  logic [1:0]  res_tid;
  logic [63:0] res_tdata;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack = 1'b0;
  logic [15:0] ring_in_addr = 16'd0;
  logic [31:0] ring_in_data = 32'd0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  `ALOFI_TOP dut (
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

  // Run the clocks
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Check the control outputs at every edge of their clock once the resets have been applied
  bit  checking = 1'b0;
  int  clk_checks = 0;
  int  ring_checks = 0;
  int  unknowns = 0;
  int  results = 0;
  int  problems = 0;

  function automatic void report(string name, string value, string clock);
    unknowns++;
    if (unknowns <= MAX_REPORTS) begin
      $display("four-state: %s is %s at %0.3f ns (%s edge)", name, value, $realtime, clock);
    end
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      clk_checks++;
      if ($isunknown(rec_tready)) report("rec_tready", $sformatf("%b", rec_tready), "clk");
      if ($isunknown(res_tvalid)) report("res_tvalid", $sformatf("%b", res_tvalid), "clk");
      if ($isunknown(res_tlast)) report("res_tlast", $sformatf("%b", res_tlast), "clk");
      if ($isunknown(res_tid)) report("res_tid", $sformatf("%b", res_tid), "clk");
      if ($isunknown(scan_out)) report("scan_out", $sformatf("%b", scan_out), "clk");
      if (res_tvalid === 1'b1 && res_tready === 1'b1) results++;
    end
  end

  always @(posedge ring_clk) begin
    if (checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("%b", ring_out_valid), "ring_clk");
      if ($isunknown(ring_out_write)) report("ring_out_write", $sformatf("%b", ring_out_write), "ring_clk");
      if ($isunknown(ring_out_ack)) report("ring_out_ack", $sformatf("%b", ring_out_ack), "ring_clk");
    end
  end

  // Take results at a known, uneven rate
  int ready_count = 0;

  always @(negedge clk) begin
    ready_count++;
    res_tready = (ready_count % 7) != 3;
  end

  // Write a register over the ring, away from the sampling edge
  task automatic ring_write(logic [11:0] offset, logic [31:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_write = 1'b1;
    ring_in_addr = {RING_NODE, offset};
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_addr = 16'd0;
    ring_in_data = 32'd0;
  endtask

  // Configure the PLL mode with a 150 ps unit interval, clear the histograms and start
  task automatic configure();
    ring_write(12'h004, 32'h0000_000F);
    ring_write(12'h008, 32'd28633115);
    ring_write(12'h00C, 32'h0000_0602);
    ring_write(12'h010, 32'h0);
    ring_write(12'h014, 32'h0);
    ring_write(12'h018, 32'h9600_0000);
    ring_write(12'h01C, 32'h0);
    ring_write(12'h020, 32'd12);
    ring_write(12'h024, 32'h5);
  endtask

  // Send a segment of records to each channel, interleaved
  task automatic send_records();
    longint stamp [4];
    for (int channel = 0; channel < 4; channel++) stamp[channel] = 64'd100000 + 64'd37 * channel;
    for (int index = 0; index < 4 * RECORDS_PER_CHANNEL; index++) begin
      int channel;
      channel = index % 4;
      stamp[channel] += 150 * (1 + (index * 7 + channel) % 3);
      @(negedge clk);
      rec_tvalid = 1'b1;
      rec_tid = 2'(channel);
      rec_tlast = index >= 4 * (RECORDS_PER_CHANNEL - 1);
      rec_tdata = {15'd0, 1'(index / 4), 48'(stamp[channel] << 16)};
      do @(posedge clk); while (rec_tready !== 1'b1);
    end
    @(negedge clk);
    rec_tvalid = 1'b0;
    rec_tlast = 1'b0;
  endtask

  // Beats reach the node only from the fourth ring edge after ring_rst_n rises
  task automatic traffic(string label);
    int earlier;
    earlier = results;
    repeat (4) @(posedge ring_clk);
    $display("four-state: %s: configuring over the ring", label);
    configure();
    repeat (40) @(posedge ring_clk);
    $display("four-state: %s: sending %0d records", label, 4 * RECORDS_PER_CHANNEL);
    fork
      send_records();
      begin
        repeat (400) @(posedge ring_clk);
        $display("four-state: %s: intake never opened", label);
        problems++;
      end
    join_any
    disable fork;
    repeat (1500) @(posedge clk);
    $display("four-state: %s: %0d results taken", label, results - earlier);
    // Records of absent channels are dropped and give no result
    if (results - earlier != `ALOFI_CHANNELS * RECORDS_PER_CHANNEL) begin
      $display("four-state: %s: expected %0d results", label, `ALOFI_CHANNELS * RECORDS_PER_CHANNEL);
      problems++;
    end
  endtask

  // Hold each reset for its minimum length, from an unknown start and later alone
  initial begin
    $display("four-state: both resets low for %0.1f ns from an unknown start", RESET_LENGTH);
    #(RESET_LENGTH);
    #0.1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking = 1'b1;
    traffic("after both resets");

    $display("four-state: rst_n alone low for %0.1f ns", RESET_LENGTH);
    @(negedge clk);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    traffic("after rst_n");

    $display("four-state: ring_rst_n alone low for %0.1f ns", RESET_LENGTH);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    #(RESET_LENGTH);
    ring_rst_n = 1'b1;
    traffic("after ring_rst_n");

    $display("four-state: %0d clk and %0d ring_clk edges checked, %0d results, %0d unknown values",
             clk_checks, ring_checks, results, unknowns);
    if (unknowns == 0 && problems == 0) begin
      $display("four-state: PASS");
    end else begin
      $display("four-state: FAIL");
    end
    $finish;
  end

endmodule
