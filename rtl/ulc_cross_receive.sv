// Receiving side of a request/acknowledge crossing
module ulc_cross_receive #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic request,
  input  logic [WIDTH-1:0] hold,
  output logic [WIDTH-1:0] data,
  output logic valid,
  output logic acknowledge
);

  logic request_sync;

  ulc_sync u_request_sync (
    .clk(clk),
    .d  (request),
    .q  (request_sync)
  );

  // the sender's word has been stable since before its request toggled
  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      valid <= 1'b0;
    end else begin
      acknowledge <= request_sync;
      valid <= request_sync ^ acknowledge;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && (request_sync != acknowledge)) begin
      data <= hold;
    end
  end

endmodule
