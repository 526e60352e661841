// Four-phase handshake between two clocks
module handshake_crossing #(
  parameter bit RESEND = 1'b0
) (
  input  logic source_clk,
  input  logic source_rst,
  input  logic source_peer_ready,
  input  logic source_send,
  output logic source_busy,
  output logic source_request,
  input  logic destination_clk,
  input  logic destination_rst,
  input  logic destination_peer_ready,
  output logic destination_capture
);

  logic pending;
  logic raise;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_seen;

  // Raise the request a cycle after the data was loaded
  assign raise = pending & !source_request & !acknowledge_seen & !source_send;

  // Source half, idle while the other side is in reset
  always_ff @(posedge source_clk) begin
    if (source_rst || !source_peer_ready) begin
      pending <= RESEND;
      source_request <= 1'b0;
    end else begin
      pending <= source_send | (pending & !raise);
      source_request <= raise | (source_request & !acknowledge_seen);
    end
  end

  assign source_busy = source_request | (pending & source_peer_ready);

  sync_2ff u_request_sync (
    .clk(destination_clk),
    .d  (source_request),
    .q  (request_seen)
  );

  // Destination half, idle while the other side is in reset
  always_ff @(posedge destination_clk) begin
    if (destination_rst) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen & destination_peer_ready;
    end
  end

  assign destination_capture = request_seen & !acknowledge & destination_peer_ready & !destination_rst;

  sync_2ff u_acknowledge_sync (
    .clk(source_clk),
    .d  (acknowledge),
    .q  (acknowledge_seen)
  );

  // The owner holds its data while the request is high
  a_held: assert property (@(posedge source_clk) disable iff (source_rst) !(source_send && source_request));

endmodule
