// Chain detectors: symbol power and clipped-sample count for each of the 32 chains.
// Each lane has one squarer and one accumulate adder shared by its eight chains, since a lane pops one chain
// per clock. The first subcarrier of a symbol overwrites the sums instead of adding. The clock after the
// symbol's last sample is accumulated, every chain is compared with the thresholds and det_valid pulses,
// provided the detectors saw the symbol's first sample since reset.
module ulc_detector
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  input  logic sample_valid,
  input  logic [3:0][2*SAMPLE_BITS-1:0] sample_data,
  input  logic sample_first,
  input  logic sample_fresh,
  input  logic sample_last,
  input  logic [2:0] sample_chain,

  input  logic [31:0] thr_power,
  input  logic [11:0] thr_clip,

  output logic det_valid,
  output logic [31:0] det_dead,
  output logic [31:0] det_sat
);

  localparam int SQUARE_BITS = 2 * SAMPLE_BITS - 1;
  localparam int POWER_BITS = 2 * SAMPLE_BITS;
  localparam int ACC_BITS = 36;
  localparam int CLIP_BITS = 12;

  logic seen;

  logic square_valid;
  logic [2:0] square_chain;
  logic square_fresh;
  logic square_last;
  logic [3:0][SQUARE_BITS-1:0] square_i;
  logic [3:0][SQUARE_BITS-1:0] square_q;
  logic [3:0] square_clip;

  logic sum_valid;
  logic [2:0] sum_chain;
  logic sum_fresh;
  logic sum_last;
  logic [3:0][POWER_BITS-1:0] sum_power;
  logic [3:0] sum_clip;

  logic [31:0][ACC_BITS-1:0] power;
  logic [31:0][CLIP_BITS-1:0] clips;
  logic [7:0] chain_clk;
  logic [3:0][ACC_BITS-1:0] power_next;
  logic [3:0][CLIP_BITS-1:0] clips_next;
  logic compare;
  logic flag_clk;

  // first sample seen since reset
  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= 1'b0;
    end else if (sample_valid & sample_first) begin
      seen <= 1'b1;
    end
  end

  // squares and clip test
  always_ff @(posedge clk) begin
    if (rst) begin
      square_valid <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_valid <= sample_valid;
      square_last <= sample_valid & sample_last;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_square
    logic signed [SAMPLE_BITS-1:0] in_phase;
    logic signed [SAMPLE_BITS-1:0] quadrature;
    logic signed [2*SAMPLE_BITS-1:0] product_i;
    logic signed [2*SAMPLE_BITS-1:0] product_q;
    logic clipped;

    assign in_phase = sample_data[l][SAMPLE_BITS-1:0];
    assign quadrature = sample_data[l][2*SAMPLE_BITS-1:SAMPLE_BITS];
    assign product_i = in_phase * in_phase;
    assign product_q = quadrature * quadrature;
    assign clipped = (in_phase == 12'sh800) | (in_phase == 12'sh7FF) | (quadrature == 12'sh800) | (quadrature == 12'sh7FF);

    always_ff @(posedge clk) begin
      square_i[l] <= product_i[SQUARE_BITS-1:0];
      square_q[l] <= product_q[SQUARE_BITS-1:0];
      square_clip[l] <= clipped;
    end
  end

  always_ff @(posedge clk) begin
    square_chain <= sample_chain;
    square_fresh <= sample_fresh;
  end

  // sample power
  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= square_valid;
      sum_last <= square_last;
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_sum
    always_ff @(posedge clk) begin
      sum_power[l] <= POWER_BITS'(square_i[l]) + POWER_BITS'(square_q[l]);
      sum_clip[l] <= square_clip[l];
    end
  end

  always_ff @(posedge clk) begin
    sum_chain <= square_chain;
    sum_fresh <= square_fresh;
  end

  // accumulate into the popped chain
  for (genvar l = 0; l < 4; l++) begin : g_accumulate
    logic [ACC_BITS-1:0] power_read;
    logic [CLIP_BITS-1:0] clips_read;

    assign power_read = power[8*l + int'(sum_chain)];
    assign clips_read = clips[8*l + int'(sum_chain)];

    always_comb begin
      if (sum_fresh) begin
        power_next[l] = ACC_BITS'(sum_power[l]);
        clips_next[l] = CLIP_BITS'(sum_clip[l]);
      end else begin
        power_next[l] = power_read + ACC_BITS'(sum_power[l]);
        clips_next[l] = (clips_read == '1) ? clips_read : clips_read + CLIP_BITS'(sum_clip[l]);
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_chain
    ulc_clock_gate u_gate (
      .clk    (clk),
      .enable (sum_valid & (sum_chain == 3'(c))),
      .scan_en(scan_en),
      .gclk   (chain_clk[c])
    );

    always_ff @(posedge chain_clk[c]) begin
      for (int l = 0; l < 4; l++) begin
        power[8*l + c] <= power_next[l];
        clips[8*l + c] <= clips_next[l];
      end
    end
  end

  // compare at the end of the symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      compare <= 1'b0;
      det_valid <= 1'b0;
    end else begin
      compare <= sum_valid & sum_last;
      det_valid <= compare & seen;
    end
  end

  ulc_clock_gate u_flag_gate (
    .clk    (clk),
    .enable (compare | rst),
    .scan_en(scan_en),
    .gclk   (flag_clk)
  );

  always_ff @(posedge flag_clk) begin
    for (int c = 0; c < 32; c++) begin
      if (rst) begin
        det_dead[c] <= 1'b0;
        det_sat[c] <= 1'b0;
      end else begin
        det_dead[c] <= (power[c][ACC_BITS-1:4] < thr_power);
        det_sat[c] <= (clips[c] > thr_clip);
      end
    end
  end

endmodule
