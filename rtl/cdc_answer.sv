// Handshake responder

module cdc_answer (
  input  logic clk,
  input  logic rst,
  input  logic peer_alive,
  input  logic ready,
  input  logic req,
  input  logic done,
  output logic take,
  output logic ack
);

  logic req_sync;
  logic armed_q;
  logic kept_q;
  logic ack_q;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // Arm only after the request has been seen low, so that a request still high
  // from before this domain's reset is never served twice. The requester drops
  // it once it sees the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed_q <= 1'b0;
    end else if (!req_sync) begin
      armed_q <= 1'b1;
    end
  end

  // Check that a request raised before this domain's reset has fallen when the
  // reset ends, so that the arming never has to hold one off. The check skips
  // the first edges, where the reset synchronizer still leaves its start value.
  assert property (@(posedge clk) $fell(rst) && $past(rst, 4) |-> !req_sync)
    else $error("cdc_answer: a request from before the reset is still high as the reset ends");

  // Take a new request
  assign take = armed_q & !ack_q & req_sync & peer_alive & ready;

  // Track whether the requester stayed out of reset since the take
  always_ff @(posedge clk) begin
    if (rst) begin
      kept_q <= 1'b0;
    end else if (take) begin
      kept_q <= 1'b1;
    end else if (!peer_alive) begin
      kept_q <= 1'b0;
    end
  end

  // Acknowledge until the request falls or the requester resets
  always_ff @(posedge clk) begin
    if (rst) begin
      ack_q <= 1'b0;
    end else if (done) begin
      ack_q <= peer_alive & (take | kept_q);
    end else if (!req_sync || !peer_alive) begin
      ack_q <= 1'b0;
    end
  end

  assign ack = ack_q;

endmodule
