// Core reset: synchronized release, then a synchronous active-high reset through two pipeline stages
// rst_early leads core_rst by one clock so that the partitions' reset registers release with the spine.
module ulc_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic port_rst_n,
  output logic rst_early,
  output logic core_rst
);

  logic released;

  // The port handshake registers clear as soon as rst_n falls, from the synchronizer's
  // asynchronous assertion, because the synchronous reset reaches them two clocks later.
  assign port_rst_n = released;

  ulc_reset_sync u_sync (
    .clk        (clk),
    .rst_n_async(rst_n),
    .rst_n_sync (released)
  );

  always_ff @(posedge clk) begin
    rst_early <= ~released;
    core_rst <= rst_early;
  end

endmodule
