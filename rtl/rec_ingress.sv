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
  logic                pin_valid_q;
  logic                pin_last_q;
  logic [1:0]          pin_channel_q;
  logic [RECORD_W-1:0] pin_data_q;

  logic [3:0]          channel_open;
  logic                keep;
  logic                push;
  logic                drop;
  logic                pop;
  logic [1:0]          count_q;
  logic [1:0]          count_next;
  logic                write_select_q;
  logic                read_select_q;
  logic [1:0]          entry_load;
  logic [ENTRY_W-1:0]  entry [2];
  logic [ENTRY_W-1:0]  head;
  logic [31:0]         drop_count_q;

  // Capture record pins
  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid_q <= 1'b0;
    end else begin
      pin_valid_q <= rec_tvalid && rec_tready_q;
    end
  end

  always_ff @(posedge clk) begin
    pin_last_q <= rec_tlast;
    pin_channel_q <= rec_tid;
    pin_data_q <= rec_tdata[RECORD_W-1:0];
  end

  // Drop records of absent or disabled channels
  assign channel_open = cfg_enable & PRESENT;
  assign keep = channel_open[pin_channel_q];
  assign push = pin_valid_q && keep;
  assign drop = pin_valid_q && !keep;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count_q <= '0;
    end else if (drop && !(&drop_count_q)) begin
      drop_count_q <= drop_count_q + 32'd1;
    end
  end

  // Load the skid entries
  assign entry_load[0] = push && !write_select_q;
  assign entry_load[1] = push && write_select_q;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] word_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {pin_last_q, pin_channel_q, pin_data_q};
    end

    assign entry[i] = word_q;
  end

  // Hand the oldest entry to replay
  assign head = entry[read_select_q];
  assign in_valid = count_q != 2'd0;
  assign in_last = head[ENTRY_W-1];
  assign in_channel = head[ENTRY_W-2 -: 2];
  assign in_data = head[RECORD_W-1:0];
  assign pop = in_valid && in_ready[in_channel];

  assign count_next = count_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_q <= 2'd0;
      write_select_q <= 1'b0;
      read_select_q <= 1'b0;
    end else begin
      count_q <= count_next;
      write_select_q <= write_select_q ^ push;
      read_select_q <= read_select_q ^ pop;
    end
  end

  // Raise ready only if the entries can take both the beat that may be accepted
  // at this edge and the one that the new ready admits, because both can
  // arrive before anything leaves.
  always_ff @(posedge clk) begin
    if (rst_early) begin
      rec_tready_q <= 1'b0;
    end else begin
      rec_tready_q <= intake && (count_next == 2'd0 || (count_next == 2'd1 && !rec_tready_q));
    end
  end

  assign rec_tready = rec_tready_q;
  assign drop_count = drop_count_q;

endmodule
