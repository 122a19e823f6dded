// Clock model and TIE

module clock_model
  import alofi_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                acq_start,
  input  logic                cfg_ref,
  input  logic [GAIN_W-1:0]   cfg_kp,
  input  logic [GAIN_W-1:0]   cfg_ki,
  input  logic [PHASE_W-1:0]  cfg_phase0,
  input  logic [PERIOD_W-1:0] cfg_period0,

  input  logic                iv_valid,
  input  logic [1:0]          iv_channel,
  input  logic                iv_forward,
  input  logic                iv_seg_last,
  input  logic                iv_hold,
  input  logic                iv_restart,
  input  logic [TIME_W-1:0]   iv_time,
  input  logic [COUNT_W-1:0]  iv_ref_count,
  input  logic signed [8:0]   iv_step_count,
  input  logic [1:0]          iv_next_channel,

  output logic                cm_valid,
  output logic [1:0]          cm_channel,
  output logic                cm_seg_last,
  output logic [TIE_W-1:0]    cm_tie,
  output logic [31:0]         cm_period
);

  typedef struct packed {
    logic [1:0] channel;
    logic       forward;
    logic       seg_last;
    logic       hold;
    logic       restart;
  } edge_tag_t;

  localparam int CHANNEL_W = $clog2(NUM_CHANNELS);
  localparam int STEP_W = PHASE_W - 8;

  // Channel state, one gated register set each
  logic [PHASE_W-1:0]  channel_phase [NUM_CHANNELS];
  logic [PERIOD_W-1:0] channel_period [NUM_CHANNELS];

  logic [12:7]  valid_q;
  edge_tag_t    tag_q [12:7];

  logic [GAIN_W-1:0]       kp_q;
  logic [GAIN_W-1:0]       ki_q;
  logic                    pterm_on_q;
  logic                    iterm_on_q;
  logic [PERIOD_W-1:0]     ref_period_q;
  logic [STEP_W-1:0]       ref_sum_q;
  logic [STEP_W-1:9]       ref_carry_q;
  logic [STEP_W-1:0]       ref_step_q;
  logic signed [8:0]       step_count_q [9:7];
  logic [PERIOD_W-1:0]     step_period_q;
  logic [TIME_W-1:0]       time_q [10:7];
  logic [STEP_W-1:0]       step_q;
  logic [PHASE_W-1:0]      pred_q;
  logic [PHASE_W-1:0]      error_q;
  logic [PHASE_W-1:0]      pred_hold_q;
  logic [PHASE_W-1:0]      pterm_q;
  logic [PERIOD_W-1:0]     iterm_q;
  logic [TIE_W-1:0]        tie_q;
  logic [NUM_CHANNELS-1:0] update_q;

  logic             cm_valid_q;
  logic [1:0]       cm_channel_q;
  logic             cm_seg_last_q;
  logic [TIE_W-1:0] cm_tie_q;
  logic [31:0]      cm_period_q;

  // Read T for the reference product at edge 6. The reference mode never
  // changes T after START, so this read needs no forwarding. The register
  // holds still in PLL mode, which does not use the product.
  logic [PERIOD_W-1:0] ref_period;

  always_comb begin
    ref_period = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (iv_next_channel == 2'(c)) begin
        ref_period = channel_period[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_ref) begin
      ref_period_q <= ref_period;
    end
  end

  // Multiply T by the bytes of the full count at edge 7. Only the low 56
  // bits of g x T count, because the product is shifted by 8 into the 64-bit
  // phase, so the upper byte products are kept short.
  logic [STEP_W-1:0] ref_rows [4];

  for (genvar i = 0; i < 4; i++) begin : g_ref_part
    localparam int PART_W = STEP_W - 8 * i < PERIOD_W + 8 ? STEP_W - 8 * i : PERIOD_W + 8;
    localparam int OPERAND_W = PART_W < PERIOD_W ? PART_W : PERIOD_W;

    logic [PART_W-1:0] product;
    logic [PART_W-1:0] ref_part_q;

    assign product = iv_ref_count[8*i +: 8] * ref_period_q[OPERAND_W-1:0];

    always_ff @(posedge clk) begin
      ref_part_q <= product;
    end

    assign ref_rows[i] = STEP_W'(ref_part_q) << (8 * i);
  end

  // Compress the byte products into two rows at edge 8. Below bit 9 the
  // carry row is always zero and is not kept.
  logic [STEP_W-1:0] ref_level_sum [2];
  logic [STEP_W-1:0] ref_level_carry [2];

  assign ref_level_sum[0] = ref_rows[0] ^ ref_rows[1] ^ ref_rows[2];
  assign ref_level_carry[0] = ((ref_rows[0] & ref_rows[1]) | (ref_rows[0] & ref_rows[2])
                             | (ref_rows[1] & ref_rows[2])) << 1;
  assign ref_level_sum[1] = ref_level_sum[0] ^ ref_level_carry[0] ^ ref_rows[3];
  assign ref_level_carry[1] = ((ref_level_sum[0] & ref_level_carry[0]) | (ref_level_sum[0] & ref_rows[3])
                             | (ref_level_carry[0] & ref_rows[3])) << 1;

  always_ff @(posedge clk) begin
    ref_sum_q <= ref_level_sum[1];
    ref_carry_q <= ref_level_carry[1][STEP_W-1:9];
  end

  // Add the rows negated at edge 9, as -(s + c) = ~s + ~c + 2, because the
  // step enters the prediction subtracted
  always_ff @(posedge clk) begin
    ref_step_q <= ~ref_sum_q + ~{ref_carry_q, 9'b0} + STEP_W'(2);
  end

  // Delay the edge to the loop
  always_ff @(posedge clk) begin
    step_count_q[7] <= iv_step_count;
    for (int e = 8; e <= 9; e++) begin
      step_count_q[e] <= step_count_q[e - 1];
    end

    time_q[7] <= iv_time;
    for (int e = 8; e <= 10; e++) begin
      time_q[e] <= time_q[e - 1];
    end

    tag_q[7] <= '{
      channel:  iv_channel,
      forward:  iv_forward,
      seg_last: iv_seg_last,
      hold:     iv_hold,
      restart:  iv_restart
    };
    for (int e = 8; e <= 12; e++) begin
      tag_q[e] <= tag_q[e - 1];
    end
  end

  // Multiply the signed count by T at edge 10, or take the reference
  // product. The count arrives zeroed and negated for the forward pass, so
  // that p = phi - step and e = t - phi + step each need a single carry-in at
  // edge 11. The product is written as one row of T for each bit of the
  // count, less the sign row, which synthesizes faster than the multiply
  // operator's recoded form.
  logic [48:0] rows [9];
  logic [48:0] step;

  for (genvar i = 0; i < 9; i++) begin : g_row
    assign rows[i] = {49{step_count_q[9][i]}} & (49'(step_period_q) << i);
  end

  assign step = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] - rows[8];

  always_ff @(posedge clk) begin
    if (cfg_ref) begin
      step_q <= ref_step_q;
    end else begin
      step_q <= STEP_W'($signed(step));
    end
  end

  // Predict at edge 11
  logic [PHASE_W-1:0] time_wide;
  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] step_wide;

  assign time_wide = {time_q[10], 16'b0};
  assign phase = tag_q[10].restart ? time_wide : channel_phase[tag_q[10].channel[CHANNEL_W-1:0]];
  assign step_wide = {step_q, 8'b0};

  // Form e = t - phi + step beside p through one carry-save level
  logic [PHASE_W-1:0] save_sum;
  logic [PHASE_W-1:0] save_carry;

  assign save_sum = time_wide ^ ~phase ^ step_wide;
  assign save_carry = {(time_wide[62:0] & ~phase[62:0])
                     | (time_wide[62:0] & step_wide[62:0])
                     | (~phase[62:0] & step_wide[62:0]), 1'b1};

  always_ff @(posedge clk) begin
    pred_q <= phase - step_wide;
    error_q <= save_sum + save_carry;
  end

  // Saturate the TIE at edge 12
  logic signed [PHASE_W-1:0] error_signed;
  logic                      tie_over;

  assign error_signed = $signed(error_q);
  assign tie_over = error_q[63:47] != {17{error_q[63]}};

  always_ff @(posedge clk) begin
    if (!tie_over) begin
      tie_q <= error_q[47:16];
    end else if (error_q[63]) begin
      tie_q <= 32'h8000_0000;
    end else begin
      tie_q <= 32'h7FFF_FFFF;
    end
  end

  // Copy the static gains beside the shifters. A zero gain code disables
  // its term, and so does the reference mode.
  always_ff @(posedge clk) begin
    kp_q <= cfg_kp;
    ki_q <= cfg_ki;
    pterm_on_q <= !cfg_ref && cfg_kp != '0;
    iterm_on_q <= !cfg_ref && cfg_ki != '0;
  end

  // Shift the gain terms at edge 12
  always_ff @(posedge clk) begin
    if (pterm_on_q) begin
      pterm_q <= error_signed >>> kp_q;
    end else begin
      pterm_q <= '0;
    end

    if (iterm_on_q) begin
      iterm_q <= PERIOD_W'($signed(error_q[63:8]) >>> ki_q);
    end else begin
      iterm_q <= '0;
    end

    pred_hold_q <= pred_q;
  end

  // Select the state to write. The reference mode, and a held segment in
  // PLL mode, leave the backward pass without any update.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_q <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        update_q[c] <= valid_q[11] && tag_q[11].channel == 2'(c)
                    && (tag_q[11].forward || (!cfg_ref && !tag_q[11].hold));
      end
    end
  end

  // Check that every forward edge writes its channel's state. The hold tag may
  // stop the update of a backward edge only, so the tag of a forward read is
  // never used here.
  assert property (@(posedge clk) disable iff (rst) valid_q[11] && tag_q[11].forward |=> |update_q)
    else $error("clock_model: a forward edge left its channel's state unchanged");

  // Write phase and period at edge 13, where the channel's next edge takes
  // them at its edges 9 and 11, four cycles later
  logic [PERIOD_W-1:0] period;
  logic [PHASE_W-1:0]  phase_next;
  logic [PERIOD_W-1:0] period_next;

  assign period = channel_period[tag_q[12].channel[CHANNEL_W-1:0]];
  assign phase_next = pred_hold_q + pterm_q;

  // Subtract the integral term in the backward pass, where a late edge
  // means that the period is too long
  assign period_next = tag_q[12].forward ? period + iterm_q : period - iterm_q;

  // Select T for the next edge's step one cycle ahead. The channel's entry
  // may be written at this same edge, so its new value is passed on.
  logic [PERIOD_W-1:0] ahead_period;

  always_comb begin
    ahead_period = period_next;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (tag_q[8].channel == 2'(c) && !update_q[c]) begin
        ahead_period = channel_period[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    step_period_q <= ahead_period;
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic                state_clk;
    logic [PHASE_W-1:0]  phase_q;
    logic [PERIOD_W-1:0] period_q;

    clock_gate u_state_gate (
      .clk     (clk),
      .en      (update_q[c] || acq_start),
      .scan_en (scan_en),
      .gclk    (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (acq_start) begin
        phase_q <= cfg_phase0;
        period_q <= cfg_period0;
      end else begin
        phase_q <= phase_next;
        period_q <= period_next;
      end
    end

    assign channel_phase[c] = phase_q;
    assign channel_period[c] = period_q;
  end

  // Register the results. The period entry still holds the T that was read
  // at edge 9, because this edge's write lands at edge 13.
  always_ff @(posedge clk) begin
    cm_channel_q <= tag_q[12].channel;
    cm_seg_last_q <= tag_q[12].seg_last;
    cm_tie_q <= tie_q;
    cm_period_q <= period[PERIOD_W-1:8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      cm_valid_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[11:7], iv_valid};
      cm_valid_q <= valid_q[12] && tag_q[12].forward;
    end
  end

  assign cm_valid    = cm_valid_q;
  assign cm_channel  = cm_channel_q;
  assign cm_seg_last = cm_seg_last_q;
  assign cm_tie      = cm_tie_q;
  assign cm_period   = cm_period_q;

endmodule
