// Alofi-TIE testbench package

package alofi_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_RECIP = 12'h008;
  localparam logic [11:0] REG_GAIN = 12'h00C;
  localparam logic [11:0] REG_START_LO = 12'h010;
  localparam logic [11:0] REG_START_HI = 12'h014;
  localparam logic [11:0] REG_PERIOD_LO = 12'h018;
  localparam logic [11:0] REG_PERIOD_HI = 12'h01C;
  localparam logic [11:0] REG_HIST_SHIFT = 12'h020;
  localparam logic [11:0] REG_COMMAND = 12'h024;
  localparam logic [11:0] REG_STATUS = 12'h028;
  localparam logic [11:0] REG_RB_SEL = 12'h030;
  localparam logic [11:0] REG_RB_DATA0 = 12'h034;
  localparam logic [11:0] REG_RB_DATA1 = 12'h038;
  localparam logic [11:0] REG_RB_DATA2 = 12'h03C;

  // STATUS and COMMAND bits
  localparam int STATUS_CONFIGURED = 0;
  localparam int STATUS_PENDING = 1;
  localparam int STATUS_RB_BUSY = 2;
  localparam int STATUS_RB_READY = 3;
  localparam int STATUS_RUN = 4;
  localparam int STATUS_CLK_RESET = 5;
  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_STOP = 32'h2;
  localparam logic [31:0] CMD_CLEAR = 32'h4;

  // Readback kinds
  localparam logic [1:0] RB_HIST = 2'd0;
  localparam logic [1:0] RB_DDJ = 2'd1;
  localparam logic [1:0] RB_LSQ = 2'd2;
  localparam logic [1:0] RB_STATUS = 2'd3;

  // Case file sizes
  localparam int MAX_RECORDS = 16384;
  localparam int MAX_RESULTS = 16384;
  localparam int MAX_READBACKS = 1024;
  localparam int MAX_CONFIG_WORDS = 64;
  localparam int MAX_PARAMS = 16;
  localparam int END_MARK = 8'hFF;
  localparam int MAX_ERRORS = 10;

  typedef struct packed {
    logic        valid;
    logic        write;
    logic        ack;
    logic [15:0] addr;
    logic [31:0] data;
  } beat_t;

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("%0d errors, stopping", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void fatal(string message);
    errors++;
    $display("ERROR %t: %s", $realtime, message);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic logic [15:0] selector(logic [1:0] kind, int channel, int index);
    return {2'b00, kind, 2'b00, 2'(channel), 1'b0, 7'(index)};
  endfunction

endpackage
