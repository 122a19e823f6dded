// Edge interval and UI count

module interval
  import alofi_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               acq_start,
  input  logic [RECIP_W-1:0] cfg_recip,

  input  logic               mux_valid,
  input  logic [1:0]         mux_channel,
  input  logic               mux_forward,
  input  logic               mux_first,
  input  logic               mux_seg_last,
  input  logic [TIME_W-1:0]  mux_time,
  input  logic               mux_polarity,

  output logic               iv_valid,
  output logic [1:0]         iv_channel,
  output logic               iv_forward,
  output logic               iv_first,
  output logic               iv_seg_last,
  output logic [TIME_W-1:0]  iv_time,
  output logic               iv_polarity,
  output logic [COUNT_W-1:0] iv_count
);

  typedef struct packed {
    logic [1:0] channel;
    logic       forward;
    logic       first;
    logic       seg_last;
    logic       polarity;
    logic       zero;
  } edge_tag_t;

  localparam int CHANNEL_W = $clog2(NUM_CHANNELS);

  // Each channel's entry has its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [TIME_W-1:0] prev_q [NUM_CHANNELS];
  logic [TIME_W-1:0] last_q [NUM_CHANNELS];
  /* verilator lint_on MULTIDRIVEN */
  logic [NUM_CHANNELS-1:0] has_last_q;

  logic [6:2]  valid_q;
  edge_tag_t   tag_q [6:2];
  logic [4:3]  over_q;

  logic [TIME_W-1:0]  delta_q;
  logic [55:0]        partial_q [2];
  logic [23:0]        product_q;
  logic [COUNT_W-1:0] count_q;
  logic [COUNT_W-1:0] count_out_q;
  logic [TIME_W-1:0]  time_q;

  // Keep each channel's previous and last forward timestamps
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic prev_clk;
    logic last_clk;

    clock_gate u_prev_gate (
      .clk     (clk),
      .en      (mux_valid && mux_channel == 2'(c)),
      .scan_en (scan_en),
      .gclk    (prev_clk)
    );

    clock_gate u_last_gate (
      .clk     (clk),
      .en      (mux_valid && mux_forward && mux_channel == 2'(c)),
      .scan_en (scan_en),
      .gclk    (last_clk)
    );

    always_ff @(posedge prev_clk) begin
      prev_q[c] <= mux_time;
    end

    always_ff @(posedge last_clk) begin
      last_q[c] <= mux_time;
    end
  end

  // Mark channels that have a forward edge
  always_ff @(posedge clk) begin
    if (rst || acq_start) begin
      has_last_q <= '0;
    end else if (mux_valid && mux_forward) begin
      has_last_q[mux_channel[CHANNEL_W-1:0]] <= 1'b1;
    end
  end

  // Form the interval at edge 2
  logic [TIME_W-1:0] prev_time;
  logic [TIME_W-1:0] last_time;
  logic [TIME_W-1:0] minuend;
  logic [TIME_W-1:0] subtrahend;
  logic              gap;

  assign prev_time = prev_q[mux_channel[CHANNEL_W-1:0]];
  assign last_time = last_q[mux_channel[CHANNEL_W-1:0]];
  assign gap = mux_forward && mux_first && has_last_q[mux_channel[CHANNEL_W-1:0]];

  // Swap the operands for the backward pass, which runs down in time
  assign minuend = mux_forward ? mux_time : prev_time;
  assign subtrahend = !mux_forward ? mux_time : (mux_first ? last_time : prev_time);

  always_ff @(posedge clk) begin
    delta_q <= minuend - subtrahend;
    tag_q[2] <= '{
      channel:  mux_channel,
      forward:  mux_forward,
      first:    mux_first,
      seg_last: mux_seg_last,
      polarity: mux_polarity,
      zero:     mux_first && !gap
    };
  end

  // Multiply by the halves of R at edge 3
  always_ff @(posedge clk) begin
    partial_q[0] <= delta_q[39:0] * cfg_recip[15:0];
    partial_q[1] <= delta_q[39:0] * cfg_recip[31:16];
    over_q[3] <= |delta_q[47:40];
  end

  // Add the halves and round half up at edge 4
  always_ff @(posedge clk) begin
    product_q <= 24'(({16'b0, partial_q[0]} + {partial_q[1], 16'b0} + (72'd1 << 47)) >> 48);
    over_q[4] <= over_q[3];
  end

  // Saturate the count at edge 5
  always_ff @(posedge clk) begin
    if (tag_q[4].zero) begin
      count_q <= '0;
    end else if (over_q[4] || |product_q[23:8]) begin
      count_q <= '1;
    end else begin
      count_q <= product_q[7:0];
    end
  end

  // Hold the count for one more edge, where the timestamp is read back
  always_ff @(posedge clk) begin
    count_out_q <= count_q;
  end

  // Reread the timestamp from the channel's history. It is written at edge 2
  // and holds until the channel's next edge writes it at edge 6 at the
  // earliest, which saves a 48-bit delay line.
  always_ff @(posedge clk) begin
    time_q <= prev_q[tag_q[5].channel[CHANNEL_W-1:0]];
  end

  // Shift the tags
  always_ff @(posedge clk) begin
    for (int e = 3; e <= 6; e++) begin
      tag_q[e] <= tag_q[e - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[5:2], mux_valid};
    end
  end

  assign iv_valid    = valid_q[6];
  assign iv_channel  = tag_q[6].channel;
  assign iv_forward  = tag_q[6].forward;
  assign iv_first    = tag_q[6].first;
  assign iv_seg_last = tag_q[6].seg_last;
  assign iv_time     = time_q;
  assign iv_polarity = tag_q[6].polarity;
  assign iv_count    = count_out_q;

endmodule
