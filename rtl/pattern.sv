// Bit history and UI index

module pattern
  import alofi_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               acq_start,

  input  logic               iv_valid,
  input  logic [1:0]         iv_channel,
  input  logic               iv_forward,
  input  logic [TIME_W-1:0]  iv_time,
  input  logic               iv_polarity,
  input  logic [COUNT_W-1:0] iv_count,

  output logic               pt_valid,
  output logic [1:0]         pt_channel,
  output logic [2:0]         pt_pattern,
  output logic [INDEX_W-1:0] pt_index,
  output logic [TIME_W-1:0]  pt_tau,

  input  logic [1:0]         rb_channel,
  output logic [TIME_W:0]    origin_rb_data
);

  localparam int CHANNEL_W = $clog2(NUM_CHANNELS);

  // Channel state, one gated register set each
  logic [INDEX_W-1:0] channel_index [NUM_CHANNELS];
  logic [2:0]         channel_history [NUM_CHANNELS];
  logic [TIME_W-1:0]  channel_origin [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] has_origin_q;

  logic               valid_q;
  logic [1:0]         channel_q;
  logic [2:0]         pattern_q;
  logic [INDEX_W-1:0] pattern_index_q;
  logic [TIME_W-1:0]  tau_q;

  logic [CHANNEL_W-1:0] channel;
  logic                 forward_edge;

  assign channel = iv_channel[CHANNEL_W-1:0];
  assign forward_edge = iv_valid && iv_forward;

  // Advance the UI index
  logic [INDEX_W-1:0] index_next;

  assign index_next = channel_index[channel] + iv_count;

  // Shift the level before the edge into the history once per UI
  logic [2:0] history;
  logic [2:0] history_next;
  logic       level;

  assign history = channel_history[channel];
  assign level = !iv_polarity;

  always_comb begin
    case (iv_count)
      COUNT_W'(0): history_next = history;
      COUNT_W'(1): history_next = {history[1:0], level};
      COUNT_W'(2): history_next = {history[0], level, level};
      default:     history_next = {3{level}};
    endcase
  end

  // Measure from the first forward edge of the acquisition
  logic [TIME_W-1:0] tau;

  assign tau = has_origin_q[channel] ? iv_time - channel_origin[channel] : '0;

  // Update the channel state
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic               select;
    logic               state_clk;
    logic               origin_clk;
    logic [INDEX_W-1:0] index_q;
    logic [2:0]         history_q;
    logic [TIME_W-1:0]  origin_q;

    assign select = forward_edge && iv_channel == 2'(c);

    clock_gate u_state_gate (
      .clk     (clk),
      .en      (select || acq_start),
      .scan_en (scan_en),
      .gclk    (state_clk)
    );

    clock_gate u_origin_gate (
      .clk     (clk),
      .en      (select && !has_origin_q[c]),
      .scan_en (scan_en),
      .gclk    (origin_clk)
    );

    always_ff @(posedge state_clk) begin
      if (acq_start) begin
        index_q <= '0;
        history_q <= '0;
      end else begin
        index_q <= index_next;
        history_q <= history_next;
      end
    end

    always_ff @(posedge origin_clk) begin
      origin_q <= iv_time;
    end

    assign channel_index[c] = index_q;
    assign channel_history[c] = history_q;
    assign channel_origin[c] = origin_q;
  end

  always_ff @(posedge clk) begin
    if (rst || acq_start) begin
      has_origin_q <= '0;
    end else if (forward_edge) begin
      has_origin_q[channel] <= 1'b1;
    end
  end

  // Register the edge 7 outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= forward_edge;
    end
  end

  always_ff @(posedge clk) begin
    channel_q <= iv_channel;
    pattern_q <= history_next;
    pattern_index_q <= index_next;
    tau_q <= tau;
  end

  // Read back the time origin, 0 until the channel has one
  always_comb begin
    origin_rb_data = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (rb_channel == 2'(c) && has_origin_q[c]) begin
        origin_rb_data = {1'b1, channel_origin[c]};
      end
    end
  end

  assign pt_valid   = valid_q;
  assign pt_channel = channel_q;
  assign pt_pattern = pattern_q;
  assign pt_index   = pattern_index_q;
  assign pt_tau     = tau_q;

endmodule
