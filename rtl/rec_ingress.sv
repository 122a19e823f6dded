// Record intake

module rec_ingress
  import alofi_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                rst_early,
  input  logic                scan_en,

  input  logic                rec_tvalid,
  output logic                rec_tready,
  input  logic                rec_tlast,
  input  logic [1:0]          rec_tid,
  // Bits 63:49 are reserved and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]         rec_tdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                intake,
  input  logic [3:0]          cfg_enable,

  output logic                in_valid,
  output logic [1:0]          in_channel,
  output logic [TIME_W:0]     in_data,
  output logic                in_last,
  input  logic [3:0]          in_ready,

  output logic [31:0]         drop_count
);

  localparam int RECORD_W = TIME_W + 1;
  localparam int ENTRY_W = RECORD_W + 3;
  localparam logic [3:0] PRESENT = 4'((1 << NUM_CHANNELS) - 1);

  logic                rec_tready_q;
  logic                main_valid_q;
  logic                skid_valid_q;
  logic [ENTRY_W-1:0]  main_q;
  logic [ENTRY_W-1:0]  skid_q;
  logic [ENTRY_W-1:0]  beat;

  logic                accept;
  logic [3:0]          channel_open;
  logic [1:0]          main_channel;
  logic                keep;
  logic                take;
  logic                drop;
  logic                main_free;
  logic                main_load;
  logic                skid_load;
  logic                main_valid_next;
  logic                skid_valid_next;
  logic                main_clk;
  logic                skid_clk;
  logic [31:0]         drop_count_q;

  // Take a beat from the pins
  assign accept = rec_tvalid && rec_tready_q;
  assign beat = {rec_tlast, rec_tid, rec_tdata[RECORD_W-1:0]};

  // Drop records of absent or disabled channels
  assign channel_open = cfg_enable & PRESENT;
  assign main_channel = main_q[ENTRY_W-2 -: 2];
  assign keep = channel_open[main_channel];
  assign take = main_valid_q && (!keep || in_ready[main_channel]);
  assign drop = main_valid_q && !keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count_q <= '0;
    end else if (drop && !(&drop_count_q)) begin
      drop_count_q <= drop_count_q + 32'd1;
    end
  end

  // Steer the beat into the main or the skid entry
  // The main entry sits next to the pins and holds while replay has no bank
  // free. The skid entry catches the one beat that the registered ready has
  // already let in, so the stream can run at one record per cycle.
  assign main_free = !main_valid_q || take;
  assign main_load = main_free && (skid_valid_q || accept);
  assign skid_load = accept && !main_free;
  assign main_valid_next = main_free ? (skid_valid_q || accept) : 1'b1;
  assign skid_valid_next = skid_valid_q ? !main_free : skid_load;

  clock_gate u_main_gate (
    .clk     (clk),
    .en      (main_load),
    .scan_en (scan_en),
    .gclk    (main_clk)
  );

  clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge main_clk) begin
    main_q <= skid_valid_q ? skid_q : beat;
  end

  always_ff @(posedge skid_clk) begin
    skid_q <= beat;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
    end
  end

  // Hand the main entry to replay
  assign in_valid = main_valid_q && keep;
  assign in_last = main_q[ENTRY_W-1];
  assign in_channel = main_channel;
  assign in_data = main_q[RECORD_W-1:0];

  // Keep ready while the skid entry is free
  always_ff @(posedge clk) begin
    if (rst_early) begin
      rec_tready_q <= 1'b0;
    end else begin
      rec_tready_q <= intake && !skid_valid_next;
    end
  end

  assign rec_tready = rec_tready_q;
  assign drop_count = drop_count_q;

endmodule
