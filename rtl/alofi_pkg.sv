// Alofi-TIE shared constants

package alofi_pkg;

  // Channel slots
  localparam int MAX_CHANNELS = 4;
  localparam int SEGMENT_EDGES = 256;
  localparam int RESULT_CREDITS = 18;

  // Field widths
  localparam int TIME_W = 48;
  localparam int PHASE_W = 64;
  localparam int PERIOD_W = 40;
  localparam int RECIP_W = 32;
  localparam int GAIN_W = 6;
  localparam int COUNT_W = 32;
  localparam int INDEX_W = 32;
  localparam int TIE_W = 32;
  localparam int SUM_W = 80;
  localparam int SHIFT_W = 5;

  // Register offsets (byte address, bits [11:0] of the ring address)
  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_RECIP      = 12'h008;
  localparam logic [11:0] REG_GAIN       = 12'h00C;
  localparam logic [11:0] REG_START_LO   = 12'h010;
  localparam logic [11:0] REG_START_HI   = 12'h014;
  localparam logic [11:0] REG_PERIOD_LO  = 12'h018;
  localparam logic [11:0] REG_PERIOD_HI  = 12'h01C;
  localparam logic [11:0] REG_HIST_SHIFT = 12'h020;
  localparam logic [11:0] REG_COMMAND    = 12'h024;
  localparam logic [11:0] REG_STATUS     = 12'h028;
  localparam logic [11:0] REG_RB_SEL     = 12'h030;
  localparam logic [11:0] REG_RB_DATA0   = 12'h034;
  localparam logic [11:0] REG_RB_DATA1   = 12'h038;
  localparam logic [11:0] REG_RB_DATA2   = 12'h03C;

  localparam logic [15:0] ID_CODE = 16'h71E0;
  localparam logic [7:0]  ID_VERSION = 8'h01;

  // Readback kinds
  localparam logic [1:0] RB_HIST = 2'd0;
  localparam logic [1:0] RB_DDJ = 2'd1;
  localparam logic [1:0] RB_LSQ = 2'd2;
  localparam logic [1:0] RB_STATUS = 2'd3;

endpackage
