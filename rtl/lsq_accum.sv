// Least-squares sums

module lsq_accum
  import alofi_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               acq_start,

  input  logic               pt_valid,
  input  logic [1:0]         pt_channel,
  input  logic [INDEX_W-1:0] pt_index,
  input  logic [TIME_W-1:0]  pt_tau,

  input  logic [1:0]         rb_channel,
  input  logic [6:0]         rb_index,
  input  logic [TIME_W:0]    origin_rb_data,
  output logic [SUM_W-1:0]   lsq_rb_data
);

  localparam int CHANNEL_W = $clog2(NUM_CHANNELS);

  // Channel sums, one gated register set each
  logic [INDEX_W-1:0] channel_count [NUM_CHANNELS];
  logic [SUM_W-1:0]   channel_index [NUM_CHANNELS];
  logic [SUM_W-1:0]   channel_square [NUM_CHANNELS];
  logic [SUM_W-1:0]   channel_tau [NUM_CHANNELS];
  logic [SUM_W-1:0]   channel_index_tau [NUM_CHANNELS];

  logic [10:8]        valid_q;
  logic [1:0]         channel_q [10:8];
  logic [INDEX_W-1:0] index_q [10:8];
  logic [TIME_W-1:0]  tau_q [10:8];

  logic [55:0]        tau_part_q [4];
  logic [39:0]        square_part_q [4];
  logic [SUM_W-1:0]   index_tau_q;
  logic [63:0]        index_square_q;

  logic [INDEX_W-1:0] prior_count_q;
  logic [SUM_W-1:0]   prior_index_q;
  logic [SUM_W-1:0]   prior_square_q;
  logic [SUM_W-1:0]   prior_tau_q;
  logic [SUM_W-1:0]   prior_index_tau_q;

  // Take the edge at edge 8, next to the multipliers
  always_ff @(posedge clk) begin
    index_q[8] <= pt_index;
    tau_q[8] <= pt_tau;
    channel_q[8] <= pt_channel;
  end

  // Multiply by the bytes of N at edge 9
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      tau_part_q[i] <= index_q[8][8*i +: 8] * tau_q[8];
      square_part_q[i] <= index_q[8][8*i +: 8] * index_q[8];
    end
    index_q[9] <= index_q[8];
    tau_q[9] <= tau_q[8];
    channel_q[9] <= channel_q[8];
  end

  // Add the byte products at edge 10
  always_ff @(posedge clk) begin
    index_tau_q <= SUM_W'(tau_part_q[0])
                 + (SUM_W'(tau_part_q[1]) << 8)
                 + (SUM_W'(tau_part_q[2]) << 16)
                 + (SUM_W'(tau_part_q[3]) << 24);
    index_square_q <= 64'(square_part_q[0])
                    + (64'(square_part_q[1]) << 8)
                    + (64'(square_part_q[2]) << 16)
                    + (64'(square_part_q[3]) << 24);
    index_q[10] <= index_q[9];
    tau_q[10] <= tau_q[9];
    channel_q[10] <= channel_q[9];
  end

  // Read the channel's sums at edge 10, beside the products. Its previous
  // edge came at least four cycles earlier, so that edge's write at edge 11
  // has landed by then.
  logic [CHANNEL_W-1:0] prior_channel;

  assign prior_channel = channel_q[9][CHANNEL_W-1:0];

  always_ff @(posedge clk) begin
    prior_count_q <= channel_count[prior_channel];
    prior_index_q <= channel_index[prior_channel];
    prior_square_q <= channel_square[prior_channel];
    prior_tau_q <= channel_tau[prior_channel];
    prior_index_tau_q <= channel_index_tau[prior_channel];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[9:8], pt_valid};
    end
  end

  // Accumulate at edge 11 into the channel's own sums
  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic               sum_clk;
    logic [INDEX_W-1:0] sum_count_q;
    logic [SUM_W-1:0]   sum_index_q;
    logic [SUM_W-1:0]   sum_square_q;
    logic [SUM_W-1:0]   sum_tau_q;
    logic [SUM_W-1:0]   sum_index_tau_q;

    clock_gate u_sum_gate (
      .clk     (clk),
      .en      ((valid_q[10] && channel_q[10] == 2'(c)) || acq_start),
      .scan_en (scan_en),
      .gclk    (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      if (acq_start) begin
        sum_count_q <= '0;
        sum_index_q <= '0;
        sum_square_q <= '0;
        sum_tau_q <= '0;
        sum_index_tau_q <= '0;
      end else begin
        sum_count_q <= prior_count_q + 1'b1;
        sum_index_q <= prior_index_q + SUM_W'(index_q[10]);
        sum_square_q <= prior_square_q + SUM_W'(index_square_q);
        sum_tau_q <= prior_tau_q + SUM_W'(tau_q[10]);
        sum_index_tau_q <= prior_index_tau_q + index_tau_q;
      end
    end

    assign channel_count[c] = sum_count_q;
    assign channel_index[c] = sum_index_q;
    assign channel_square[c] = sum_square_q;
    assign channel_tau[c] = sum_tau_q;
    assign channel_index_tau[c] = sum_index_tau_q;
  end

  // Select the readback word
  logic [CHANNEL_W-1:0] read_channel;

  assign read_channel = rb_channel[CHANNEL_W-1:0];

  always_comb begin
    lsq_rb_data = '0;
    if (int'(rb_channel) < NUM_CHANNELS) begin
      case (rb_index)
        7'd0:    lsq_rb_data = SUM_W'(channel_count[read_channel]);
        7'd1:    lsq_rb_data = channel_index[read_channel];
        7'd2:    lsq_rb_data = channel_square[read_channel];
        7'd3:    lsq_rb_data = channel_tau[read_channel];
        7'd4:    lsq_rb_data = channel_index_tau[read_channel];
        7'd5:    lsq_rb_data = {15'b0, origin_rb_data[TIME_W], 16'b0, origin_rb_data[TIME_W-1:0]};
        default: lsq_rb_data = '0;
      endcase
    end
  end

endmodule
