// Command handshake across a clk reset

module handshake_tb;
  timeunit 1ns;
  timeprecision 1fs;

  import alofi_pkg::*;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime PHASE_STEP = 0.25;
  localparam int PHASES = 40;
  localparam logic [3:0] NODE = 4'h1;
  localparam int STATUS_CONFIGURED = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_RB_BUSY = 2;
  localparam int STATUS_RB_READY = 3;
  localparam int STATUS_CLK_RESET = 5;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_CLEAR = 32'h4;

  // The ring_clk edges sit half a ps off the clk grid, and every rst_n edge
  // with them, so that no edge of one clock meets an edge of the other.
  localparam realtime RING_PHASE = 3.2175;

  // Generate the clocks
  real clk_period = 0.889;
  realtime clk_high;
  realtime clk_low;
  realtime reset_length;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    clk_high = real'($rtoi(clk_period * 500.0 + 0.5)) / 1000.0;
    clk_low = clk_period - clk_high;
    reset_length = (8.0 * clk_period > 4.0 * RING_PERIOD) ? 8.0 * clk_period : 4.0 * RING_PERIOD;
    forever begin
      #(clk_low);
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // Resets, wired as in the top level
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

  // Ring pins
  logic                scan_en = 1'b0;
  logic                ring_in_valid;
  logic                ring_in_write;
  logic                ring_in_ack;
  logic [15:0]         ring_in_addr;
  logic [31:0]         ring_in_data;
  logic                ring_out_valid;
  logic                ring_out_write;
  logic                ring_out_ack;
  logic [15:0]         ring_out_addr;
  logic [31:0]         ring_out_data;

  // Crossing nets. The derivative adds snap_rise and cfg_rise, which the
  // four-channel modules leave unconnected.
  logic                ring_alive;
  logic                clk_alive;
  logic                configured;
  logic                cfg_req;
  logic                cfg_ack;
  logic [3:0]          snap_enable;
  logic                snap_ref;
  logic                snap_rise;
  logic [RECIP_W-1:0]  snap_recip;
  logic [GAIN_W-1:0]   snap_kp;
  logic [GAIN_W-1:0]   snap_ki;
  logic [PHASE_W-1:0]  snap_phase0;
  logic [PERIOD_W-1:0] snap_period0;
  logic [SHIFT_W-1:0]  snap_shift;
  logic                snap_run;
  logic                snap_start;
  logic                snap_clear;
  logic                rb_req;
  logic                rb_ack;
  logic [1:0]          rb_sel_kind;
  logic [1:0]          rb_sel_channel;
  logic [6:0]          rb_sel_index;
  logic [95:0]         rb_answer;

  // clk domain side, with the datapath's status held by the testbench
  logic [3:0]          cfg_enable;
  logic                cfg_ref;
  logic                cfg_rise;
  logic [RECIP_W-1:0]  cfg_recip;
  logic [GAIN_W-1:0]   cfg_kp;
  logic [GAIN_W-1:0]   cfg_ki;
  logic [PHASE_W-1:0]  cfg_phase0;
  logic [PERIOD_W-1:0] cfg_period0;
  logic [SHIFT_W-1:0]  cfg_shift;
  logic                intake;
  logic                acq_start;
  logic                hist_clear;
  logic                rb_valid;
  logic [1:0]          rb_kind;
  logic [1:0]          rb_channel;
  logic [6:0]          rb_index;
  logic                replay_idle = 1'b1;
  logic [31:0]         drop_count = 32'h0;
  logic [3:0]          tie_saturated = 4'h0;
  logic                clearing = 1'b0;
  logic [79:0]         lsq_rb_data;
  logic [95:0]         ddj_rb_data = 96'h0;
  logic                hist_rb_done = 1'b1;
  logic [63:0]         hist_rb_data = 64'h0;

  assign lsq_rb_data = {16'hC0DE, 5'b0, rb_channel, 2'b0, rb_index, 48'h0123_4567_89AB};

  ring_node #(
    .RING_NODE (NODE)
  ) u_ring_node (
    .clk_configured (configured),
    .*
  );

  clk_ctrl u_clk_ctrl (.*);

  // Report
  int errors = 0;

  function automatic void note(string message);
    $display("[%t] %s", $realtime, message);
  endfunction

  // Print the first errors and count the rest
  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR %t: %s", $realtime, message);
    if (errors == 20) $display("further errors are counted only");
  endfunction

  // Drive the ring
  task automatic drive_beat(bit write, logic [11:0] offset, logic [31:0] data);
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = 1'b0;
    ring_in_addr = {NODE, offset};
    ring_in_data = data;
  endtask

  task automatic drive_idle();
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = 16'h0;
    ring_in_data = 32'h0;
  endtask

  initial drive_idle();

  // Check the beat that the node took at the last ring_clk edge
  task automatic check_served(bit write, logic [11:0] offset);
    if (ring_out_valid !== 1'b1 || ring_out_ack !== 1'b1 || ring_out_write !== write ||
        ring_out_addr !== {NODE, offset}) begin
      fail($sformatf("ring: beat to %h came back as valid %b ack %b write %b address %h", offset, ring_out_valid,
                     ring_out_ack, ring_out_write, ring_out_addr));
    end
  endtask

  // Send one beat 1 ns after a ring_clk edge and take the reply after the next
  task automatic access(bit write, logic [11:0] offset, logic [31:0] data, output logic [31:0] reply);
    @(posedge ring_clk);
    #1;
    drive_beat(write, offset, data);
    @(posedge ring_clk);
    #1;
    drive_idle();
    check_served(write, offset);
    reply = ring_out_data;
  endtask

  task automatic write_reg(logic [11:0] offset, logic [31:0] data);
    logic [31:0] reply;
    access(1'b1, offset, data, reply);
  endtask

  task automatic read_reg(logic [11:0] offset, output logic [31:0] data);
    access(1'b0, offset, 32'h0, data);
  endtask

  // Poll STATUS until the masked bits read the given value
  task automatic wait_status(logic [31:0] mask, logic [31:0] value, string what, output logic [31:0] status);
    for (int poll = 0; poll < 200; poll++) begin
      read_reg(REG_STATUS, status);
      if ((status & mask) === value) return;
    end
    fail($sformatf("%s: STATUS stays %h", what, status));
  endtask

  function automatic logic [15:0] selector(logic [1:0] kind, int channel, int index);
    return {2'b00, kind, 2'b00, 2'(channel), 1'b0, 7'(index)};
  endfunction

  // Follow both answer sides. A request still high from the reset is stale
  // until it has been seen low, and must not be taken before then.
  bit      cfg_stale = 1'b0;
  bit      rb_stale = 1'b0;
  bit      rst_sampled = 1'b0;
  bit      cfg_high_at_end;
  bit      rb_high_at_end;
  realtime reset_end;
  int      clears = 0;
  int      stale_takes = 0;

  always @(posedge clk) begin
    if (cfg_stale && u_clk_ctrl.u_cfg_answer.take === 1'b1) begin
      stale_takes++;
      fail("configuration request still high from the reset taken before it fell");
    end
    if (rb_stale && u_clk_ctrl.u_rb_answer.take === 1'b1) begin
      stale_takes++;
      fail("readback request still high from the reset taken before it fell");
    end
    if (rst_sampled && rst === 1'b0) begin
      reset_end = $realtime;
      cfg_high_at_end = u_clk_ctrl.u_cfg_answer.req_sync === 1'b1;
      rb_high_at_end = u_clk_ctrl.u_rb_answer.req_sync === 1'b1;
    end
    if (hist_clear === 1'b1) clears++;
    cfg_stale <= rst === 1'b1 || cfg_stale && u_clk_ctrl.u_cfg_answer.req_sync === 1'b1;
    rb_stale <= rst === 1'b1 || rb_stale && u_clk_ctrl.u_rb_answer.req_sync === 1'b1;
    rst_sampled <= rst === 1'b1;
  end

  // Count the rounds
  int rounds = 0;
  int late_rounds = 0;
  int late_unheld = 0;
  realtime latest_fall = -1.0e9;

  // Hold a readback across a clk reset of minimum length that falls at the
  // given phase after a ring_clk edge. The node samples a CLEAR at its first
  // edge after clk_alive falls, which must be applied once after the reset.
  task automatic round(int phase, bit serving, bit held_old);
    logic [31:0] status;
    logic [31:0] data [3];
    logic [15:0] sel;
    realtime ring_edge;
    realtime fall;
    realtime first_edge;
    realtime sampled;
    realtime rb_fell;
    realtime cfg_fell;
    realtime rb_after;
    realtime cfg_after;
    int channel;
    int cycles;
    string held;
    string late;

    // Leave a readback taken and unanswered, or waiting behind a START that cannot drain
    channel = phase % MAX_CHANNELS;
    if (serving) begin
      hist_rb_done = 1'b0;
      write_reg(REG_RB_SEL, {16'h0, selector(RB_HIST, channel, phase)});
      cycles = 0;
      while (rb_valid !== 1'b1 && cycles < 200) begin
        @(posedge clk);
        cycles++;
      end
      if (rb_valid !== 1'b1) fail("histogram readback never taken");
    end else begin
      replay_idle = 1'b0;
      write_reg(REG_COMMAND, CMD_START);
      wait_status(32'h1 << STATUS_PENDING, 32'h0, "START", status);
      write_reg(REG_RB_SEL, {16'h0, selector(RB_LSQ, channel, 0)});
      repeat (40) @(posedge clk);
      if (rb_valid !== 1'b0) fail("readback taken while START drains");
    end
    if (rb_req !== 1'b1) fail("no readback request held before the reset");

    // Drop rst_n at the phase
    @(posedge ring_clk);
    ring_edge = $realtime;
    fall = ring_edge + PHASE_STEP * phase;
    #(fall - $realtime);
    rst_n = 1'b0;
    clears = 0;
    fork
      begin
        @(negedge rb_req);
        rb_fell = $realtime;
      end
      begin
        @(posedge cfg_req);
        @(negedge cfg_req);
        cfg_fell = $realtime;
      end
    join_none

    // Write CLEAR for the first ring_clk edge after the clk domain's first edge of reset
    @(negedge clk_alive);
    first_edge = $realtime;
    replay_idle = 1'b1;
    hist_rb_done = 1'b1;
    drive_beat(1'b1, REG_COMMAND, CMD_CLEAR);
    @(posedge ring_clk);
    sampled = $realtime;

    // Settle the first stage of the node's clk_alive synchronizer to the old level
    #0.001;
    if (held_old) begin
      if (u_ring_node.u_clk_status_sync.meta_q[1] !== 1'b0) fail("first stage had not taken clk_alive low");
      u_ring_node.u_clk_status_sync.meta_q[1] = 1'b1;
    end
    #1;
    drive_idle();
    check_served(1'b1, REG_COMMAND);

    // Release after the minimum length
    #(fall + reset_length - $realtime);
    rst_n = 1'b1;

    // Wait for the reload, then check the abandoned readback and the CLEAR
    wait_status(32'h1 << STATUS_CONFIGURED | 32'h1 << STATUS_PENDING, 32'h1 << STATUS_CONFIGURED, "reload", status);
    if (status[STATUS_CLK_RESET] !== 1'b1 || status[STATUS_RB_BUSY] !== 1'b0 || status[STATUS_RB_READY] !== 1'b0) begin
      fail($sformatf("STATUS %h after the reload", status));
    end
    repeat (4) @(posedge clk);
    if (clears != 1) fail($sformatf("CLEAR applied %0d times after the reset", clears));

    // Read back through both handshakes again
    sel = selector(RB_LSQ, channel, phase + 3);
    write_reg(REG_RB_SEL, {16'h0, sel});
    wait_status(32'h1 << STATUS_RB_BUSY | 32'h1 << STATUS_RB_READY, 32'h1 << STATUS_RB_READY, "readback", status);
    read_reg(REG_RB_DATA0, data[0]);
    read_reg(REG_RB_DATA1, data[1]);
    read_reg(REG_RB_DATA2, data[2]);
    if ({data[2], data[1], data[0]} !== {16'h0, 16'hC0DE, 5'b0, 2'(channel), 2'b0, 7'(phase + 3), 48'h0123_4567_89AB}) begin
      fail($sformatf("readback %h after the reset: %h %h %h", sel, data[2], data[1], data[0]));
    end
    write_reg(REG_STATUS, 32'h1 << STATUS_CLK_RESET);

    // Report the round
    rounds++;
    rb_after = rb_fell - reset_end;
    cfg_after = cfg_fell - reset_end;
    if (rb_high_at_end || cfg_high_at_end) late_rounds++;
    if (rb_after > latest_fall) latest_fall = rb_after;
    if (cfg_after > latest_fall) latest_fall = cfg_after;
    if (rb_high_at_end || cfg_high_at_end) begin
      late = ", still high there";
      if (!held_old) late_unheld++;
    end else begin
      late = "";
    end
    if (serving) begin
      held = "readback served";
    end else begin
      held = "readback waiting";
    end
    if (held_old) held = {held, ", first stage held"};
    note($sformatf("phase %5.2f ns, %s: CLEAR taken %5.3f ns after clk_alive fell, requests fell %6.3f ns (readback) and %6.3f ns (configuration) from the first clk edge out of reset%s, CLEAR applied %0d time(s)",
                   PHASE_STEP * phase, held, sampled - first_edge, rb_after, cfg_after, late, clears));
  endtask

  // End a run that hangs
  initial begin
    #(2.0e6);
    fail("watchdog");
    $display("HANDSHAKE FAIL");
    $finish;
  end

  initial begin
    logic [31:0] status;
    $timeformat(-9, 3, " ns", 14);

    // Leave both resets and wait for the first snapshot
    #(reset_length + 7.0005);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    wait_status(32'h1 << STATUS_CONFIGURED | 32'h1 << STATUS_PENDING, 32'h1 << STATUS_CONFIGURED, "power-up", status);
    write_reg(REG_STATUS, 32'h1 << STATUS_CLK_RESET);
    note($sformatf("out of reset, clk %0.3f ns, rst_n low for %0.1f ns", clk_period, reset_length));

    // Sweep the phase with each kind of held readback, with and without a late first stage
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int kind = 0; kind < 4; kind++) round(phase, kind[1], kind[0]);
    end

    note($sformatf("%0d rounds, %0d with a request still high at the first clk edge out of reset (%0d of them without the first stage held), latest request fall %0.3f ns from that edge, %0d stale requests taken",
                   rounds, late_rounds, late_unheld, latest_fall, stale_takes));
    if (late_rounds == 0) fail("no round held a request past the end of the clk reset");
    if (errors == 0) begin
      $display("HANDSHAKE PASS");
    end else begin
      $display("%0d errors", errors);
      $display("HANDSHAKE FAIL");
    end
    $finish;
  end

endmodule
