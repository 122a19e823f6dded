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
  input  logic               cfg_ref,
  input  logic [RECIP_W-1:0] cfg_recip,

  input  logic               mux_valid,
  input  logic [1:0]         mux_channel,
  input  logic               mux_forward,
  input  logic               mux_first,
  input  logic               mux_seg_last,
  input  logic               mux_hold,
  input  logic [TIME_W-1:0]  mux_time,
  input  logic               mux_polarity,

  output logic               iv_valid,
  output logic [1:0]         iv_channel,
  output logic               iv_forward,
  output logic               iv_seg_last,
  output logic               iv_hold,
  output logic               iv_restart,
  output logic [TIME_W-1:0]  iv_time,
  output logic               iv_polarity,
  output logic [COUNT_W-1:0] iv_count,
  output logic [COUNT_W-1:0] iv_ref_count,
  output logic signed [8:0]  iv_step_count,
  output logic [1:0]         iv_next_channel
);

  typedef struct packed {
    logic [1:0] channel;
    logic       forward;
    logic       first;
    logic       seg_last;
    logic       hold;
    logic       polarity;
    logic       zero;
  } edge_tag_t;

  localparam int CHANNEL_W = $clog2(NUM_CHANNELS);

  // Channel timestamps, one gated register pair each
  logic [TIME_W-1:0] channel_prev [NUM_CHANNELS];
  logic [TIME_W-1:0] channel_last [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] has_last_q;

  logic [6:2]  valid_q;
  edge_tag_t   tag_q [6:2];

  logic [RECIP_W-1:0]  recip_q;
  logic [TIME_W-1:0]   delta_q;
  logic [55:8]         low_partial_q;
  logic [55:0]         partial_q [1:3];
  logic [71:1]         save_sum_q;
  logic [71:1]         save_carry_q;
  logic [COUNT_W-1:0]  product_q;
  logic [COUNT_W-1:0]  count_q;
  logic [COUNT_W-1:0]  ref_count_q;
  logic signed [8:0]   step_count_q;
  logic                restart_q;
  logic [TIME_W-1:0]   time_q;

  // Keep each channel's previous and last forward timestamps
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic              prev_clk;
    logic              last_clk;
    logic [TIME_W-1:0] prev_q;
    logic [TIME_W-1:0] last_q;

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
      prev_q <= mux_time;
    end

    always_ff @(posedge last_clk) begin
      last_q <= mux_time;
    end

    assign channel_prev[c] = prev_q;
    assign channel_last[c] = last_q;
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

  assign prev_time = channel_prev[mux_channel[CHANNEL_W-1:0]];
  assign last_time = channel_last[mux_channel[CHANNEL_W-1:0]];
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
      hold:     mux_hold,
      polarity: mux_polarity,
      zero:     mux_first && !gap
    };
  end

  // Copy the static reciprocal beside the multiplier
  always_ff @(posedge clk) begin
    recip_q <= cfg_recip;
  end

  // Multiply the whole interval by the bytes of R at edge 3. Nothing else
  // adds into the low byte of the first product, so it can never carry and
  // is not kept.
  always_ff @(posedge clk) begin
    low_partial_q <= 48'(56'(delta_q * recip_q[7:0]) >> 8);
    for (int i = 1; i < 4; i++) begin
      partial_q[i] <= delta_q * recip_q[8*i +: 8];
    end
  end

  // Compress the products and the rounding half into two rows at edge 4.
  // The rows hold product bits 79:8. Because d < 2^48 and R < 2^32, the sum
  // with the half stays below 2^80, so nothing carries out of the rows. The
  // carry row's bit 0 is always zero, so bit 0 of both rows is not kept.
  logic [71:0] rows [4];
  logic [71:0] half;
  logic [71:0] level_sum [3];
  logic [71:0] level_carry [3];

  assign rows[0] = 72'(low_partial_q);
  assign rows[1] = 72'(partial_q[1]);
  assign rows[2] = 72'(partial_q[2]) << 8;
  assign rows[3] = 72'(partial_q[3]) << 16;
  assign half = 72'd1 << 39;

  assign level_sum[0] = rows[0] ^ rows[1] ^ half;
  assign level_carry[0] = ((rows[0] & rows[1]) | (rows[0] & half) | (rows[1] & half)) << 1;
  assign level_sum[1] = level_sum[0] ^ level_carry[0] ^ rows[2];
  assign level_carry[1] = ((level_sum[0] & level_carry[0]) | (level_sum[0] & rows[2])
                         | (level_carry[0] & rows[2])) << 1;
  assign level_sum[2] = level_sum[1] ^ level_carry[1] ^ rows[3];
  assign level_carry[2] = ((level_sum[1] & level_carry[1]) | (level_sum[1] & rows[3])
                         | (level_carry[1] & rows[3])) << 1;

  always_ff @(posedge clk) begin
    save_sum_q <= level_sum[2][71:1];
    save_carry_q <= level_carry[2][71:1];
  end

  // Add the rows at edge 5, which leaves q = (P + 2^47) >> 48
  always_ff @(posedge clk) begin
    product_q <= COUNT_W'((save_sum_q + save_carry_q) >> 39);
  end

  // Zero the count of a first edge at edge 6
  logic [COUNT_W-1:0] count;

  assign count = tag_q[5].zero ? '0 : product_q;

  always_ff @(posedge clk) begin
    count_q <= count;
  end

  // Copy the count for the reference product, which needs a driver of its
  // own for its fanout. The copy holds still in PLL mode, which does not
  // use the product.
  always_ff @(posedge clk) begin
    if (cfg_ref) begin
      ref_count_q <= count;
    end
  end

  // Form the clock model's prediction count at edge 6. A forward pass in PLL
  // mode starts from the phase that the backward pass left, so its first
  // edge predicts with no gap, unless the backward pass was held.
  logic               predict_zero;
  logic [COUNT_W-1:0] predict_count;
  logic               restart;
  logic [7:0]         step_magnitude;

  assign predict_zero = tag_q[5].forward && tag_q[5].first && !tag_q[5].hold && !cfg_ref;
  assign predict_count = predict_zero ? '0 : count;

  // Check that a forward edge after the first predicts with its own count.
  // The hold tag may change only a first forward edge here, so the tag of a
  // later forward read is never used.
  assert property (@(posedge clk) valid_q[5] && tag_q[5].forward && !tag_q[5].first |-> predict_count == count)
    else $error("interval: a forward edge after the first lost its prediction count");

  // Restart the PLL's phase where the count does not fit its 9-bit step,
  // and at the first edge of a backward pass. The step is zeroed there, so
  // that the clock model predicts the edge itself and its error is 0.
  assign restart = !cfg_ref && ((|predict_count[COUNT_W-1:8]) || (!tag_q[5].forward && tag_q[5].first));
  assign step_magnitude = restart ? '0 : predict_count[7:0];

  // Negate the step in the forward pass, so that the clock model subtracts
  // it in both passes
  always_ff @(posedge clk) begin
    restart_q <= restart;
    if (tag_q[5].forward) begin
      step_count_q <= -$signed({1'b0, step_magnitude});
    end else begin
      step_count_q <= $signed({1'b0, step_magnitude});
    end
  end

  // Reread the timestamp from the channel's history. It is written at edge 2
  // and holds until the channel's next edge writes it at edge 6 at the
  // earliest, which saves a 48-bit delay line.
  always_ff @(posedge clk) begin
    time_q <= channel_prev[tag_q[5].channel[CHANNEL_W-1:0]];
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
  assign iv_seg_last = tag_q[6].seg_last;
  assign iv_hold     = tag_q[6].hold;
  assign iv_restart  = restart_q;
  assign iv_time     = time_q;
  assign iv_polarity = tag_q[6].polarity;
  assign iv_count    = count_q;
  assign iv_ref_count = ref_count_q;

  assign iv_step_count   = step_count_q;
  assign iv_next_channel = tag_q[5].channel;

endmodule
