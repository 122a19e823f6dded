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
  input  logic                iv_first,
  input  logic                iv_seg_last,
  input  logic [TIME_W-1:0]   iv_time,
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
  } edge_tag_t;

  localparam int CHANNEL_W = $clog2(NUM_CHANNELS);

  // Each channel's entry has its own gated clock
  /* verilator lint_off MULTIDRIVEN */
  logic [PHASE_W-1:0]  phase_q [NUM_CHANNELS];
  logic [PERIOD_W-1:0] period_q [NUM_CHANNELS];
  /* verilator lint_on MULTIDRIVEN */

  logic [9:7]  valid_q;
  edge_tag_t   tag_q [9:7];

  logic [GAIN_W-1:0]       kp_q;
  logic [GAIN_W-1:0]       ki_q;
  logic                    pterm_on_q;
  logic                    iterm_on_q;
  logic [PERIOD_W-1:0]     step_period_q;
  logic [TIME_W-1:0]       time_q;
  logic                    restart_q;
  logic signed [48:0]      step_q;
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

  // Multiply the signed count by T at edge 7. The count arrives zeroed and
  // negated for the forward pass, so that p = phi - step and
  // e = t - phi + step each need a single carry-in at edge 8. The product is
  // written as one row of T for each bit of the count, less the sign row,
  // which synthesizes faster than the multiply operator's recoded form.
  logic [48:0] rows [9];
  logic [48:0] step;

  for (genvar i = 0; i < 9; i++) begin : g_row
    assign rows[i] = {49{iv_step_count[i]}} & (49'(step_period_q) << i);
  end

  assign step = rows[0] + rows[1] + rows[2] + rows[3] + rows[4] + rows[5] + rows[6] + rows[7] - rows[8];

  always_ff @(posedge clk) begin
    step_q <= step;
    time_q <= iv_time;
    restart_q <= !cfg_ref && !iv_forward && iv_first;
    tag_q[7] <= '{
      channel:  iv_channel,
      forward:  iv_forward,
      seg_last: iv_seg_last
    };
  end

  // Predict at edge 8
  logic [PHASE_W-1:0] time_wide;
  logic [PHASE_W-1:0] phase;
  logic [PHASE_W-1:0] step_wide;

  assign time_wide = {time_q, 16'b0};
  assign phase = restart_q ? time_wide : phase_q[tag_q[7].channel[CHANNEL_W-1:0]];
  assign step_wide = {{7{step_q[48]}}, step_q, 8'b0};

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
    tag_q[8] <= tag_q[7];
  end

  // Saturate the TIE at edge 9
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

  // Shift the gain terms at edge 9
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
    tag_q[9] <= tag_q[8];
  end

  // Select the state to write. The reference mode leaves the backward pass
  // without any update.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_q <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        update_q[c] <= valid_q[8] && tag_q[8].channel == 2'(c) && (tag_q[8].forward || !cfg_ref);
      end
    end
  end

  // Write phase and period at edge 10, where the channel's next edge reads
  // them at its edge 7 four cycles later
  logic [PERIOD_W-1:0] period;
  logic [PHASE_W-1:0]  phase_next;
  logic [PERIOD_W-1:0] period_next;

  assign period = period_q[tag_q[9].channel[CHANNEL_W-1:0]];
  assign phase_next = pred_hold_q + pterm_q;

  // Subtract the integral term in the backward pass, where a late edge
  // means that the period is too long
  assign period_next = tag_q[9].forward ? period + iterm_q : period - iterm_q;

  // Select T for the next edge's stage 7 one cycle ahead. The channel's
  // entry may be written at this same edge, so its new value is passed on.
  logic [PERIOD_W-1:0] ahead_period;

  always_comb begin
    ahead_period = period_next;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (iv_next_channel == 2'(c) && !update_q[c]) begin
        ahead_period = period_q[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    step_period_q <= ahead_period;
  end

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    logic state_clk;

    clock_gate u_state_gate (
      .clk     (clk),
      .en      (update_q[c] || acq_start),
      .scan_en (scan_en),
      .gclk    (state_clk)
    );

    always_ff @(posedge state_clk) begin
      if (acq_start) begin
        phase_q[c] <= cfg_phase0;
        period_q[c] <= cfg_period0;
      end else begin
        phase_q[c] <= phase_next;
        period_q[c] <= period_next;
      end
    end
  end

  // Register the results. The period entry still holds the T that was read
  // at edge 7, because this edge's write lands at edge 10.
  always_ff @(posedge clk) begin
    cm_channel_q <= tag_q[9].channel;
    cm_seg_last_q <= tag_q[9].seg_last;
    cm_tie_q <= tie_q;
    cm_period_q <= period[PERIOD_W-1:8];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      cm_valid_q <= 1'b0;
    end else begin
      valid_q <= {valid_q[8:7], iv_valid};
      cm_valid_q <= valid_q[9] && tag_q[9].forward;
    end
  end

  assign cm_valid    = cm_valid_q;
  assign cm_channel  = cm_channel_q;
  assign cm_seg_last = cm_seg_last_q;
  assign cm_tie      = cm_tie_q;
  assign cm_period   = cm_period_q;

endmodule
