// Complex multiply-accumulator for one subcarrier of a block
// The complex product takes three real multiplies: k1 = xr (vr + vi),
// k2 = vr (xi - xr) and k3 = vi (xr + xi) give re = k1 - k3 and im = k1 + k2.
// The multiplies leave their products in carry-save form, and the next clock
// adds them up into the real and imaginary terms.
// The four layer accumulators form a ring that advances every accumulate clock,
// so layer l is always added to the sum it left four clocks earlier. After the
// last chain the ring holds layer 3 at position 0 down to layer 0 at position 3.
module ulc_part_cmac
  import ulc_pkg::*;
#(
  localparam int ACC_BITS = 32
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          sample_load,
  input  logic [2*SAMPLE_BITS-1:0]      sample,
  input  logic [2*WEIGHT_BITS-1:0]      weight,
  input  logic [WEIGHT_BITS:0]          weight_sum,
  input  logic                          multiply_enable,
  input  logic                          join_enable,
  input  logic                          accumulate_enable,
  input  logic                          accumulate_first,
  output logic [LAYERS*2*ACC_BITS-1:0]  layer_sums
);

  logic                           sample_clk;
  logic                           product_clk;
  logic                           join_clk;
  logic                           ring_clk;
  logic signed [SAMPLE_BITS-1:0]  sample_real;
  logic signed [SAMPLE_BITS:0]    sample_difference;
  logic signed [SAMPLE_BITS:0]    sample_sum;
  logic [WEIGHT_BITS-1:0]         weight_real;
  logic [WEIGHT_BITS-1:0]         weight_imag;
  logic [ACC_BITS-1:0]            common_sum;
  logic [ACC_BITS-1:0]            common_carry;
  logic [ACC_BITS-1:0]            imag_sum;
  logic [ACC_BITS-1:0]            imag_carry;
  logic [ACC_BITS-1:0]            real_sum;
  logic [ACC_BITS-1:0]            real_carry;
  logic [ACC_BITS-1:0]            common_sum_q;
  logic [ACC_BITS-1:0]            common_carry_q;
  logic [ACC_BITS-1:0]            imag_sum_q;
  logic [ACC_BITS-1:0]            imag_carry_q;
  logic [ACC_BITS-1:0]            real_sum_q;
  logic [ACC_BITS-1:0]            real_carry_q;
  logic signed [ACC_BITS-1:0]     term_real;
  logic signed [ACC_BITS-1:0]     term_imag;
  logic signed [ACC_BITS-1:0]     ring_real [LAYERS];
  logic signed [ACC_BITS-1:0]     ring_imag [LAYERS];
  logic signed [ACC_BITS-1:0]     base_real;
  logic signed [ACC_BITS-1:0]     base_imag;

  // sample operand with its sum and difference
  ulc_clock_gate u_sample_gate (
    .clk    (clk),
    .enable (sample_load),
    .scan_en(scan_en),
    .gclk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_real <= sample[SAMPLE_BITS-1:0];
    sample_difference <= $signed(sample[2*SAMPLE_BITS-1:SAMPLE_BITS]) - $signed(sample[SAMPLE_BITS-1:0]);
    sample_sum <= $signed(sample[2*SAMPLE_BITS-1:SAMPLE_BITS]) + $signed(sample[SAMPLE_BITS-1:0]);
  end

  assign weight_real = weight[WEIGHT_BITS-1:0];
  assign weight_imag = weight[2*WEIGHT_BITS-1:WEIGHT_BITS];

  // products in carry-save form
  ulc_part_multiplier #(
    .A_BITS      (WEIGHT_BITS + 1),
    .B_BITS      (SAMPLE_BITS),
    .PRODUCT_BITS(ACC_BITS)
  ) u_common (
    .a    (weight_sum),
    .b    (sample_real),
    .sum  (common_sum),
    .carry(common_carry)
  );

  ulc_part_multiplier #(
    .A_BITS      (WEIGHT_BITS),
    .B_BITS      (SAMPLE_BITS + 1),
    .PRODUCT_BITS(ACC_BITS)
  ) u_imag (
    .a    (weight_real),
    .b    (sample_difference),
    .sum  (imag_sum),
    .carry(imag_carry)
  );

  ulc_part_multiplier #(
    .A_BITS      (WEIGHT_BITS),
    .B_BITS      (SAMPLE_BITS + 1),
    .PRODUCT_BITS(ACC_BITS)
  ) u_real (
    .a    (weight_imag),
    .b    (sample_sum),
    .sum  (real_sum),
    .carry(real_carry)
  );

  ulc_clock_gate u_product_gate (
    .clk    (clk),
    .enable (multiply_enable),
    .scan_en(scan_en),
    .gclk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    common_sum_q <= common_sum;
    common_carry_q <= common_carry;
    imag_sum_q <= imag_sum;
    imag_carry_q <= imag_carry;
    real_sum_q <= real_sum;
    real_carry_q <= real_carry;
  end

  // real and imaginary terms
  ulc_clock_gate u_join_gate (
    .clk    (clk),
    .enable (join_enable),
    .scan_en(scan_en),
    .gclk   (join_clk)
  );

  always_ff @(posedge join_clk) begin
    term_real <= common_sum_q + common_carry_q - real_sum_q - real_carry_q;
    term_imag <= common_sum_q + common_carry_q + imag_sum_q + imag_carry_q;
  end

  // layer ring
  ulc_clock_gate u_ring_gate (
    .clk    (clk),
    .enable (accumulate_enable),
    .scan_en(scan_en),
    .gclk   (ring_clk)
  );

  assign base_real = accumulate_first ? '0 : ring_real[LAYERS-1];
  assign base_imag = accumulate_first ? '0 : ring_imag[LAYERS-1];

  always_ff @(posedge ring_clk) begin
    ring_real[0] <= base_real + term_real;
    ring_imag[0] <= base_imag + term_imag;
    for (int position = 1; position < LAYERS; position++) begin
      ring_real[position] <= ring_real[position-1];
      ring_imag[position] <= ring_imag[position-1];
    end
  end

  for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
    assign layer_sums[layer*2*ACC_BITS +: ACC_BITS] = ring_real[LAYERS-1-layer];
    assign layer_sums[layer*2*ACC_BITS+ACC_BITS +: ACC_BITS] = ring_imag[LAYERS-1-layer];
  end

endmodule
