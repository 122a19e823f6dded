// Configuration and readback agent

module clk_ctrl
  import alofi_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  ring_alive,
  output logic                  clk_alive,
  output logic                  configured,

  input  logic                  cfg_req,
  output logic                  cfg_ack,
  input  logic [3:0]            snap_enable,
  input  logic                  snap_ref,
  input  logic [RECIP_W-1:0]    snap_recip,
  input  logic [GAIN_W-1:0]     snap_kp,
  input  logic [GAIN_W-1:0]     snap_ki,
  input  logic [PHASE_W-1:0]    snap_phase0,
  input  logic [PERIOD_W-1:0]   snap_period0,
  input  logic [SHIFT_W-1:0]    snap_shift,
  input  logic                  snap_run,
  input  logic                  snap_start,
  input  logic                  snap_clear,

  input  logic                  rb_req,
  output logic                  rb_ack,
  input  logic [1:0]            rb_sel_kind,
  input  logic [1:0]            rb_sel_channel,
  input  logic [6:0]            rb_sel_index,
  output logic [95:0]           rb_answer,

  output logic [3:0]            cfg_enable,
  output logic                  cfg_ref,
  output logic [RECIP_W-1:0]    cfg_recip,
  output logic [GAIN_W-1:0]     cfg_kp,
  output logic [GAIN_W-1:0]     cfg_ki,
  output logic [PHASE_W-1:0]    cfg_phase0,
  output logic [PERIOD_W-1:0]   cfg_period0,
  output logic [SHIFT_W-1:0]    cfg_shift,
  output logic                  intake,
  output logic                  acq_start,
  output logic                  hist_clear,

  output logic                  rb_valid,
  output logic [1:0]            rb_kind,
  output logic [1:0]            rb_channel,
  output logic [6:0]            rb_index,

  input  logic                  replay_idle,
  input  logic [31:0]           drop_count,
  input  logic                  clearing,
  input  logic [79:0]           lsq_rb_data,
  input  logic [95:0]           ddj_rb_data,
  input  logic                  hist_rb_done,
  input  logic [63:0]           hist_rb_data
);

  logic                  ring_alive_sync;
  logic                  alive_q;

  logic                  cfg_take;
  logic                  cfg_clk;
  logic [3:0]            enable_q;
  logic                  ref_q;
  logic [RECIP_W-1:0]    recip_q;
  logic [GAIN_W-1:0]     kp_q;
  logic [GAIN_W-1:0]     ki_q;
  logic [PHASE_W-1:0]    phase0_q;
  logic [PERIOD_W-1:0]   period0_q;
  logic [SHIFT_W-1:0]    shift_q;

  logic                  configured_q;
  logic                  running_q;
  logic                  start_pending_q;
  logic                  acq_start_q;
  logic                  hist_clear_q;
  logic                  intake_q;
  logic [2:0]            drain_count_q;
  logic                  drained;
  logic                  configured_next;
  logic                  running_next;
  logic                  start_pending_next;

  logic                  rb_take;
  logic                  rb_done;
  logic                  rb_valid_q;
  logic [1:0]            rb_kind_q;
  logic [1:0]            rb_channel_q;
  logic [6:0]            rb_index_q;
  logic [31:0]           status_word;
  logic [95:0]           answer;
  logic                  answer_clk;
  logic [95:0]           answer_q;

  // Synchronize the ring domain status
  sync_2ff u_ring_alive_sync (
    .clk (clk),
    .d   (ring_alive),
    .q   (ring_alive_sync)
  );

  // Flag this domain as out of reset
  always_ff @(posedge clk) begin
    alive_q <= !rst;
  end

  assign clk_alive = alive_q;

  // Take the snapshot and acknowledge it in the next cycle
  cdc_answer u_cfg_answer (
    .clk        (clk),
    .rst        (rst),
    .peer_alive (ring_alive_sync),
    .ready      (1'b1),
    .req        (cfg_req),
    .done       (cfg_take),
    .take       (cfg_take),
    .ack        (cfg_ack)
  );

  // Apply the snapshot
  // The applied configuration has no reset value, because nothing reads it
  // before the first snapshot after a reset arrives.
  clock_gate u_cfg_gate (
    .clk     (clk),
    .en      (cfg_take),
    .scan_en (scan_en),
    .gclk    (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    enable_q  <= snap_enable;
    ref_q     <= snap_ref;
    recip_q   <= snap_recip;
    kp_q      <= snap_kp;
    ki_q      <= snap_ki;
    phase0_q  <= snap_phase0;
    period0_q <= snap_period0;
    shift_q   <= snap_shift;
  end

  assign cfg_enable  = enable_q;
  assign cfg_ref     = ref_q;
  assign cfg_recip   = recip_q;
  assign cfg_kp      = kp_q;
  assign cfg_ki      = ki_q;
  assign cfg_phase0  = phase0_q;
  assign cfg_period0 = period0_q;
  assign cfg_shift   = shift_q;

  // Apply commands and the run state
  // The first snapshot after reset also starts an acquisition, which loads the
  // start phase and period into the clock model before intake opens.
  assign configured_next    = configured_q | cfg_take;
  assign running_next       = cfg_take ? snap_run : running_q;
  assign start_pending_next = cfg_take & (snap_start | !configured_q) | start_pending_q & !acq_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      configured_q    <= 1'b0;
      running_q       <= 1'b0;
      start_pending_q <= 1'b0;
      acq_start_q     <= 1'b0;
      hist_clear_q    <= 1'b0;
      intake_q        <= 1'b0;
    end else begin
      configured_q    <= configured_next;
      running_q       <= running_next;
      start_pending_q <= start_pending_next;
      acq_start_q     <= start_pending_q & replay_idle & drained & !acq_start_q;
      hist_clear_q    <= cfg_take & snap_clear;
      intake_q        <= configured_next & running_next & !start_pending_next;
    end
  end

  // Count cycles since intake closed. A record taken in the last open cycle
  // reaches its bank four cycles later, so replay_idle counts only after eight.
  always_ff @(posedge clk) begin
    if (rst || intake_q) begin
      drain_count_q <= 3'd0;
    end else if (!drained) begin
      drain_count_q <= drain_count_q + 3'd1;
    end
  end

  assign drained = &drain_count_q;

  assign configured = configured_q;
  assign acq_start  = acq_start_q;
  assign hist_clear = hist_clear_q;
  assign intake     = intake_q;

  // Take readback requests once configured and the channel state is cleared
  cdc_answer u_rb_answer (
    .clk        (clk),
    .rst        (rst),
    .peer_alive (ring_alive_sync),
    .ready      (configured_q & !start_pending_q & !rb_valid_q),
    .req        (rb_req),
    .done       (rb_done),
    .take       (rb_take),
    .ack        (rb_ack)
  );

  always_ff @(posedge clk) begin
    if (rb_take) begin
      rb_kind_q    <= rb_sel_kind;
      rb_channel_q <= rb_sel_channel;
      rb_index_q   <= rb_sel_index;
    end
  end

  // Serve until the answer is ready
  assign rb_done = rb_valid_q & (rb_kind_q != RB_HIST | hist_rb_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid_q <= 1'b0;
    end else if (rb_take) begin
      rb_valid_q <= 1'b1;
    end else if (rb_done) begin
      rb_valid_q <= 1'b0;
    end
  end

  assign rb_valid   = rb_valid_q;
  assign rb_kind    = rb_kind_q;
  assign rb_channel = rb_channel_q;
  assign rb_index   = rb_index_q;

  // Select the status item
  always_comb begin
    case (rb_index_q)
      7'd0:    status_word = drop_count;
      7'd1:    status_word = {28'b0, !replay_idle, clearing, start_pending_q, running_q};
      default: status_word = 32'b0;
    endcase
  end

  // Select the answer by kind
  always_comb begin
    case (rb_kind_q)
      RB_HIST: answer = {32'b0, hist_rb_data};
      RB_DDJ:  answer = ddj_rb_data;
      RB_LSQ:  answer = {16'b0, lsq_rb_data};
      default: answer = {64'b0, status_word};
    endcase
  end

  // Hold the answer until the next request is served
  clock_gate u_answer_gate (
    .clk     (clk),
    .en      (rb_done),
    .scan_en (scan_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer_q <= answer;
  end

  assign rb_answer = answer_q;

endmodule
