// Four-phase request and acknowledge handshake carrying one word between two clock domains

// The sender loads held_data and raises request in one edge, and keeps both until the
// acknowledge comes back. The receiver takes held_data on receive_valid, which follows from
// the synchronized request, so held_data is a qualified crossing. held_data never loads while
// the sender is in reset, because the receiver may still see the old request for two cycles.
module kva_cdc_handshake #(
  parameter int WIDTH = 8
) (
  input  logic             send_clk,
  input  logic             send_reset,
  input  logic             send_request,
  input  logic [WIDTH-1:0] send_data,
  output logic             send_accept,
  input  logic             receive_clk,
  input  logic             receive_reset,
  output logic             receive_valid,
  output logic [WIDTH-1:0] held_data
);

  logic request;
  logic acknowledge;
  logic request_seen;
  logic acknowledge_seen;

  // send side
  assign send_accept = send_request & ~request & ~acknowledge_seen & ~send_reset;

  always_ff @(posedge send_clk) begin
    if (send_reset) begin
      request <= 1'b0;
    end else if (send_accept) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge send_clk) begin
    if (send_accept) begin
      held_data <= send_data;
    end
  end

  kva_sync u_acknowledge_sync (
    .clk      (send_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // receive side
  kva_sync u_request_sync (
    .clk      (receive_clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign receive_valid = request_seen & ~acknowledge & ~receive_reset;

  always_ff @(posedge receive_clk) begin
    if (receive_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_seen;
    end
  end

endmodule
