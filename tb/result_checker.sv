// Result stream scoreboard

module result_checker (
  input  logic        clk,
  input  logic        reset_window,
  output logic        res_tready,
  input  logic        res_tvalid,
  input  logic        res_tlast,
  input  logic [1:0]  res_tid,
  input  logic [63:0] res_tdata
);
  timeunit 1ns;
  timeprecision 1ps;

  import alofi_tb_pkg::*;

  // Result lines with block, tlast, tid, period and TIE
  logic [79:0] results [MAX_RESULTS];
  int  result_count = 0;

  int  expected [4][$];
  int  received [4];
  int  received_total = 0;
  int  last_channel = 0;
  longint worst_tie [4];
  bit  segment_open [4];
  int  segment_cycle [4][$];
  int  segment_received [4][$];
  longint cycle = 0;

  bit  checking = 1'b0;
  bit  ignore_last = 1'b0;
  bit  last_seen [4];
  int  ready_percent = 100;
  bit  held = 1'b0;
  logic [66:0] held_beat;

  initial res_tready = 1'b1;

  task automatic load(string path);
    for (int index = 0; index < MAX_RESULTS; index++) begin
      results[index] = {8'(END_MARK), 72'h0};
    end
    $readmemh(path, results);
    result_count = 0;
    while (result_count < MAX_RESULTS && results[result_count][79:72] != 8'(END_MARK)) begin
      result_count++;
    end
  endtask

  task automatic expect_block(int number);
    for (int index = 0; index < result_count; index++) begin
      if (int'(results[index][79:72]) == number) begin
        expected[results[index][65:64]].push_back(index);
      end
    end
    for (int channel = 0; channel < 4; channel++) begin
      received[channel] = 0;
      worst_tie[channel] = 0;
      segment_open[channel] = 1'b0;
      segment_cycle[channel] = {};
      segment_received[channel] = {};
    end
  endtask

  task automatic flush();
    for (int channel = 0; channel < 4; channel++) begin
      expected[channel] = {};
    end
  endtask

  // Keep only the first count results of a channel's block
  task automatic trim(int channel, int count);
    while (expected[channel].size() > 0 && received[channel] + expected[channel].size() > count) begin
      void'(expected[channel].pop_back());
    end
  endtask

  function automatic int pending();
    return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
  endfunction

  function automatic int block_results(int number);
    int count = 0;
    for (int index = 0; index < result_count; index++) begin
      if (int'(results[index][79:72]) == number) count++;
    end
    return count;
  endfunction

  // Compare each result in order against its channel's stream
  always @(posedge clk) begin
    cycle++;
    if (checking && !reset_window) begin
      if (held && (res_tvalid !== 1'b1 || {res_tlast, res_tid, res_tdata} !== held_beat)) begin
        fail($sformatf("res: beat %h changed while stalled (now valid %b, %h)",
                       held_beat, res_tvalid, {res_tlast, res_tid, res_tdata}));
      end
    end
    held = checking && res_tvalid && !res_tready;
    held_beat = {res_tlast, res_tid, res_tdata};

    if (checking && res_tvalid && res_tready) begin
      int channel;
      int index;
      longint tie;
      channel = int'(res_tid);
      last_channel = channel;
      received_total++;
      if (expected[channel].size() == 0) begin
        fail($sformatf("res: unexpected result on channel %0d: tlast %b TIE %h period %h",
                       channel, res_tlast, res_tdata[31:0], res_tdata[63:32]));
      end else begin
        index = expected[channel].pop_front();
        if (!segment_open[channel]) begin
          segment_cycle[channel].push_back(int'(cycle));
          segment_received[channel].push_back(received[channel]);
        end
        segment_open[channel] = !res_tlast;
        last_seen[channel] = res_tlast;
        received[channel]++;
        if ({res_tlast || ignore_last, res_tdata} !== {results[index][66] || ignore_last, results[index][63:0]}) begin
          fail($sformatf("res: channel %0d result %0d: got tlast %b TIE %h period %h, expected tlast %b TIE %h period %h",
                         channel, received[channel] - 1, res_tlast, res_tdata[31:0], res_tdata[63:32],
                         results[index][66], results[index][31:0], results[index][63:32]));
        end
        tie = longint'($signed(res_tdata[31:0]));
        if (tie < 0) tie = -tie;
        if (tie > worst_tie[channel]) worst_tie[channel] = tie;
      end
    end

    res_tready <= ($urandom_range(99) < ready_percent);
  end

endmodule
