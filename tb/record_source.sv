// Record stream source

module record_source (
  input  logic        clk,
  input  logic        rec_tready,
  output logic        rec_tvalid,
  output logic        rec_tlast,
  output logic [1:0]  rec_tid,
  output logic [63:0] rec_tdata
);
  timeunit 1ns;
  timeprecision 1ps;

  import alofi_tb_pkg::*;

  // Record lines with block, idle cycles before the record, tlast, tid and tdata
  logic [87:0] records [MAX_RECORDS];
  int  record_count = 0;

  int  block = -1;
  int  next_index = 0;
  int  gap_left = 0;
  bit  active = 1'b0;
  bit  finished = 1'b1;
  bit  junk = 1'b0;
  int  accepted = 0;
  int  accepted_channel [4];
  int  accepted_total = 0;

  initial begin
    rec_tvalid = 1'b0;
    rec_tlast = 1'b0;
    rec_tid = '0;
    rec_tdata = '0;
  end

  task automatic load(string path);
    for (int index = 0; index < MAX_RECORDS; index++) begin
      records[index] = {8'(END_MARK), 80'h0};
    end
    $readmemh(path, records);
    record_count = 0;
    while (record_count < MAX_RECORDS && records[record_count][87:80] != 8'(END_MARK)) begin
      record_count++;
    end
    if (record_count == 0) begin
      fatal($sformatf("no records in %s", path));
    end
  endtask

  function automatic bit in_block(int index);
    return index < record_count && int'(records[index][87:80]) == block;
  endfunction

  function automatic int records_in(int number);
    int count = 0;
    for (int index = 0; index < record_count; index++) begin
      if (int'(records[index][87:80]) == number) count++;
    end
    return count;
  endfunction

  function automatic int records_of(int number, int channel);
    int count = 0;
    for (int index = 0; index < record_count; index++) begin
      if (int'(records[index][87:80]) == number && int'(records[index][65:64]) == channel) count++;
    end
    return count;
  endfunction

  // Records of a channel's last segment in a block
  function automatic int last_segment(int number, int channel);
    int count = 0;
    for (int index = record_count - 1; index >= 0; index--) begin
      if (int'(records[index][87:80]) == number && int'(records[index][65:64]) == channel) begin
        if (records[index][66] && count > 0) break;
        count++;
      end
    end
    return count;
  endfunction

  // Start a block. With now set, its first record goes on the pins at once, which must be clear of a clock edge.
  task automatic start(int number, bit now = 1'b0);
    block = number;
    next_index = 0;
    while (next_index < record_count && int'(records[next_index][87:80]) != number) begin
      next_index++;
    end
    if (next_index == record_count) begin
      fatal($sformatf("record block %0d is empty", number));
    end
    accepted = 0;
    accepted_channel = '{default: 0};
    gap_left = int'(records[next_index][79:72]);
    finished = 1'b0;
    active = 1'b1;
    junk = 1'b0;
    if (now) begin
      rec_tvalid = 1'b1;
      rec_tlast = records[next_index][66];
      rec_tid = records[next_index][65:64];
      rec_tdata = records[next_index][63:0];
      next_index++;
      gap_left = in_block(next_index) ? int'(records[next_index][79:72]) : 0;
    end
  endtask

  // Drive random pins while the clock domain is in reset
  task automatic scramble();
    active = 1'b0;
    finished = 1'b1;
    junk = 1'b1;
  endtask

  // Idle the pins, also clear of a clock edge
  task automatic stop();
    active = 1'b0;
    finished = 1'b1;
    junk = 1'b0;
    rec_tvalid = 1'b0;
  endtask

  // Present each record until it is taken
  always @(posedge clk) begin
    if (junk) begin
      rec_tvalid <= 1'($urandom);
      rec_tlast <= 1'($urandom);
      rec_tid <= 2'($urandom);
      rec_tdata <= {$urandom, $urandom};
    end else if (active) begin
      if (rec_tvalid && rec_tready) begin
        accepted++;
        accepted_channel[rec_tid]++;
        accepted_total++;
      end
      if (!rec_tvalid || rec_tready) begin
        if (!in_block(next_index) || gap_left > 0) begin
          rec_tvalid <= 1'b0;
          rec_tlast <= 1'($urandom);
          rec_tid <= 2'($urandom);
          rec_tdata <= {$urandom, $urandom};
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            active = 1'b0;
            finished = 1'b1;
          end
        end else begin
          rec_tvalid <= 1'b1;
          rec_tlast <= records[next_index][66];
          rec_tid <= records[next_index][65:64];
          rec_tdata <= records[next_index][63:0];
          next_index++;
          if (in_block(next_index)) begin
            gap_left = int'(records[next_index][79:72]);
          end
        end
      end
    end
  end

endmodule
