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
  output logic [SUM_W-1:0]   lsq_rb_data
);

  localparam int CHANNEL_W = $clog2(NUM_CHANNELS);

  // Each channel's entry has its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [INDEX_W-1:0] sum_count_q [NUM_CHANNELS];
  logic [SUM_W-1:0]   sum_index_q [NUM_CHANNELS];
  logic [SUM_W-1:0]   sum_square_q [NUM_CHANNELS];
  logic [SUM_W-1:0]   sum_tau_q [NUM_CHANNELS];
  logic [SUM_W-1:0]   sum_index_tau_q [NUM_CHANNELS];
  /* verilator lint_on MULTIDRIVEN */

  logic [9:8]  valid_q;
  logic [1:0]  channel_q [9:8];
  logic [63:0] tau_part_q [2];
  logic [31:0] square_part_q [3];
  logic [SUM_W-1:0] index_tau_q;
  logic [63:0]      index_square_q;

  // Split N into halves for the products at edge 8
  logic [15:0] index_low;
  logic [15:0] index_high;

  assign index_low = pt_index[15:0];
  assign index_high = pt_index[31:16];

  always_ff @(posedge clk) begin
    tau_part_q[0] <= index_low * pt_tau;
    tau_part_q[1] <= index_high * pt_tau;
    square_part_q[0] <= index_low * index_low;
    square_part_q[1] <= index_low * index_high;
    square_part_q[2] <= index_high * index_high;
    channel_q[8] <= pt_channel;
  end

  // Add the halves at edge 9
  always_ff @(posedge clk) begin
    index_tau_q <= {16'b0, tau_part_q[0]} + {tau_part_q[1], 16'b0};
    index_square_q <= {square_part_q[2], square_part_q[0]} + {15'b0, square_part_q[1], 17'b0};
    channel_q[9] <= channel_q[8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[8], pt_valid};
    end
  end

  // Accumulate through one adder per sum, shared by the channels. A channel
  // adds once in four cycles, so each sum is read and written back in one.
  // S1, SN and ST take an edge at edge 8 and the product sums two edges
  // later, so a channel's sums agree only while none of its edges is in flight.
  logic [CHANNEL_W-1:0] early_channel;
  logic [CHANNEL_W-1:0] late_channel;
  logic [INDEX_W-1:0]   count_next;
  logic [SUM_W-1:0]     index_next;
  logic [SUM_W-1:0]     tau_next;
  logic [SUM_W-1:0]     square_next;
  logic [SUM_W-1:0]     index_tau_next;

  assign early_channel = pt_channel[CHANNEL_W-1:0];
  assign late_channel = channel_q[9][CHANNEL_W-1:0];

  assign count_next = sum_count_q[early_channel] + 1'b1;
  assign index_next = sum_index_q[early_channel] + SUM_W'(pt_index);
  assign tau_next = sum_tau_q[early_channel] + SUM_W'(pt_tau);
  assign square_next = sum_square_q[late_channel] + SUM_W'(index_square_q);
  assign index_tau_next = sum_index_tau_q[late_channel] + index_tau_q;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic early_clk;
    logic late_clk;

    // Gate S1, SN and ST at edge 8 and the product sums at edge 10
    clock_gate u_early_gate (
      .clk     (clk),
      .en      ((pt_valid && pt_channel == 2'(c)) || acq_start),
      .scan_en (scan_en),
      .gclk    (early_clk)
    );

    clock_gate u_late_gate (
      .clk     (clk),
      .en      ((valid_q[9] && channel_q[9] == 2'(c)) || acq_start),
      .scan_en (scan_en),
      .gclk    (late_clk)
    );

    always_ff @(posedge early_clk) begin
      if (acq_start) begin
        sum_count_q[c] <= '0;
        sum_index_q[c] <= '0;
        sum_tau_q[c] <= '0;
      end else begin
        sum_count_q[c] <= count_next;
        sum_index_q[c] <= index_next;
        sum_tau_q[c] <= tau_next;
      end
    end

    always_ff @(posedge late_clk) begin
      if (acq_start) begin
        sum_square_q[c] <= '0;
        sum_index_tau_q[c] <= '0;
      end else begin
        sum_square_q[c] <= square_next;
        sum_index_tau_q[c] <= index_tau_next;
      end
    end
  end

  // Select the readback word
  logic [CHANNEL_W-1:0] read_channel;

  assign read_channel = rb_channel[CHANNEL_W-1:0];

  always_comb begin
    lsq_rb_data = '0;
    if (int'(rb_channel) < NUM_CHANNELS) begin
      case (rb_index)
        7'd0:    lsq_rb_data = SUM_W'(sum_count_q[read_channel]);
        7'd1:    lsq_rb_data = sum_index_q[read_channel];
        7'd2:    lsq_rb_data = sum_square_q[read_channel];
        7'd3:    lsq_rb_data = sum_tau_q[read_channel];
        7'd4:    lsq_rb_data = sum_index_tau_q[read_channel];
        default: lsq_rb_data = '0;
      endcase
    end
  end

endmodule
