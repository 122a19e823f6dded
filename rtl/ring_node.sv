// Register ring node

module ring_node
  import alofi_pkg::*;
#(
  parameter int         NUM_CHANNELS = 4,
  parameter logic [3:0] RING_NODE = 4'h1
) (
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  scan_en,

  input  logic                  ring_in_valid,
  input  logic                  ring_in_write,
  input  logic                  ring_in_ack,
  input  logic [15:0]           ring_in_addr,
  input  logic [31:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic                  ring_out_write,
  output logic                  ring_out_ack,
  output logic [15:0]           ring_out_addr,
  output logic [31:0]           ring_out_data,

  output logic                  ring_alive,
  input  logic                  clk_alive,
  input  logic                  clk_configured,

  output logic                  cfg_req,
  input  logic                  cfg_ack,
  output logic [3:0]            snap_enable,
  output logic                  snap_ref,
  output logic [RECIP_W-1:0]    snap_recip,
  output logic [GAIN_W-1:0]     snap_kp,
  output logic [GAIN_W-1:0]     snap_ki,
  output logic [PHASE_W-1:0]    snap_phase0,
  output logic [PERIOD_W-1:0]   snap_period0,
  output logic [SHIFT_W-1:0]    snap_shift,
  output logic                  snap_run,
  output logic                  snap_start,
  output logic                  snap_clear,

  output logic                  rb_req,
  input  logic                  rb_ack,
  output logic [1:0]            rb_sel_kind,
  output logic [1:0]            rb_sel_channel,
  output logic [6:0]            rb_sel_index,
  input  logic [95:0]           rb_answer
);

  localparam logic [7:0] CHANNEL_COUNT = 8'(NUM_CHANNELS);
  localparam int SNAPSHOT_W = 4 + 1 + RECIP_W + 2 * GAIN_W + PHASE_W + PERIOD_W + SHIFT_W + 3;

  logic                  clk_alive_sync;
  logic                  clk_configured_sync;
  logic                  clk_reset_q;
  logic                  write_status;
  logic                  alive_q;

  logic                  beat;
  logic                  served;
  logic                  write_hit;
  logic                  read_hit;
  logic [11:0]           offset;
  logic [31:0]           read_data;

  logic                  ring_valid_q;
  logic                  ring_write_q;
  logic                  ring_ack_q;
  logic [15:0]           ring_addr_q;
  logic [31:0]           ring_data_q;

  logic                  write_ctrl;
  logic                  write_recip;
  logic                  write_gain;
  logic                  write_start_lo;
  logic                  write_start_hi;
  logic                  write_period_lo;
  logic                  write_period_hi;
  logic                  write_shift;
  logic                  write_command;
  logic                  write_select;
  logic                  config_write;
  logic                  start_command;
  logic                  stop_command;
  logic                  clear_command;

  logic [3:0]            enable_q;
  logic                  ref_q;
  logic [RECIP_W-1:0]    recip_q;
  logic [5:0]            kp_q;
  logic [5:0]            ki_q;
  logic [31:0]           start_lo_q;
  logic [31:0]           start_hi_q;
  logic [31:0]           period_lo_q;
  logic [7:0]            period_hi_q;
  logic [4:0]            shift_q;
  logic                  run_q;
  logic                  start_pending_q;
  logic                  clear_pending_q;
  logic                  dirty_q;

  logic                  recip_clk;
  logic                  start_lo_clk;
  logic                  start_hi_clk;
  logic                  period_lo_clk;

  logic                  cfg_need;
  logic                  cfg_busy;
  logic                  cfg_launch;
  logic                  snapshot_clk;
  logic [SNAPSHOT_W-1:0] snapshot_q;

  logic [1:0]            sel_kind_q;
  logic [1:0]            sel_channel_q;
  logic [6:0]            sel_index_q;
  logic                  rb_busy;
  logic                  rb_launch;
  logic                  rb_answered;
  logic                  rb_captured_q;
  logic                  rb_ready;
  logic                  rb_data_clk;
  logic [95:0]           rb_data_q;

  // Synchronize the clk domain status
  sync_2ff #(
    .WIDTH (2)
  ) u_clk_status_sync (
    .clk (ring_clk),
    .d   ({clk_alive, clk_configured}),
    .q   ({clk_alive_sync, clk_configured_sync})
  );

  // Flag this domain as out of reset
  always_ff @(posedge ring_clk) begin
    alive_q <= !ring_rst;
  end

  assign ring_alive = alive_q;

  // Decode the beat
  assign beat      = ring_in_valid & !ring_rst;
  assign served    = beat & (ring_in_addr[15:12] == RING_NODE) & !ring_in_ack;
  assign write_hit = served & ring_in_write;
  assign read_hit  = served & !ring_in_write;
  assign offset    = {ring_in_addr[11:2], 2'b00};

  // Read a register
  always_comb begin
    case (offset)
      REG_ID:         read_data = {ID_CODE, ID_VERSION, CHANNEL_COUNT};
      REG_CTRL:       read_data = {27'b0, ref_q, enable_q};
      REG_RECIP:      read_data = recip_q;
      REG_GAIN:       read_data = {18'b0, ki_q, 2'b0, kp_q};
      REG_START_LO:   read_data = start_lo_q;
      REG_START_HI:   read_data = start_hi_q;
      REG_PERIOD_LO:  read_data = period_lo_q;
      REG_PERIOD_HI:  read_data = {24'b0, period_hi_q};
      REG_HIST_SHIFT: read_data = {27'b0, shift_q};
      REG_STATUS:     read_data = {26'b0, clk_reset_q, run_q, rb_ready, rb_busy, cfg_need | cfg_busy, clk_configured_sync};
      REG_RB_SEL:     read_data = {18'b0, sel_kind_q, 2'b0, sel_channel_q, 1'b0, sel_index_q};
      REG_RB_DATA0:   read_data = rb_data_q[31:0];
      REG_RB_DATA1:   read_data = rb_data_q[63:32];
      REG_RB_DATA2:   read_data = rb_data_q[95:64];
      default:        read_data = 32'b0;
    endcase
  end

  // Register the outgoing beat
  always_ff @(posedge ring_clk) begin
    ring_valid_q <= beat;
    ring_write_q <= beat & ring_in_write;
    ring_ack_q   <= beat & ring_in_ack | served;
    ring_addr_q  <= beat ? ring_in_addr : 16'b0;
    ring_data_q  <= !beat ? 32'b0 : read_hit ? read_data : ring_in_data;
  end

  assign ring_out_valid = ring_valid_q;
  assign ring_out_write = ring_write_q;
  assign ring_out_ack   = ring_ack_q;
  assign ring_out_addr  = ring_addr_q;
  assign ring_out_data  = ring_data_q;

  // Decode register writes
  assign write_ctrl      = write_hit & (offset == REG_CTRL);
  assign write_recip     = write_hit & (offset == REG_RECIP);
  assign write_gain      = write_hit & (offset == REG_GAIN);
  assign write_start_lo  = write_hit & (offset == REG_START_LO);
  assign write_start_hi  = write_hit & (offset == REG_START_HI);
  assign write_period_lo = write_hit & (offset == REG_PERIOD_LO);
  assign write_period_hi = write_hit & (offset == REG_PERIOD_HI);
  assign write_shift     = write_hit & (offset == REG_HIST_SHIFT);
  assign write_command   = write_hit & (offset == REG_COMMAND);
  assign write_select    = write_hit & (offset == REG_RB_SEL);

  assign config_write = write_ctrl | write_recip | write_gain | write_start_lo | write_start_hi
                      | write_period_lo | write_period_hi | write_shift;

  assign start_command = write_command & ring_in_data[0];
  assign stop_command  = write_command & ring_in_data[1];
  assign clear_command = write_command & ring_in_data[2];

  // Record a clk-domain reset until firmware clears it
  assign write_status = write_hit & (offset == REG_STATUS);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      clk_reset_q <= 1'b0;
    end else if (!clk_alive_sync) begin
      clk_reset_q <= 1'b1;
    end else if (write_status & ring_in_data[5]) begin
      clk_reset_q <= 1'b0;
    end
  end

  // Write the narrow configuration registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enable_q    <= 4'b0;
      ref_q       <= 1'b0;
      kp_q        <= 6'b0;
      ki_q        <= 6'b0;
      period_hi_q <= 8'b0;
      shift_q     <= 5'b0;
    end else begin
      if (write_ctrl) begin
        enable_q <= ring_in_data[3:0];
        ref_q    <= ring_in_data[4];
      end
      if (write_gain) begin
        kp_q <= ring_in_data[5:0];
        ki_q <= ring_in_data[13:8];
      end
      if (write_period_hi) begin
        period_hi_q <= ring_in_data[7:0];
      end
      if (write_shift) begin
        shift_q <= ring_in_data[4:0];
      end
    end
  end

  // Write the wide configuration registers behind clock gates
  clock_gate u_recip_gate (
    .clk     (ring_clk),
    .en      (write_recip | ring_rst),
    .scan_en (scan_en),
    .gclk    (recip_clk)
  );

  always_ff @(posedge recip_clk) begin
    if (ring_rst) begin
      recip_q <= 32'b0;
    end else begin
      recip_q <= ring_in_data;
    end
  end

  clock_gate u_start_lo_gate (
    .clk     (ring_clk),
    .en      (write_start_lo | ring_rst),
    .scan_en (scan_en),
    .gclk    (start_lo_clk)
  );

  always_ff @(posedge start_lo_clk) begin
    if (ring_rst) begin
      start_lo_q <= 32'b0;
    end else begin
      start_lo_q <= ring_in_data;
    end
  end

  clock_gate u_start_hi_gate (
    .clk     (ring_clk),
    .en      (write_start_hi | ring_rst),
    .scan_en (scan_en),
    .gclk    (start_hi_clk)
  );

  always_ff @(posedge start_hi_clk) begin
    if (ring_rst) begin
      start_hi_q <= 32'b0;
    end else begin
      start_hi_q <= ring_in_data;
    end
  end

  clock_gate u_period_lo_gate (
    .clk     (ring_clk),
    .en      (write_period_lo | ring_rst),
    .scan_en (scan_en),
    .gclk    (period_lo_clk)
  );

  always_ff @(posedge period_lo_clk) begin
    if (ring_rst) begin
      period_lo_q <= 32'b0;
    end else begin
      period_lo_q <= ring_in_data;
    end
  end

  // Set and clear the run flag
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      run_q <= 1'b0;
    end else if (stop_command) begin
      run_q <= 1'b0;
    end else if (start_command) begin
      run_q <= 1'b1;
    end
  end

  // Move pending commands into the snapshot at launch. A transfer cut short
  // by a clk domain reset drops them, so a command is never sent twice.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      start_pending_q <= 1'b0;
      clear_pending_q <= 1'b0;
      dirty_q         <= 1'b0;
    end else begin
      start_pending_q <= start_command | start_pending_q & !cfg_launch;
      clear_pending_q <= clear_command | clear_pending_q & !cfg_launch;
      dirty_q         <= config_write | stop_command | dirty_q & !cfg_launch;
    end
  end

  // Send the configuration
  assign cfg_need   = dirty_q | start_pending_q | clear_pending_q | !clk_configured_sync;
  assign cfg_launch = cfg_need & !cfg_busy & clk_alive_sync;

  cdc_send u_cfg_send (
    .clk        (ring_clk),
    .rst        (ring_rst),
    .peer_alive (clk_alive_sync),
    .start      (cfg_launch),
    .ack        (cfg_ack),
    .req        (cfg_req),
    .busy       (cfg_busy)
  );

  // Hold the snapshot for the whole handshake
  clock_gate u_snapshot_gate (
    .clk     (ring_clk),
    .en      (cfg_launch),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= {enable_q, ref_q, recip_q, kp_q, ki_q, start_hi_q, start_lo_q, period_hi_q, period_lo_q,
                   shift_q, run_q, start_pending_q, clear_pending_q};
  end

  assign {snap_enable, snap_ref, snap_recip, snap_kp, snap_ki, snap_phase0, snap_period0,
          snap_shift, snap_run, snap_start, snap_clear} = snapshot_q;

  // Start a readback
  assign rb_launch = write_select & !rb_busy & clk_alive_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      sel_kind_q    <= 2'b0;
      sel_channel_q <= 2'b0;
      sel_index_q   <= 7'b0;
    end else if (write_select && !rb_busy) begin
      sel_kind_q    <= ring_in_data[13:12];
      sel_channel_q <= ring_in_data[9:8];
      sel_index_q   <= ring_in_data[6:0];
    end
  end

  assign rb_sel_kind    = sel_kind_q;
  assign rb_sel_channel = sel_channel_q;
  assign rb_sel_index   = sel_index_q;

  cdc_send u_rb_send (
    .clk        (ring_clk),
    .rst        (ring_rst),
    .peer_alive (clk_alive_sync),
    .start      (rb_launch),
    .ack        (rb_ack),
    .req        (rb_req),
    .busy       (rb_busy)
  );

  // Capture the answer while the acknowledge is still high, after the
  // request has dropped on it. The clk domain holds the answer until it
  // takes the next request, which cannot come before this phase ends.
  assign rb_answered = rb_busy & !rb_req;

  clock_gate u_rb_data_gate (
    .clk     (ring_clk),
    .en      (rb_answered | ring_rst),
    .scan_en (scan_en),
    .gclk    (rb_data_clk)
  );

  always_ff @(posedge rb_data_clk) begin
    if (ring_rst) begin
      rb_data_q <= 96'b0;
    end else begin
      rb_data_q <= rb_answer;
    end
  end

  // Report ready only once the handshake is idle again, so that a selector
  // written right after ready is never ignored as busy.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      rb_captured_q <= 1'b0;
    end else if (rb_answered) begin
      rb_captured_q <= 1'b1;
    end else if (write_select && !rb_busy) begin
      rb_captured_q <= 1'b0;
    end
  end

  assign rb_ready = rb_captured_q & !rb_busy;

endmodule
