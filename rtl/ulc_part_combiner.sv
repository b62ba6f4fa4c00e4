// Combining array of one partition
// A block of NUM_CMAC subcarriers is processed in 32 clocks: at step 4n + l every
// CMAC multiplies its subcarrier's sample of chain n by weight v(n, l). The weight
// word of chain n is read once, four clocks ahead of its first use. After the last
// step the layer sums are rounded and saturated, and one subcarrier a clock leaves
// on ps_out with the neighbor's registered partial sum added.
module ulc_part_combiner
  import ulc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  logic                              block_start,
  input  logic [GROUP_BITS-1:0]             block_group,
  input  logic                              block_copy,
  input  logic                              block_buffer,
  output logic                              read_buffer,
  output logic [2:0]                        read_chain,
  input  logic [NUM_CMAC*2*SAMPLE_BITS-1:0] read_samples,
  output logic                              request_valid,
  output logic [2:0]                        request_sram,
  output logic [7:0]                        request_row,
  input  logic                              word_valid,
  input  logic [WORD_BITS-1:0]              word_data,
  input  logic [PSUM_WORD_BITS-1:0]         partial_in,
  output logic [PSUM_WORD_BITS-1:0]         ps_out_data,
  output logic                              ps_out_valid
);

  localparam int ACC_BITS = 32;
  localparam int SUM_BITS = LAYERS * 2 * ACC_BITS;
  localparam int KEPT_BITS = PSUM_BITS + 1;
  localparam int RESULT_BITS = LAYERS * 2 * KEPT_BITS;
  localparam int INDEX_BITS = $clog2(NUM_CMAC);
  localparam int STAGES = 8;

  // weight read issue
  logic                  issue_active;
  logic [4:0]            issue_step;
  logic [2:0]            issue_sram;
  logic [6:0]            issue_row;
  logic                  issue_copy;
  logic                  issue_buffer;
  logic [2:0]            first_sram;
  logic [6:0]            first_row;

  ulc_part_word_map u_first_word (
    .group(block_group),
    .chain(3'd0),
    .sram (first_sram),
    .row  (first_row)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
    end else if (block_start) begin
      issue_active <= 1'b1;
    end else if (issue_step == 5'd31) begin
      issue_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      issue_step <= 5'd0;
      issue_sram <= first_sram;
      issue_row <= first_row;
      issue_copy <= block_copy;
      issue_buffer <= block_buffer;
    end else if (issue_active) begin
      issue_step <= issue_step + 5'd1;
      if (issue_step[1:0] == 2'd3) begin
        issue_sram <= issue_sram == 3'd4 ? 3'd0 : issue_sram + 3'd1;
        issue_row <= issue_sram == 3'd4 ? issue_row + 7'd1 : issue_row;
      end
    end
  end

  assign request_valid = issue_active && issue_step[1:0] == 2'd0;
  assign request_sram = issue_sram;
  assign request_row = {issue_copy, issue_row};

  // step tokens; stage 4 selects operands, 5 multiplies, 6 joins the halves, 7 accumulates, 8 captures
  logic       token_valid  [1:STAGES];
  logic [4:0] token_step   [1:STAGES];
  logic       token_buffer [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        token_valid[stage] <= 1'b0;
      end
    end else begin
      token_valid[1] <= issue_active;
      for (int stage = 2; stage <= STAGES; stage++) begin
        token_valid[stage] <= token_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    token_step[1] <= issue_step;
    token_buffer[1] <= issue_buffer;
    for (int stage = 2; stage <= STAGES; stage++) begin
      token_step[stage] <= token_step[stage-1];
      token_buffer[stage] <= token_buffer[stage-1];
    end
  end

  // weight word, held for the four layers of one chain
  logic                 word_clk;
  logic [WORD_BITS-1:0] word;

  ulc_clock_gate u_word_gate (
    .clk    (clk),
    .enable (word_valid),
    .scan_en(scan_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= word_data;
  end

  // operands
  logic                       operand_valid;
  logic [1:0]                 operand_layer;
  logic                       weight_clk;
  logic [2*WEIGHT_BITS-1:0]   weight;
  logic [WEIGHT_BITS:0]       weight_sum;
  logic [2*WEIGHT_BITS-1:0]   weight_next;

  assign operand_valid = token_valid[4];
  assign operand_layer = token_step[4][1:0];
  assign read_chain = token_step[4][4:2];
  assign read_buffer = token_buffer[4];

  ulc_clock_gate u_weight_gate (
    .clk    (clk),
    .enable (operand_valid),
    .scan_en(scan_en),
    .gclk   (weight_clk)
  );

  assign weight_next = word[operand_layer*2*WEIGHT_BITS +: 2*WEIGHT_BITS];

  always_ff @(posedge weight_clk) begin
    weight <= weight_next;
    weight_sum <= $signed(weight_next[WEIGHT_BITS-1:0]) + $signed(weight_next[2*WEIGHT_BITS-1:WEIGHT_BITS]);
  end

  // multiply-accumulators, one per subcarrier of the block
  logic [NUM_CMAC*SUM_BITS-1:0] sums;

  for (genvar subcarrier = 0; subcarrier < NUM_CMAC; subcarrier++) begin : g_cmac
    ulc_part_cmac u_cmac (
      .clk              (clk),
      .scan_en          (scan_en),
      .sample_load      (operand_valid && operand_layer == 2'd0),
      .sample           (read_samples[subcarrier*2*SAMPLE_BITS +: 2*SAMPLE_BITS]),
      .weight           (weight),
      .weight_sum       (weight_sum),
      .multiply_enable  (token_valid[5]),
      .join_enable      (token_valid[6]),
      .accumulate_enable(token_valid[7]),
      .accumulate_first (token_step[7] < 5'd4),
      .layer_sums       (sums[subcarrier*SUM_BITS +: SUM_BITS])
    );
  end

  // block results keep bits 31:7; the rounding carry is added at the output. A sum is at
  // most 2^30 in magnitude, so the rounded sum always fits 24 bits.
  logic                            capture;
  logic                            result_clk;
  logic [NUM_CMAC*RESULT_BITS-1:0] results;

  assign capture = token_valid[STAGES] && token_step[STAGES] == 5'd31;

  ulc_clock_gate u_result_gate (
    .clk    (clk),
    .enable (capture),
    .scan_en(scan_en),
    .gclk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    for (int component = 0; component < NUM_CMAC * LAYERS * 2; component++) begin
      results[component*KEPT_BITS +: KEPT_BITS] <= sums[component*ACC_BITS+ACC_BITS-1 -: KEPT_BITS];
    end
  end

  // partial-sum output, one subcarrier a clock
  logic                        out_active;
  logic [INDEX_BITS-1:0]       out_index;
  logic [RESULT_BITS-1:0]      out_result;
  logic [PSUM_WORD_BITS-1:0]   out_sum;
  logic                        out_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_active <= 1'b0;
      out_index <= '0;
    end else if (capture) begin
      out_active <= 1'b1;
      out_index <= '0;
    end else if (out_active) begin
      out_active <= out_index != INDEX_BITS'(NUM_CMAC - 1);
      out_index <= out_index + 1'b1;
    end
  end

  assign out_result = results[out_index*RESULT_BITS +: RESULT_BITS];

  for (genvar component = 0; component < LAYERS * 2; component++) begin : g_add
    logic signed [PSUM_BITS:0] total;

    logic [KEPT_BITS-1:0] kept;

    assign kept = out_result[component*KEPT_BITS +: KEPT_BITS];
    assign total = $signed(kept[KEPT_BITS-1:1]) + $signed(partial_in[component*PSUM_BITS +: PSUM_BITS]) + $signed(KEPT_BITS'({1'b0, kept[0]}));

    always_comb begin
      if (total > $signed({2'b00, {(PSUM_BITS-1){1'b1}}})) begin
        out_sum[component*PSUM_BITS +: PSUM_BITS] = {1'b0, {(PSUM_BITS-1){1'b1}}};
      end else if (total < $signed({2'b11, {(PSUM_BITS-1){1'b0}}})) begin
        out_sum[component*PSUM_BITS +: PSUM_BITS] = {1'b1, {(PSUM_BITS-1){1'b0}}};
      end else begin
        out_sum[component*PSUM_BITS +: PSUM_BITS] = total[PSUM_BITS-1:0];
      end
    end
  end

  ulc_clock_gate u_out_gate (
    .clk    (clk),
    .enable (out_active || rst),
    .scan_en(scan_en),
    .gclk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      ps_out_data <= '0;
    end else begin
      ps_out_data <= out_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ps_out_valid <= 1'b0;
    end else begin
      ps_out_valid <= out_active;
    end
  end

endmodule
