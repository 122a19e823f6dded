// Result output

module res_egress
  import alofi_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_early,
  input  logic             scan_en,

  input  logic             cm_valid,
  input  logic [1:0]       cm_channel,
  input  logic             cm_seg_last,
  input  logic [TIE_W-1:0] cm_tie,
  input  logic [31:0]      cm_period,
  output logic             fifo_pop,

  output logic             res_tvalid,
  input  logic             res_tready,
  output logic             res_tlast,
  output logic [1:0]       res_tid,
  output logic [63:0]      res_tdata
);

  localparam int DEPTH = RESULT_CREDITS;
  localparam int POINTER_W = $clog2(DEPTH);
  localparam int ENTRY_W = 3 + 32 + TIE_W;

  logic [POINTER_W-1:0] write_pointer_q;
  logic [POINTER_W-1:0] read_pointer_q;
  logic                 write_lap_q;
  logic                 read_lap_q;
  logic [DEPTH-1:0]     entry_load;
  logic [ENTRY_W-1:0]   entry [DEPTH];
  logic [ENTRY_W-1:0]   head;
  logic                 empty;
  logic                 load;
  logic                 pop;
  logic                 fifo_pop_q;
  logic                 res_tvalid_q;
  logic                 res_tlast_q;
  logic [1:0]           res_tid_q;
  logic [63:0]          res_tdata_q;

  // Write results into gated entries
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = cm_valid && write_pointer_q == POINTER_W'(i);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic               entry_clk;
    logic [ENTRY_W-1:0] word_q;

    clock_gate u_gate (
      .clk     (clk),
      .en      (entry_load[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= {cm_channel, cm_seg_last, cm_period, cm_tie};
    end

    assign entry[i] = word_q;
  end

  // Pop into the output register
  // res_tready is not registered: it enables the output register and the pop
  // directly, because a registered ready cannot tell whether the beat on the
  // pins was just taken.
  assign head = entry[read_pointer_q];
  assign empty = write_pointer_q == read_pointer_q && write_lap_q == read_lap_q;
  assign load = !res_tvalid_q || res_tready;
  assign pop = load && !empty;

  // Step the pointers round the entries. The depth is not a power of two,
  // so each pointer wraps at the last entry and flips its lap bit.
  logic write_wrap;
  logic read_wrap;

  assign write_wrap = write_pointer_q == POINTER_W'(DEPTH - 1);
  assign read_wrap = read_pointer_q == POINTER_W'(DEPTH - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      write_lap_q <= 1'b0;
    end else if (cm_valid) begin
      write_pointer_q <= write_wrap ? '0 : write_pointer_q + 1'b1;
      write_lap_q <= write_lap_q ^ write_wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer_q <= '0;
      read_lap_q <= 1'b0;
    end else if (pop) begin
      read_pointer_q <= read_wrap ? '0 : read_pointer_q + 1'b1;
      read_lap_q <= read_lap_q ^ read_wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_pop_q <= 1'b0;
    end else begin
      fifo_pop_q <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_early) begin
      res_tvalid_q <= 1'b0;
    end else if (load) begin
      res_tvalid_q <= !empty;
    end
  end

  // Load the head whenever the register is free, so that ready alone selects
  // the load. A head taken while the FIFO is empty is never marked valid.
  always_ff @(posedge clk) begin
    if (load) begin
      res_tdata_q <= head[ENTRY_W-4:0];
    end
  end

  // Keep the stream tags known from reset on
  always_ff @(posedge clk) begin
    if (rst) begin
      res_tid_q   <= 2'b0;
      res_tlast_q <= 1'b0;
    end else if (load && !empty) begin
      res_tid_q   <= head[ENTRY_W-1 -: 2];
      res_tlast_q <= head[ENTRY_W-3];
    end
  end

  assign fifo_pop = fifo_pop_q;
  assign res_tvalid = res_tvalid_q;
  assign res_tlast = res_tlast_q;
  assign res_tid = res_tid_q;
  assign res_tdata = res_tdata_q;

endmodule
