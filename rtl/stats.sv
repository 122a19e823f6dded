// TIE histograms and DDJ sums

module stats
  import alofi_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               acq_start,
  input  logic [SHIFT_W-1:0] cfg_shift,

  input  logic               hist_clear,
  output logic               clearing,

  // Unused, because each pattern is matched to its TIE by a fixed delay
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               pt_valid,
  input  logic [1:0]         pt_channel,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]         pt_pattern,

  input  logic               cm_valid,
  input  logic [1:0]         cm_channel,
  input  logic [TIE_W-1:0]   cm_tie,

  input  logic               rb_valid,
  input  logic [1:0]         rb_kind,
  input  logic [1:0]         rb_channel,
  input  logic [6:0]         rb_index,
  output logic               hist_rb_done,
  output logic [63:0]        hist_rb_data,
  output logic [95:0]        ddj_rb_data
);

  localparam int PATTERNS = 8;

  // Find the histogram bin
  logic signed [TIE_W-1:0] tie_shifted;
  logic                    bin_in_range;
  logic [7:0]              bin;

  assign tie_shifted = $signed(cm_tie) >>> cfg_shift;
  assign bin_in_range = (&tie_shifted[TIE_W-1:7]) || !(|tie_shifted[TIE_W-1:7]);

  always_comb begin
    if (bin_in_range) begin
      bin = {!tie_shifted[7], tie_shifted[6:0]};
    end else if (tie_shifted[TIE_W-1]) begin
      bin = 8'd0;
    end else begin
      bin = 8'd255;
    end
  end

  // Register the update
  logic       clearing_q;
  logic       update_valid_q;
  logic       update_sram_q;
  logic [7:0] update_addr_q;
  logic       update_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid_q <= 1'b0;
    end else begin
      update_valid_q <= cm_valid && !clearing_q;
    end
  end

  always_ff @(posedge clk) begin
    update_sram_q <= cm_channel[0];
    update_addr_q <= {cm_channel[1], bin[7:1]};
    update_half_q <= bin[0];
  end

  // Share the read cycle
  // An update always reads at once. A readback waits for a cycle with no
  // update read in which its own SRAM is not written. One pipeline serves
  // both SRAMs, because channels in slot order alternate between them.
  logic        rb_taken_q;
  logic        write_valid_q;
  logic        write_all_q;
  logic        write_sram_q;
  logic [7:0]  write_addr_q;
  logic [63:0] write_data_q;
  logic        rb_request;
  logic        rb_blocked;
  logic        rb_issue;
  logic        read_start;
  logic        read_sram;
  logic [7:0]  read_addr;

  assign rb_request = rb_valid && rb_kind == RB_HIST && !rb_taken_q && !clearing_q;
  assign rb_blocked = update_valid_q || (write_valid_q && write_sram_q == rb_channel[0]);
  assign rb_issue = rb_request && !rb_blocked;

  assign read_start = update_valid_q || rb_issue;
  assign read_sram = update_valid_q ? update_sram_q : rb_channel[0];
  assign read_addr = update_valid_q ? update_addr_q : {rb_channel[1], rb_index};

  // Hold off a second readback until the request has been dropped
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_taken_q <= 1'b0;
    end else begin
      rb_taken_q <= rb_valid && (rb_taken_q || rb_issue);
    end
  end

  // Drive the histogram SRAMs
  logic        write_a;
  logic        write_b;
  logic        enable_a;
  logic        enable_b;
  logic [7:0]  addr_a;
  logic [7:0]  addr_b;
  logic [63:0] rdata_a;
  logic [63:0] rdata_b;

  assign write_a = write_valid_q && (write_all_q || !write_sram_q);
  assign write_b = write_valid_q && (write_all_q || write_sram_q);
  assign enable_a = write_a || (read_start && !read_sram);
  assign enable_b = write_b || (read_start && read_sram);
  assign addr_a = write_a ? write_addr_q : read_addr;
  assign addr_b = write_b ? write_addr_q : read_addr;

  sram_256x64 u_hist_a (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (addr_a),
    .wdata (write_data_q),
    .rdata (rdata_a)
  );

  sram_256x64 u_hist_b (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (addr_b),
    .wdata (write_data_q),
    .rdata (rdata_b)
  );

  // Advance the capture stage
  logic       capture_update_q;
  logic       capture_readback_q;
  logic       capture_sram_q;
  logic [7:0] capture_addr_q;
  logic       capture_half_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      capture_update_q <= 1'b0;
      capture_readback_q <= 1'b0;
    end else begin
      capture_update_q <= update_valid_q;
      capture_readback_q <= rb_issue;
    end
  end

  always_ff @(posedge clk) begin
    capture_sram_q <= read_sram;
    capture_addr_q <= read_addr;
    capture_half_q <= update_half_q;
  end

  // Advance the modify stage
  logic       modify_update_q;
  logic       modify_readback_q;
  logic       modify_sram_q;
  logic [7:0] modify_addr_q;
  logic       modify_half_q;
  logic       modify_bypass_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      modify_update_q <= 1'b0;
      modify_readback_q <= 1'b0;
    end else begin
      modify_update_q <= capture_update_q;
      modify_readback_q <= capture_readback_q;
    end
  end

  // Flag a word whose update is one stage ahead and still to be written
  always_ff @(posedge clk) begin
    modify_sram_q <= capture_sram_q;
    modify_addr_q <= capture_addr_q;
    modify_half_q <= capture_half_q;
    modify_bypass_q <= modify_update_q && modify_sram_q == capture_sram_q && modify_addr_q == capture_addr_q;
  end

  // Register the read word, or the word being written now if the read missed it
  logic        capture_enable;
  logic        capture_clk;
  logic        capture_hit;
  logic [63:0] read_word;
  logic [63:0] word_q;

  assign capture_enable = capture_update_q || capture_readback_q;
  assign capture_hit = write_valid_q && write_sram_q == capture_sram_q && write_addr_q == capture_addr_q;
  assign read_word = capture_sram_q ? rdata_b : rdata_a;

  clock_gate u_capture_gate (
    .clk     (clk),
    .en      (capture_enable),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_q <= capture_hit ? write_data_q : read_word;
  end

  // Count up the bin, holding at the top
  logic [63:0] old_word;
  logic [31:0] old_count;
  logic [31:0] new_count;
  logic [63:0] new_word;

  assign old_word = modify_bypass_q ? write_data_q : word_q;
  assign old_count = modify_half_q ? old_word[63:32] : old_word[31:0];
  assign new_count = (&old_count) ? old_count : old_count + 32'd1;
  assign new_word = modify_half_q ? {new_count, old_word[31:0]} : {old_word[63:32], new_count};

  // Answer the readback
  assign hist_rb_done = modify_readback_q;
  assign hist_rb_data = old_word;

  // Sequence the clear
  logic pipeline_empty;
  logic clear_start;
  logic clear_last;

  assign pipeline_empty = !update_valid_q && !capture_enable && !modify_update_q && !modify_readback_q && !write_valid_q;
  assign clear_start = clearing_q && !write_all_q && pipeline_empty;
  assign clear_last = write_all_q && write_addr_q == 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing_q <= 1'b0;
    end else if (clear_last) begin
      clearing_q <= 1'b0;
    end else if (hist_clear) begin
      clearing_q <= 1'b1;
    end
  end

  assign clearing = clearing_q;

  // Write back the count
  // Once the pipeline is empty, a clear takes over this stage and writes
  // zero to one address of both SRAMs each cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid_q <= 1'b0;
      write_all_q <= 1'b0;
    end else if (clear_start) begin
      write_valid_q <= 1'b1;
      write_all_q <= 1'b1;
    end else if (clear_last) begin
      write_valid_q <= 1'b0;
      write_all_q <= 1'b0;
    end else if (!write_all_q) begin
      write_valid_q <= modify_update_q;
    end
  end

  logic write_enable;
  logic write_clk;

  assign write_enable = modify_update_q || clear_start || write_all_q;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_enable),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (clear_start) begin
      write_addr_q <= '0;
      write_data_q <= '0;
    end else if (write_all_q) begin
      write_addr_q <= write_addr_q + 8'd1;
    end else begin
      write_sram_q <= modify_sram_q;
      write_addr_q <= modify_addr_q;
      write_data_q <= new_word;
    end
  end

  // Delay the pattern from edge 7 to its TIE at edge 13
  logic [2:0] pattern_delay_q [6];

  always_ff @(posedge clk) begin
    pattern_delay_q[0] <= pt_pattern;
    for (int e = 1; e < 6; e++) begin
      pattern_delay_q[e] <= pattern_delay_q[e - 1];
    end
  end

  // Select the DDJ entry
  logic [63:0] group_sum [NUM_CHANNELS][PATTERNS];
  logic [31:0] group_count [NUM_CHANNELS][PATTERNS];
  logic [63:0] select_sum;
  logic [31:0] select_count;

  always_comb begin
    select_sum = '0;
    select_count = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int p = 0; p < PATTERNS; p++) begin
        if (cm_channel == 2'(c) && pattern_delay_q[5] == 3'(p)) begin
          select_sum = select_sum | group_sum[c][p];
          select_count = select_count | group_count[c][p];
        end
      end
    end
  end

  logic              ddj_valid_q;
  logic              ddj_stage_clk;
  logic [1:0]        ddj_channel_q;
  logic [2:0]        ddj_pattern_q;
  logic [TIE_W-1:0]  ddj_tie_q;
  logic [63:0]       ddj_old_sum_q;
  logic [31:0]       ddj_old_count_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ddj_valid_q <= 1'b0;
    end else begin
      ddj_valid_q <= cm_valid && !acq_start;
    end
  end

  clock_gate u_ddj_stage_gate (
    .clk     (clk),
    .en      (cm_valid),
    .scan_en (scan_en),
    .gclk    (ddj_stage_clk)
  );

  always_ff @(posedge ddj_stage_clk) begin
    ddj_channel_q <= cm_channel;
    ddj_pattern_q <= pattern_delay_q[5];
    ddj_tie_q <= cm_tie;
    ddj_old_sum_q <= select_sum;
    ddj_old_count_q <= select_count;
  end

  // Add and write back
  logic        ddj_write;
  logic [63:0] ddj_new_sum;
  logic [31:0] ddj_new_count;

  assign ddj_write = ddj_valid_q && !(&ddj_old_count_q);
  assign ddj_new_sum = acq_start ? '0 : ddj_old_sum_q + {{(64 - TIE_W){ddj_tie_q[TIE_W-1]}}, ddj_tie_q};
  assign ddj_new_count = acq_start ? '0 : ddj_old_count_q + 32'd1;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
    for (genvar p = 0; p < PATTERNS; p++) begin : g_pattern
      logic        group_enable;
      logic        group_clk;
      logic [63:0] ddj_sum_q;
      logic [31:0] ddj_count_q;

      assign group_enable = acq_start || (ddj_write && ddj_channel_q == 2'(c) && ddj_pattern_q == 3'(p));

      clock_gate u_gate (
        .clk     (clk),
        .en      (group_enable),
        .scan_en (scan_en),
        .gclk    (group_clk)
      );

      always_ff @(posedge group_clk) begin
        ddj_sum_q <= ddj_new_sum;
        ddj_count_q <= ddj_new_count;
      end

      assign group_sum[c][p] = ddj_sum_q;
      assign group_count[c][p] = ddj_count_q;
    end
  end

  // Mux the DDJ readback
  always_comb begin
    ddj_rb_data = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      for (int p = 0; p < PATTERNS; p++) begin
        if (rb_channel == 2'(c) && rb_index[2:0] == 3'(p)) begin
          ddj_rb_data = ddj_rb_data | {group_count[c][p], group_sum[c][p]};
        end
      end
    end
  end

endmodule
