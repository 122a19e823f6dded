// Edge bank replay

module replay
  import alofi_pkg::*;
#(
  parameter int NUM_CHANNELS = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic [1:0]        in_channel,
  input  logic [TIME_W:0]   in_data,
  input  logic              in_last,
  output logic [3:0]        in_ready,

  input  logic              drain,
  input  logic              acq_start,
  input  logic              fifo_pop,
  output logic              replay_idle,

  output logic              mux_valid,
  output logic [1:0]        mux_channel,
  output logic              mux_forward,
  output logic              mux_first,
  output logic              mux_seg_last,
  output logic              mux_hold,
  output logic [TIME_W-1:0] mux_time,
  output logic              mux_polarity
);

  localparam int BANKS = 2 * MAX_CHANNELS;
  localparam int RECORD_W = TIME_W + 1;
  localparam logic [3:0] PRESENT = 4'((1 << NUM_CHANNELS) - 1);
  localparam logic [4:0] CREDITS = 5'(RESULT_CREDITS);

  typedef enum logic [2:0] {
    EMPTY,
    FILL,
    FULL,
    BACKWARD,
    FORWARD
  } bank_state_t;

  logic [1:0]          slot_q;
  logic [3:0]          fill_select_q;
  logic [3:0]          read_select_q;
  logic [4:0]          credit_q;
  logic                credit_ok;

  bank_state_t         state_q [BANKS];
  bank_state_t         state_next [BANKS];
  logic [7:0]          address_q [BANKS];
  logic [7:0]          address_next [BANKS];
  logic [7:0]          last_q [BANKS];
  logic [BANKS-1:0]    hold_q;
  logic [BANKS-1:0]    hold_next;
  logic [3:0]          continued_q;
  logic [BANKS-1:0]    enable_q;
  logic [BANKS-1:0]    write_q;
  logic [BANKS-1:0]    bank_open;
  logic [BANKS-1:0]    write;
  logic [BANKS-1:0]    close;
  logic [BANKS-1:0]    issue;
  logic [BANKS-1:0]    issue_forward;
  logic [BANKS-1:0]    issue_first;
  logic [BANKS-1:0]    issue_end;
  logic [BANKS-1:0]    issue_hold;
  logic [3:0]          fill_toggle;
  logic [3:0]          read_toggle;

  logic                write_any;
  logic                write_clk;
  logic [RECORD_W-1:0] write_data_q;
  logic [63:0]         bank_wdata;
  // Read data bits 63:49 are zero and not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         bank_rdata [BANKS];
  /* verilator lint_on UNUSEDSIGNAL */

  logic                issue_forward_q;
  logic                issue_first_q;
  logic                issue_end_q;
  logic                issue_hold_q;
  logic [BANKS-1:0]    data_select_q;
  logic                read_forward_q;
  logic                read_first_q;
  logic                read_end_q;
  logic                read_hold_q;
  logic                read_valid;
  logic                mux_clk;
  logic [RECORD_W-1:0] selected;
  logic                mux_valid_q;
  logic [1:0]          mux_channel_q;
  logic                mux_forward_q;
  logic                mux_first_q;
  logic                mux_seg_last_q;
  logic                mux_hold_q;
  logic [RECORD_W-1:0] mux_record_q;

  logic                all_empty;
  logic [5:0]          quiet_count_q;
  logic                replay_idle_q;

  // Slot counter
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  assign credit_ok = credit_q != 5'd0;

  // Bank decisions
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [1:0] channel;
      logic       half;
      logic       own_slot;
      logic       target;
      logic [7:0] next_address;

      channel = 2'(b / 2);
      half = 1'(b % 2);
      own_slot = PRESENT[channel] && slot_q == channel && read_select_q[channel] == half;
      target = in_valid && in_channel == channel && fill_select_q[channel] == half;
      bank_open[b] = PRESENT[channel] && (state_q[b] == EMPTY || state_q[b] == FILL);

      write[b] = 1'b0;
      close[b] = 1'b0;
      issue[b] = 1'b0;
      issue_forward[b] = 1'b0;
      issue_first[b] = 1'b0;
      issue_end[b] = 1'b0;
      issue_hold[b] = 1'b0;
      hold_next[b] = hold_q[b];
      state_next[b] = state_q[b];
      address_next[b] = address_q[b];

      if (state_q[b] == EMPTY) begin
        next_address = 8'd0;
      end else if (state_q[b] == BACKWARD) begin
        next_address = address_q[b] - 8'd1;
      end else begin
        next_address = address_q[b] + 8'd1;
      end

      // Write the record, closing the segment at 256 records, in_last or drain
      if (target && bank_open[b]) begin
        write[b] = 1'b1;
        address_next[b] = next_address;
        close[b] = in_last || drain || &next_address;
        hold_next[b] = !(&next_address);
        state_next[b] = close[b] ? FULL : FILL;
      end else if (state_q[b] == FILL && drain) begin
        close[b] = 1'b1;
        hold_next[b] = 1'b1;
        state_next[b] = FULL;
      end

      // Replay backward from the last record, then forward
      if (own_slot) begin
        if (state_q[b] == FULL) begin
          issue[b] = 1'b1;
          issue_first[b] = 1'b1;
          issue_hold[b] = hold_q[b] && continued_q[channel];
          hold_next[b] = issue_hold[b];
          state_next[b] = BACKWARD;
        end else if (state_q[b] == BACKWARD && address_q[b] != 8'd0) begin
          issue[b] = 1'b1;
          issue_hold[b] = hold_q[b];
          address_next[b] = next_address;
        end else if (state_q[b] == BACKWARD && credit_ok) begin
          issue[b] = 1'b1;
          issue_forward[b] = 1'b1;
          issue_first[b] = 1'b1;
          issue_hold[b] = hold_q[b];
          issue_end[b] = last_q[b] == 8'd0;
          state_next[b] = issue_end[b] ? EMPTY : FORWARD;
        end else if (state_q[b] == FORWARD && credit_ok) begin
          issue[b] = 1'b1;
          issue_forward[b] = 1'b1;
          issue_hold[b] = hold_q[b];
          issue_end[b] = next_address == last_q[b];
          address_next[b] = next_address;
          state_next[b] = issue_end[b] ? EMPTY : FORWARD;
        end
      end
    end
  end

  // Alternate each channel's fill and read banks
  always_comb begin
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      in_ready[c] = bank_open[2 * c + int'(fill_select_q[c])];
      fill_toggle[c] = close[2 * c] || close[2 * c + 1];
      read_toggle[c] = issue_end[2 * c] || issue_end[2 * c + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_select_q <= '0;
      read_select_q <= '0;
    end else begin
      fill_select_q <= fill_select_q ^ fill_toggle;
      read_select_q <= read_select_q ^ read_toggle;
    end
  end

  // Bank state and port registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (rst) begin
        state_q[b] <= EMPTY;
        enable_q[b] <= 1'b0;
        write_q[b] <= 1'b0;
      end else begin
        state_q[b] <= state_next[b];
        enable_q[b] <= write[b] || issue[b];
        write_q[b] <= write[b];
      end
    end
  end

  // Mark a short segment at its close, and keep the mark through replay
  // only if its channel is continued when the backward pass starts
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_q <= '0;
    end else begin
      hold_q <= hold_next;
    end
  end

  // Mark channels that have issued a forward read since the state clear
  always_ff @(posedge clk) begin
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      if (rst || acq_start) begin
        continued_q[c] <= 1'b0;
      end else if (issue_forward[2 * c] || issue_forward[2 * c + 1]) begin
        continued_q[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write[b] || issue[b]) begin
        address_q[b] <= address_next[b];
      end
      if (write[b]) begin
        last_q[b] <= address_next[b];
      end
    end
  end

  // Write data, shared by all banks
  assign write_any = |write;

  clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_any),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_data_q <= in_data;
  end

  assign bank_wdata = {{(64 - RECORD_W){1'b0}}, write_data_q};

  // Edge banks, 2c and 2c+1 for channel c
  sram_256x64 u_bank0 (
    .clk   (clk),
    .ce    (enable_q[0]),
    .we    (write_q[0]),
    .addr  (address_q[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk   (clk),
    .ce    (enable_q[1]),
    .we    (write_q[1]),
    .addr  (address_q[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  sram_256x64 u_bank2 (
    .clk   (clk),
    .ce    (enable_q[2]),
    .we    (write_q[2]),
    .addr  (address_q[2]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[2])
  );

  sram_256x64 u_bank3 (
    .clk   (clk),
    .ce    (enable_q[3]),
    .we    (write_q[3]),
    .addr  (address_q[3]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[3])
  );

  sram_256x64 u_bank4 (
    .clk   (clk),
    .ce    (enable_q[4]),
    .we    (write_q[4]),
    .addr  (address_q[4]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[4])
  );

  sram_256x64 u_bank5 (
    .clk   (clk),
    .ce    (enable_q[5]),
    .we    (write_q[5]),
    .addr  (address_q[5]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[5])
  );

  sram_256x64 u_bank6 (
    .clk   (clk),
    .ce    (enable_q[6]),
    .we    (write_q[6]),
    .addr  (address_q[6]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[6])
  );

  sram_256x64 u_bank7 (
    .clk   (clk),
    .ce    (enable_q[7]),
    .we    (write_q[7]),
    .addr  (address_q[7]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[7])
  );

  // Result credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_q <= CREDITS;
    end else begin
      credit_q <= credit_q - 5'(|issue_forward) + 5'(fifo_pop);
    end
  end

  // Register the tags of the issued read
  always_ff @(posedge clk) begin
    issue_forward_q <= |issue_forward;
    issue_first_q <= |issue_first;
    issue_end_q <= |issue_end;
    issue_hold_q <= |issue_hold;
  end

  // Register the select while the banks read
  always_ff @(posedge clk) begin
    if (rst) begin
      data_select_q <= '0;
    end else begin
      data_select_q <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    read_forward_q <= issue_forward_q;
    read_first_q <= issue_first_q;
    read_end_q <= issue_end_q;
    read_hold_q <= issue_hold_q;
  end

  // Read mux
  // Each bank's word is masked by its registered select, so a bank that did
  // not read in the last cycle, whose output is undefined, adds nothing.
  always_comb begin
    selected = '0;
    for (int b = 0; b < BANKS; b++) begin
      selected = selected | (bank_rdata[b][RECORD_W-1:0] & {RECORD_W{data_select_q[b]}});
    end
  end

  assign read_valid = |data_select_q;

  clock_gate u_mux_gate (
    .clk     (clk),
    .en      (read_valid),
    .scan_en (scan_en),
    .gclk    (mux_clk)
  );

  always_ff @(posedge mux_clk) begin
    mux_record_q <= selected;
  end

  // Mux tags
  always_ff @(posedge clk) begin
    if (rst) begin
      mux_valid_q <= 1'b0;
    end else begin
      mux_valid_q <= read_valid;
    end
  end

  // Take the channel from the slot counter, which has moved on by two since
  // the read was issued.
  always_ff @(posedge clk) begin
    mux_channel_q <= slot_q - 2'd2;
  end

  always_ff @(posedge clk) begin
    mux_forward_q <= read_forward_q;
    mux_first_q <= read_first_q;
    mux_seg_last_q <= read_end_q;
    mux_hold_q <= read_hold_q;
  end

  assign mux_valid = mux_valid_q;
  assign mux_channel = mux_channel_q;
  assign mux_forward = mux_forward_q;
  assign mux_first = mux_first_q;
  assign mux_seg_last = mux_seg_last_q;
  assign mux_hold = mux_hold_q;
  assign mux_time = mux_record_q[TIME_W-1:0];
  assign mux_polarity = mux_record_q[TIME_W];

  // Idle once every bank is empty and no read was issued for 32 cycles
  always_comb begin
    all_empty = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      all_empty = all_empty && state_q[b] == EMPTY;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || |issue) begin
      quiet_count_q <= 6'd0;
    end else if (!quiet_count_q[5]) begin
      quiet_count_q <= quiet_count_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_idle_q <= 1'b0;
    end else begin
      replay_idle_q <= all_empty && quiet_count_q[5];
    end
  end

  assign replay_idle = replay_idle_q;

endmodule
