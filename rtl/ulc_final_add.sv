// Final adder: sw plus se partial sums, rounded and saturated to 16 bits per component
module ulc_final_add
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic [PSUM_WORD_BITS-1:0] sw_data,
  input  logic sw_valid,
  input  logic [PSUM_WORD_BITS-1:0] se_data,

  output logic word_valid,
  output logic [WORD_BITS-1:0] word_data
);

  localparam int COMPONENTS = 2 * LAYERS;
  localparam int SUM_BITS = PSUM_BITS + 1;
  localparam int SHIFT = 7;
  localparam int SHIFTED_BITS = SUM_BITS - SHIFT + 1;

  logic capture_valid;
  logic [PSUM_WORD_BITS-1:0] capture_sw;
  logic [PSUM_WORD_BITS-1:0] capture_se;

  // capture at the spine edge
  always_ff @(posedge clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      capture_valid <= sw_valid;
      word_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_sw <= sw_data;
    capture_se <= se_data;
  end

  // component k is I (even k) or Q (odd k) of layer k/2, at bits [24k+23:24k] of a partial sum word
  for (genvar k = 0; k < COMPONENTS; k++) begin : g_component
    logic signed [SUM_BITS-1:0] sum;
    logic signed [SHIFTED_BITS-1:0] shifted;
    logic [OUT_BITS-1:0] saturated;

    assign sum = SUM_BITS'($signed(capture_sw[PSUM_BITS*k +: PSUM_BITS])) + SUM_BITS'($signed(capture_se[PSUM_BITS*k +: PSUM_BITS]));

    // round half up: adding 2^6 before the shift carries into bit 7 exactly when bit 6 is set
    assign shifted = SHIFTED_BITS'($signed(sum[SUM_BITS-1:SHIFT])) + SHIFTED_BITS'(sum[SHIFT-1]);

    always_comb begin
      if (shifted > SHIFTED_BITS'(2**(OUT_BITS-1) - 1)) begin
        saturated = OUT_BITS'(2**(OUT_BITS-1) - 1);
      end else if (shifted < -SHIFTED_BITS'(2**(OUT_BITS-1))) begin
        saturated = OUT_BITS'(2**(OUT_BITS-1));
      end else begin
        saturated = shifted[OUT_BITS-1:0];
      end
    end

    always_ff @(posedge clk) begin
      word_data[OUT_BITS*k +: OUT_BITS] <= saturated;
    end
  end

endmodule
