// SRAM access count

module sram_access_count (
  input logic clk,
  input logic ce,
  input logic scan_en,
  input logic ram_clk
);

  timeunit 1ns;
  timeprecision 1ps;

  longint unsigned cycles = 0;
  longint unsigned enabled = 0;
  longint unsigned pulses = 0;
  longint unsigned scan_cycles = 0;

  // Count enabled cycles and gated clock pulses
  always @(posedge clk) begin
    cycles++;
    if (ce === 1'b1) enabled++;
    if (scan_en !== 1'b0) scan_cycles++;
  end

  always @(posedge ram_clk) begin
    if (ram_clk === 1'b1) pulses++;
  end

  // Report the macro by its path below the bench's design instance
  final begin
    string path;
    int dots;
    int first;
    int last;
    path = $sformatf("%m");
    dots = 0;
    first = 0;
    last = 0;
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] == ".") begin
        dots++;
        if (dots == 2) first = index;
        last = index;
      end
    end
    $display("SRAM ACCESS %s.u_ram %0d %0d %0d %0d %0.3f", path.substr(first + 1, last - 1), enabled, pulses,
             scan_cycles, cycles, $realtime);
  end

endmodule

bind sram_256x64 sram_access_count u_access_count (
  .clk     (clk),
  .ce      (ce),
  .scan_en (scan_en),
  .ram_clk (ram_clk)
);
