// Two-stage bit synchronizer
// The stages have no reset: what they feed is held in reset for longer than two clocks.
module ulc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
