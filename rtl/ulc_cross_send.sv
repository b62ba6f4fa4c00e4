// Sending side of a request/acknowledge crossing.
// A new word is captured and the request toggled only when the acknowledge has caught up, so
// the word is held stable for the whole transfer. The sender sends continuously.
module ulc_cross_send #(
  parameter int WIDTH = 8
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] hold,
  output logic request,
  input  logic acknowledge,
  output logic load
);

  logic acknowledge_sync;

  ulc_sync u_acknowledge_sync (
    .clk(clk),
    .d  (acknowledge),
    .q  (acknowledge_sync)
  );

  assign load = ~rst & (acknowledge_sync == request);

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (load) begin
      request <= ~request;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      hold <= data;
    end
  end

endmodule
