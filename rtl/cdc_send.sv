// Handshake requester

module cdc_send (
  input  logic clk,
  input  logic rst,
  input  logic peer_alive,
  input  logic start,
  input  logic ack,
  output logic req,
  output logic busy
);

  logic ack_sync;
  logic req_q;
  logic release_q;

  sync_2ff u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Raise the request, drop it on the answer or when the peer resets
  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (!peer_alive || ack_sync) begin
      req_q <= 1'b0;
    end
  end

  // Wait for the acknowledge to fall after an answer
  always_ff @(posedge clk) begin
    if (rst) begin
      release_q <= 1'b0;
    end else if (req_q && ack_sync && peer_alive) begin
      release_q <= 1'b1;
    end else if (!ack_sync || !peer_alive) begin
      release_q <= 1'b0;
    end
  end

  assign req  = req_q;
  assign busy = req_q | release_q;

endmodule
