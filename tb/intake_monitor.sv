// Record intake rate monitor

module intake_monitor (
  input  logic       clk,
  input  logic       rec_tvalid,
  input  logic       rec_tready,
  input  logic       rec_tlast,
  input  logic [1:0] rec_tid,
  input  logic       res_tvalid,
  input  logic       res_tready,
  input  logic       res_tlast,
  input  logic [1:0] res_tid
);
  timeunit 1ns;
  timeprecision 1ps;

  import alofi_tb_pkg::*;

  localparam int SEGMENT_RECORDS = 256;

  // Cycles that rec_tready may stay low after the last full channel frees a
  // bank. The bank empties at its last forward read, at least 15 cycles
  // before that segment's last result reaches the pins, so 2 is a margin.
  localparam int RECOVERY_CYCLES = 2;

  bit checking = 1'b0;
  int open_records [4];
  int unfinished [4];
  int recovery = 0;
  int stall_cycles = 0;
  int full_stall_cycles = 0;
  int free_cycles = 0;

  // Start counting from empty banks, with every channel enabled and no command in flight
  task automatic arm();
    for (int channel = 0; channel < 4; channel++) begin
      open_records[channel] = 0;
      unfinished[channel] = 0;
    end
    recovery = 0;
    stall_cycles = 0;
    full_stall_cycles = 0;
    free_cycles = 0;
    checking = 1'b1;
  endtask

  task automatic disarm();
    checking = 1'b0;
  endtask

  // A channel with a third unfinished segment has no bank for it
  function automatic bit any_full();
    for (int channel = 0; channel < 4; channel++) begin
      if (unfinished[channel] > 2) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    if (checking) begin
      if (any_full()) begin
        recovery = RECOVERY_CYCLES;
      end else if (recovery > 0) begin
        recovery--;
      end

      // Require ready in every cycle in which each accepted record has a free bank
      if (recovery == 0) begin
        free_cycles++;
        if (rec_tready !== 1'b1) begin
          fail($sformatf("rec_tready %b while every channel has a free bank (unfinished segments %0d %0d %0d %0d)",
                         rec_tready, unfinished[0], unfinished[1], unfinished[2], unfinished[3]));
        end
      end
      if (rec_tvalid === 1'b1 && rec_tready !== 1'b1) begin
        stall_cycles++;
        if (any_full()) full_stall_cycles++;
      end

      // Follow each channel's segments from their first record to their last result
      if (rec_tvalid === 1'b1 && rec_tready === 1'b1) begin
        if (open_records[rec_tid] == 0) unfinished[rec_tid]++;
        open_records[rec_tid]++;
        if (rec_tlast || open_records[rec_tid] == SEGMENT_RECORDS) open_records[rec_tid] = 0;
      end
      if (res_tvalid === 1'b1 && res_tready === 1'b1 && res_tlast === 1'b1) begin
        unfinished[res_tid]--;
        if (unfinished[res_tid] < 0) fail($sformatf("res_tlast on channel %0d without an open segment", res_tid));
      end
    end
  end

endmodule
