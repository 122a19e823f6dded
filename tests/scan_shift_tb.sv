// Scan shift check

// Take the design's top from a file compiled ahead of this one
`ifndef ALOFI_TOP
`define ALOFI_TOP alofi_tie
`endif

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;
  logic        rec_tready;
  logic        res_tvalid;
  logic        res_tlast;
  logic [1:0]  res_tid;
  logic [63:0] res_tdata;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [15:0] ring_out_addr;
  logic [31:0] ring_out_data;

  // Shift with every other input held
  `ALOFI_TOP dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .rec_tvalid     (1'b0),
    .rec_tready     (rec_tready),
    .rec_tlast      (1'b0),
    .rec_tid        (2'd0),
    .rec_tdata      (64'd0),
    .res_tvalid     (res_tvalid),
    .res_tready     (1'b0),
    .res_tlast      (res_tlast),
    .res_tid        (res_tid),
    .res_tdata      (res_tdata),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   (16'd0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run both clocks at the shift period
  always #(PERIOD / 2.0) clk = !clk;
  always #(PERIOD / 2.0) ring_clk = !ring_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  int bits = 128;
  bit sent [CHAINS][$];
  int errors [CHAINS];

  // Draw each chain's pattern from its own 16-bit LFSR
  function automatic bit next_bit(ref logic [15:0] state);
    bit feedback;
    feedback = state[15] ^ state[13] ^ state[12] ^ state[10];
    state = {state[14:0], feedback};
    return feedback;
  endfunction

  initial begin
    logic [15:0] lfsr [CHAINS];
    int cycles;
    int failed;
    void'($value$plusargs("bits=%d", bits));
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $display("scan-shift: no length or polarity given for chain %0d", chain);
        $display("scan-shift: FAIL");
        $finish;
      end
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 4097);
      errors[chain] = 0;
      if (length[chain] + bits > cycles) cycles = length[chain] + bits;
    end
    $display("scan-shift: shifting %0d cycles with scan_en high", cycles);

    // Sample each output, then drive the next input bit, both at the falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && cycle < length[chain] + bits) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ invert[chain])) begin
            if (errors[chain] < 3) begin
              $display("scan-shift: chain %0d bit %0d came out as %b, expected %b", chain, cycle - length[chain],
                       scan_out[chain], sent[chain][cycle - length[chain]] ^ invert[chain]);
            end
            errors[chain]++;
          end
        end
        sent[chain].push_back(next_bit(lfsr[chain]));
        scan_in[chain] = sent[chain][cycle];
      end
      if (cycle % 200 == 199) $display("scan-shift: %0d cycles shifted", cycle + 1);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %0d, %0d flops, %0d of %0d bits wrong", chain, length[chain], errors[chain], bits);
      if (errors[chain] != 0) failed++;
    end
    $display("scan-shift: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
