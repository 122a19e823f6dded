// Alofi-TIE top level

module alofi_tie
  import alofi_pkg::*;
#(
  parameter int          NUM_CHANNELS = 4,
  parameter logic [3:0]  RING_NODE = 4'h1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        rec_tvalid,
  output logic        rec_tready,
  input  logic        rec_tlast,
  input  logic [1:0]  rec_tid,
  input  logic [63:0] rec_tdata,

  output logic        res_tvalid,
  input  logic        res_tready,
  output logic        res_tlast,
  output logic [1:0]  res_tid,
  output logic [63:0] res_tdata,

  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [15:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [15:0] ring_out_addr,
  output logic [31:0] ring_out_data,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Resets
  logic rst;
  logic rst_early;
  logic ring_rst;

  reset_sync u_rst_sync (
    .clk       (clk),
    .rst_pin_n (rst_n),
    .rst_early (rst_early),
    .rst_q     (rst)
  );

  reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_pin_n (ring_rst_n),
    .rst_early (),
    .rst_q     (ring_rst)
  );

  // Applied configuration
  logic [3:0]            cfg_enable;
  logic                  cfg_ref;
  logic [RECIP_W-1:0]    cfg_recip;
  logic [GAIN_W-1:0]     cfg_kp;
  logic [GAIN_W-1:0]     cfg_ki;
  logic [PHASE_W-1:0]    cfg_phase0;
  logic [PERIOD_W-1:0]   cfg_period0;
  logic [SHIFT_W-1:0]    cfg_shift;
  logic                  configured;
  logic                  intake;
  logic                  acq_start;
  logic                  hist_clear;

  // Readback
  logic                  rb_valid;
  logic [1:0]            rb_kind;
  logic [1:0]            rb_channel;
  logic [6:0]            rb_index;
  logic [79:0]           lsq_rb_data;
  logic [95:0]           ddj_rb_data;
  logic                  hist_rb_done;
  logic [63:0]           hist_rb_data;

  // Status
  logic                  replay_idle;
  logic [31:0]           drop_count;
  logic                  clearing;

  // Intake to replay
  logic                  in_valid;
  logic [1:0]            in_channel;
  logic [48:0]           in_data;
  logic                  in_last;
  logic [3:0]            in_ready;
  logic                  fifo_pop;

  // Edge bus after the bank read mux
  logic                  mux_valid;
  logic [1:0]            mux_channel;
  logic                  mux_forward;
  logic                  mux_first;
  logic                  mux_seg_last;
  logic                  mux_hold;
  logic [TIME_W-1:0]     mux_time;
  logic                  mux_polarity;

  // Edge bus after the UI count
  logic                  iv_valid;
  logic [1:0]            iv_channel;
  logic                  iv_forward;
  logic                  iv_seg_last;
  logic                  iv_hold;
  logic                  iv_restart;
  logic [TIME_W-1:0]     iv_time;
  logic                  iv_polarity;
  logic [COUNT_W-1:0]    iv_count;
  logic [COUNT_W-1:0]    iv_ref_count;
  logic signed [8:0]     iv_step_count;
  logic [1:0]            iv_next_channel;

  // Forward bookkeeping
  logic                  pt_valid;
  logic [1:0]            pt_channel;
  logic [2:0]            pt_pattern;
  logic [INDEX_W-1:0]    pt_index;
  logic [TIME_W-1:0]     pt_tau;
  logic [TIME_W:0]       origin_rb_data;

  // Clock model results
  logic                  cm_valid;
  logic [1:0]            cm_channel;
  logic                  cm_seg_last;
  logic [TIE_W-1:0]      cm_tie;
  logic [31:0]           cm_period;

  // Crossing nets
  logic                  ring_alive;
  logic                  clk_alive;
  logic                  cfg_req;
  logic                  cfg_ack;
  logic [3:0]            snap_enable;
  logic                  snap_ref;
  logic [RECIP_W-1:0]    snap_recip;
  logic [GAIN_W-1:0]     snap_kp;
  logic [GAIN_W-1:0]     snap_ki;
  logic [PHASE_W-1:0]    snap_phase0;
  logic [PERIOD_W-1:0]   snap_period0;
  logic [SHIFT_W-1:0]    snap_shift;
  logic                  snap_run;
  logic                  snap_start;
  logic                  snap_clear;
  logic                  rb_req;
  logic                  rb_ack;
  logic [1:0]            rb_sel_kind;
  logic [1:0]            rb_sel_channel;
  logic [6:0]            rb_sel_index;
  logic [95:0]           rb_answer;

  // Register ring node
  ring_node #(
    .NUM_CHANNELS (NUM_CHANNELS),
    .RING_NODE    (RING_NODE)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .ring_alive     (ring_alive),
    .clk_alive      (clk_alive),
    .clk_configured (configured),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .snap_enable    (snap_enable),
    .snap_ref       (snap_ref),
    .snap_recip     (snap_recip),
    .snap_kp        (snap_kp),
    .snap_ki        (snap_ki),
    .snap_phase0    (snap_phase0),
    .snap_period0   (snap_period0),
    .snap_shift     (snap_shift),
    .snap_run       (snap_run),
    .snap_start     (snap_start),
    .snap_clear     (snap_clear),
    .rb_req         (rb_req),
    .rb_ack         (rb_ack),
    .rb_sel_kind    (rb_sel_kind),
    .rb_sel_channel (rb_sel_channel),
    .rb_sel_index   (rb_sel_index),
    .rb_answer      (rb_answer)
  );

  // Configuration and readback agent
  clk_ctrl u_clk_ctrl (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ring_alive     (ring_alive),
    .clk_alive      (clk_alive),
    .configured     (configured),
    .cfg_req        (cfg_req),
    .cfg_ack        (cfg_ack),
    .snap_enable    (snap_enable),
    .snap_ref       (snap_ref),
    .snap_recip     (snap_recip),
    .snap_kp        (snap_kp),
    .snap_ki        (snap_ki),
    .snap_phase0    (snap_phase0),
    .snap_period0   (snap_period0),
    .snap_shift     (snap_shift),
    .snap_run       (snap_run),
    .snap_start     (snap_start),
    .snap_clear     (snap_clear),
    .rb_req         (rb_req),
    .rb_ack         (rb_ack),
    .rb_sel_kind    (rb_sel_kind),
    .rb_sel_channel (rb_sel_channel),
    .rb_sel_index   (rb_sel_index),
    .rb_answer      (rb_answer),
    .cfg_enable     (cfg_enable),
    .cfg_ref        (cfg_ref),
    .cfg_recip      (cfg_recip),
    .cfg_kp         (cfg_kp),
    .cfg_ki         (cfg_ki),
    .cfg_phase0     (cfg_phase0),
    .cfg_period0    (cfg_period0),
    .cfg_shift      (cfg_shift),
    .intake         (intake),
    .acq_start      (acq_start),
    .hist_clear     (hist_clear),
    .rb_valid       (rb_valid),
    .rb_kind        (rb_kind),
    .rb_channel     (rb_channel),
    .rb_index       (rb_index),
    .replay_idle    (replay_idle),
    .drop_count     (drop_count),
    .clearing       (clearing),
    .lsq_rb_data    (lsq_rb_data),
    .ddj_rb_data    (ddj_rb_data),
    .hist_rb_done   (hist_rb_done),
    .hist_rb_data   (hist_rb_data)
  );

  // Record intake
  rec_ingress #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_ingress (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .rec_tvalid  (rec_tvalid),
    .rec_tready  (rec_tready),
    .rec_tlast   (rec_tlast),
    .rec_tid     (rec_tid),
    .rec_tdata   (rec_tdata),
    .intake      (intake),
    .cfg_enable  (cfg_enable),
    .in_valid    (in_valid),
    .in_channel  (in_channel),
    .in_data     (in_data),
    .in_last     (in_last),
    .in_ready    (in_ready),
    .drop_count  (drop_count)
  );

  // Edge banks and replay
  replay #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_replay (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_channel   (in_channel),
    .in_data      (in_data),
    .in_last      (in_last),
    .in_ready     (in_ready),
    .drain        (!intake),
    .acq_start    (acq_start),
    .fifo_pop     (fifo_pop),
    .replay_idle  (replay_idle),
    .mux_valid    (mux_valid),
    .mux_channel  (mux_channel),
    .mux_forward  (mux_forward),
    .mux_first    (mux_first),
    .mux_seg_last (mux_seg_last),
    .mux_hold     (mux_hold),
    .mux_time     (mux_time),
    .mux_polarity (mux_polarity)
  );

  // Interval and UI count
  interval #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_interval (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .acq_start       (acq_start),
    .cfg_ref         (cfg_ref),
    .cfg_recip       (cfg_recip),
    .mux_valid       (mux_valid),
    .mux_channel     (mux_channel),
    .mux_forward     (mux_forward),
    .mux_first       (mux_first),
    .mux_seg_last    (mux_seg_last),
    .mux_hold        (mux_hold),
    .mux_time        (mux_time),
    .mux_polarity    (mux_polarity),
    .iv_valid        (iv_valid),
    .iv_channel      (iv_channel),
    .iv_forward      (iv_forward),
    .iv_seg_last     (iv_seg_last),
    .iv_hold         (iv_hold),
    .iv_restart      (iv_restart),
    .iv_time         (iv_time),
    .iv_polarity     (iv_polarity),
    .iv_count        (iv_count),
    .iv_ref_count    (iv_ref_count),
    .iv_step_count   (iv_step_count),
    .iv_next_channel (iv_next_channel)
  );

  // Bit history and UI index
  pattern #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_pattern (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .acq_start      (acq_start),
    .iv_valid       (iv_valid),
    .iv_channel     (iv_channel),
    .iv_forward     (iv_forward),
    .iv_time        (iv_time),
    .iv_polarity    (iv_polarity),
    .iv_count       (iv_count),
    .pt_valid       (pt_valid),
    .pt_channel     (pt_channel),
    .pt_pattern     (pt_pattern),
    .pt_index       (pt_index),
    .pt_tau         (pt_tau),
    .rb_channel     (rb_channel),
    .origin_rb_data (origin_rb_data)
  );

  // Clock model
  clock_model #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_clock_model (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .acq_start       (acq_start),
    .cfg_ref         (cfg_ref),
    .cfg_kp          (cfg_kp),
    .cfg_ki          (cfg_ki),
    .cfg_phase0      (cfg_phase0),
    .cfg_period0     (cfg_period0),
    .iv_valid        (iv_valid),
    .iv_channel      (iv_channel),
    .iv_forward      (iv_forward),
    .iv_seg_last     (iv_seg_last),
    .iv_hold         (iv_hold),
    .iv_restart      (iv_restart),
    .iv_time         (iv_time),
    .iv_ref_count    (iv_ref_count),
    .iv_step_count   (iv_step_count),
    .iv_next_channel (iv_next_channel),
    .cm_valid        (cm_valid),
    .cm_channel      (cm_channel),
    .cm_seg_last     (cm_seg_last),
    .cm_tie          (cm_tie),
    .cm_period       (cm_period)
  );

  // Least-squares sums
  lsq_accum #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_lsq (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .acq_start      (acq_start),
    .pt_valid       (pt_valid),
    .pt_channel     (pt_channel),
    .pt_index       (pt_index),
    .pt_tau         (pt_tau),
    .rb_channel     (rb_channel),
    .rb_index       (rb_index),
    .origin_rb_data (origin_rb_data),
    .lsq_rb_data    (lsq_rb_data)
  );

  // Histograms and DDJ sums
  stats #(
    .NUM_CHANNELS (NUM_CHANNELS)
  ) u_stats (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .acq_start    (acq_start),
    .cfg_shift    (cfg_shift),
    .hist_clear   (hist_clear),
    .clearing     (clearing),
    .pt_valid     (pt_valid),
    .pt_channel   (pt_channel),
    .pt_pattern   (pt_pattern),
    .cm_valid     (cm_valid),
    .cm_channel   (cm_channel),
    .cm_tie       (cm_tie),
    .rb_valid     (rb_valid),
    .rb_kind      (rb_kind),
    .rb_channel   (rb_channel),
    .rb_index     (rb_index),
    .hist_rb_done (hist_rb_done),
    .hist_rb_data (hist_rb_data),
    .ddj_rb_data  (ddj_rb_data)
  );

  // Result stream
  res_egress u_egress (
    .clk         (clk),
    .rst         (rst),
    .rst_early   (rst_early),
    .scan_en     (scan_en),
    .cm_valid    (cm_valid),
    .cm_channel  (cm_channel),
    .cm_seg_last (cm_seg_last),
    .cm_tie      (cm_tie),
    .cm_period   (cm_period),
    .fifo_pop    (fifo_pop),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .res_tlast   (res_tlast),
    .res_tid     (res_tid),
    .res_tdata   (res_tdata)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
