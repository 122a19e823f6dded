// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_early,
  output logic rst_q
);

  logic pin_sync_n;
  logic reset_q;

  sync_2ff u_sync (
    .clk (clk),
    .d   (rst_pin_n),
    .q   (pin_sync_n)
  );

  // Drive the domain's reset from one more register, so that the port
  // handshakes can be closed one edge before the rest of the domain resets.
  always_ff @(posedge clk) begin
    reset_q <= !pin_sync_n;
  end

  assign rst_early = !pin_sync_n;
  assign rst_q     = reset_q;

endmodule
