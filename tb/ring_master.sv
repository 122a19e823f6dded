// Register ring master

module ring_master #(
  parameter logic [3:0] NODE = 4'h1
) (
  input  logic        ring_clk,
  input  logic        reset_window,
  output logic        in_valid,
  output logic        in_write,
  output logic        in_ack,
  output logic [15:0] in_addr,
  output logic [31:0] in_data,
  input  logic        out_valid,
  input  logic        out_write,
  input  logic        out_ack,
  input  logic [15:0] out_addr,
  input  logic [31:0] out_data
);
  timeunit 1ns;
  timeprecision 1ps;

  import alofi_tb_pkg::*;

  beat_t captured = '0;
  beat_t returned;
  bit    served;
  bit    dropped;
  bit    checking = 1'b0;
  int    beats = 0;

  function automatic beat_t idle_beat();
    beat_t beat;
    beat.valid = 1'b0;
    beat.write = 1'($urandom);
    beat.ack = 1'($urandom);
    beat.addr = 16'($urandom);
    beat.data = $urandom;
    return beat;
  endfunction

  function automatic beat_t make_beat(bit write, logic [11:0] offset, logic [31:0] data,
                                      logic [3:0] node = NODE, bit ack = 1'b0);
    return '{valid: 1'b1, write: write, ack: ack, addr: {node, offset}, data: data};
  endfunction

  // Change the pins 1 ns after the edge, clear of the node's sampling
  task automatic drive(beat_t beat);
    in_valid = beat.valid;
    in_write = beat.write;
    in_ack = beat.ack;
    in_addr = beat.addr;
    in_data = beat.data;
  endtask

  initial drive(idle_beat());

  // Keep the beat that the node takes at each edge
  always @(posedge ring_clk) begin
    captured <= '{in_valid, in_write, in_ack, in_addr, in_data};
  end

  // Check what the node returns for it
  always @(negedge ring_clk) begin
    returned = '{out_valid, out_write, out_ack, out_addr, out_data};
    dropped = captured.valid && !out_valid;
    served = captured.valid && out_valid && captured.addr[15:12] == NODE && !captured.ack;
    if (checking) begin
      if (!captured.valid) begin
        if (out_valid !== 1'b0) begin
          fail($sformatf("ring: idle beat came back as %h", returned));
        end else if (!reset_window && returned !== '0) begin
          fail($sformatf("ring: idle beat did not come back all zero (%h)", returned));
        end
      end else if (out_valid !== 1'b1) begin
        if (!reset_window) begin
          fail($sformatf("ring: beat %h lost outside reset (valid %b)", captured, out_valid));
        end
      end else if (!served) begin
        if (returned !== captured) begin
          fail($sformatf("ring: passing beat %h came back as %h", captured, returned));
        end
      end else begin
        beats++;
        if (out_ack !== 1'b1 || out_write !== captured.write || out_addr !== captured.addr) begin
          fail($sformatf("ring: served beat %h came back as %h", captured, returned));
        end else if (captured.write && out_data !== captured.data) begin
          fail($sformatf("ring: write beat %h came back with data %h", captured, out_data));
        end
      end
    end
  end

  // Send one beat and wait for it to come back. A beat dropped in reset is sent again.
  // With now set, the first try goes on the pins at once rather than after the next edge.
  task automatic transfer(beat_t beat, output beat_t back, input bit now = 1'b0);
    forever begin
      if (!now) begin
        @(posedge ring_clk);
        #1;
      end
      now = 1'b0;
      drive(beat);
      @(posedge ring_clk);
      #1;
      drive(idle_beat());
      @(negedge ring_clk);
      #1;
      back = returned;
      if (!dropped) break;
    end
  endtask

  // Drive random beats, valid ones included, before the ring is judged
  task automatic scramble(int cycles);
    beat_t beat;
    repeat (cycles) begin
      @(posedge ring_clk);
      #1;
      beat = idle_beat();
      beat.valid = 1'($urandom);
      drive(beat);
    end
    @(posedge ring_clk);
    #1;
    drive(idle_beat());
  endtask

  task automatic write_reg(logic [11:0] offset, logic [31:0] data);
    beat_t back;
    transfer(make_beat(1'b1, offset, data), back);
  endtask

  task automatic read_reg(logic [11:0] offset, output logic [31:0] data);
    beat_t back;
    transfer(make_beat(1'b0, offset, $urandom), back);
    data = back.data;
  endtask

  // Read on consecutive cycles, outside any reset
  task automatic read_burst(logic [11:0] first, int count, output logic [31:0] data [3]);
    for (int beat = 0; beat <= count; beat++) begin
      @(posedge ring_clk);
      #1;
      if (beat < count) begin
        drive(make_beat(1'b0, first + 12'(4 * beat), $urandom));
      end else begin
        drive(idle_beat());
      end
      if (beat > 0) begin
        @(negedge ring_clk);
        #1;
        if (!served) begin
          fail($sformatf("ring: burst read %0d of %h not served", beat - 1, first));
        end
        data[beat - 1] = returned.data;
      end
    end
  endtask

  // Send beats on consecutive cycles, each checked by the monitor above
  task automatic send_burst(beat_t beats_in [$], output logic [31:0] data [$], output bit acked [$]);
    data = {};
    acked = {};
    for (int beat = 0; beat <= beats_in.size(); beat++) begin
      @(posedge ring_clk);
      #1;
      if (beat < beats_in.size()) begin
        drive(beats_in[beat]);
      end else begin
        drive(idle_beat());
      end
      if (beat > 0) begin
        @(negedge ring_clk);
        #1;
        data.push_back(returned.data);
        acked.push_back(served && returned.ack);
      end
    end
  endtask

endmodule
