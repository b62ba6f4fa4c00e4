// Downdate front end.
// For each group it reads the failed chain's word back from its partition and the group's two
// Gram rows, then runs a = Gs conj(v), alpha, the reciprocal, b and the Gram write-back on a
// multiply-accumulate pipeline with two 16 x 16 multipliers. Group g+1 is computed while the
// partitions apply group g, and is broadcast once all four have raised dd_done for g.
module ulc_downdate
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic start,
  input  logic [4:0] chain,
  input  logic read_idle,
  output logic finish,

  output logic gram_enable,
  output logic gram_write,
  output logic [7:0] gram_row,
  output logic [WORD_BITS-1:0] gram_wdata,
  input  logic [WORD_BITS-1:0] gram_rdata,

  output logic [3:0] rb_valid,
  output logic [GROUP_BITS-1:0] rb_group,
  output logic [2:0] rb_chain,
  output logic rb_read_idle,
  input  logic [3:0] part_rb_rvalid,
  input  logic [4*WORD_BITS-1:0] part_rb_rdata,

  output logic dd_valid,
  output logic [GROUP_BITS-1:0] dd_group,
  output logic [WORD_BITS-1:0] dd_a,
  output logic [WORD_BITS-1:0] dd_b,
  output logic [EXP_BITS-1:0] dd_exp,
  output logic [3:0] dd_zero,
  output logic [2:0] dd_chain,
  output logic dd_read_idle,
  input  logic [3:0] part_dd_done
);

  // wrapper read data arrives three clocks after the enable register is set
  localparam int GRAM_READ_DELAY = 3;

  localparam logic [1:0] DEST_A = 2'd0;
  localparam logic [1:0] DEST_P = 2'd1;
  localparam logic [1:0] DEST_G = 2'd2;
  localparam logic [1:0] DEST_B = 2'd3;

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_FETCH,
    STATE_FETCH_SECOND,
    STATE_WAIT_INPUT,
    STATE_A,
    STATE_A_DRAIN,
    STATE_PG,
    STATE_PG_DRAIN,
    STATE_RECIPROCAL,
    STATE_B,
    STATE_B_DRAIN,
    STATE_WRITE,
    STATE_WRITE_SECOND,
    STATE_READY,
    STATE_LAST_WAIT
  } state_t;

  state_t state;
  logic [GROUP_BITS-1:0] group;
  logic [4:0] failed_chain;
  logic copy_idle;
  logic [4:0] step;
  logic [1:0] owner;

  // inputs of one group
  logic signed [15:0] weight_real [4];
  logic signed [15:0] weight_imag [4];
  logic signed [15:0] gram_field [16];
  logic signed [15:0] gram_new [16];
  logic weight_ready;
  logic readback_capture;
  logic [1:0] rows_ready;
  logic [GRAM_READ_DELAY-1:0] read_pipe;
  logic read_second;

  // results of one group
  logic signed [15:0] a_real [4];
  logic signed [15:0] a_imag [4];
  logic signed [15:0] b_real [4];
  logic signed [15:0] b_imag [4];
  logic [27:0] alpha;
  logic [14:0] mantissa;
  logic [3:0] exponent;
  logic reciprocal_start;
  logic reciprocal_done;
  logic [3:0] done_seen;

  // step decode
  logic issue;
  logic signed [15:0] operand_a0;
  logic signed [15:0] operand_b0;
  logic signed [15:0] operand_a1;
  logic signed [15:0] operand_b1;
  logic negate0;
  logic negate1;
  logic first;
  logic last;
  logic [1:0] dest;
  logic [3:0] dest_index;

  // pipeline stages
  logic s1_valid;
  logic signed [15:0] s1_a0;
  logic signed [15:0] s1_b0;
  logic signed [15:0] s1_a1;
  logic signed [15:0] s1_b1;
  logic s1_negate0;
  logic s1_negate1;
  logic s1_first;
  logic s1_last;
  logic [1:0] s1_dest;
  logic [3:0] s1_index;

  logic s2_valid;
  logic signed [15:0] s2_high0;
  logic signed [15:0] s2_cross0 [2];
  logic [15:0] s2_low0;
  logic signed [15:0] s2_high1;
  logic signed [15:0] s2_cross1 [2];
  logic [15:0] s2_low1;
  logic s2_negate0;
  logic s2_negate1;
  logic s2_first;
  logic s2_last;
  logic [1:0] s2_dest;
  logic [3:0] s2_index;

  logic sp_valid;
  logic signed [31:0] sp_product0;
  logic signed [31:0] sp_product1;
  logic sp_negate0;
  logic sp_negate1;
  logic sp_first;
  logic sp_last;
  logic [1:0] sp_dest;
  logic [3:0] sp_index;

  logic s3_valid;
  logic signed [32:0] s3_pair;
  logic s3_first;
  logic s3_last;
  logic [1:0] s3_dest;
  logic [3:0] s3_index;

  logic s4_valid;
  logic signed [35:0] s4_sum;
  logic [1:0] s4_dest;
  logic [3:0] s4_index;

  logic s5_valid;
  logic signed [23:0] s5_rounded;
  logic signed [24:0] s5_difference;
  logic [27:0] s5_alpha;
  logic [1:0] s5_dest;
  logic [3:0] s5_index;
  logic signed [36:0] alpha_wide;

  logic signed [35:0] accumulator;
  logic signed [35:0] accumulator_next;
  logic signed [35:0] accumulator_base;
  logic signed [32:0] term0;
  logic signed [32:0] term1;
  logic signed [35:0] rounded;
  logic pipeline_busy;

  function automatic logic signed [15:0] saturate16(input logic signed [36:0] value);
    if (value > 37'sd32767) begin
      return 16'sh7FFF;
    end
    if (value < -37'sd32768) begin
      return -16'sh8000;
    end
    return value[15:0];
  endfunction

  // field of the stored off-diagonal entry (row < column)
  function automatic logic [3:0] pair_field(input logic [1:0] row, input logic [1:0] column);
    case ({row, column})
      4'b0001: return 4'd4;
      4'b0010: return 4'd6;
      4'b0011: return 4'd8;
      4'b0110: return 4'd10;
      4'b0111: return 4'd12;
      default: return 4'd14;
    endcase
  endfunction

  function automatic logic [1:0] field_row(input logic [3:0] field);
    case (field[3:1])
      3'd2: return 2'd0;
      3'd3: return 2'd0;
      3'd4: return 2'd0;
      3'd5: return 2'd1;
      3'd6: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  function automatic logic [1:0] field_column(input logic [3:0] field);
    case (field[3:1])
      3'd2: return 2'd1;
      3'd3: return 2'd2;
      3'd4: return 2'd3;
      3'd5: return 2'd2;
      3'd6: return 2'd3;
      default: return 2'd3;
    endcase
  endfunction

  assign owner = failed_chain[4:3];
  assign readback_capture = (state == STATE_FETCH_SECOND || state == STATE_WAIT_INPUT) && part_rb_rvalid[owner];
  assign pipeline_busy = s1_valid | s2_valid | sp_valid | s3_valid | s4_valid | s5_valid;

  // operand select
  always_comb begin
    logic [1:0] layer;
    logic [1:0] column;
    logic imaginary;
    logic diagonal;
    logic [3:0] field;
    logic signed [15:0] entry_real;
    logic signed [15:0] entry_imag;
    logic lower;
    logic [1:0] row_k;
    logic [1:0] row_l;

    issue = 1'b0;
    operand_a0 = 16'sd0;
    operand_b0 = 16'sd0;
    operand_a1 = 16'sd0;
    operand_b1 = 16'sd0;
    negate0 = 1'b0;
    negate1 = 1'b0;
    first = 1'b1;
    last = 1'b1;
    dest = DEST_A;
    dest_index = 4'd0;
    layer = 2'd0;
    column = 2'd0;
    imaginary = 1'b0;
    diagonal = 1'b0;
    field = 4'd0;
    entry_real = 16'sd0;
    entry_imag = 16'sd0;
    lower = 1'b0;
    row_k = 2'd0;
    row_l = 2'd0;

    case (state)
      // a(layer) = sum over column of Gs(layer, column) conj(v(column))
      STATE_A: begin
        issue = 1'b1;
        layer = step[4:3];
        imaginary = step[2];
        column = step[1:0];
        diagonal = (layer == column);
        lower = (column < layer);
        if (lower) begin
          field = pair_field(column, layer);
        end else begin
          field = pair_field(layer, column);
        end
        if (diagonal) begin
          entry_real = gram_field[{2'd0, layer}];
          entry_imag = 16'sd0;
        end else begin
          entry_real = gram_field[field];
          entry_imag = gram_field[field + 4'd1];
        end
        if (!imaginary) begin
          operand_a0 = entry_real;
          operand_b0 = weight_real[column];
          operand_a1 = entry_imag;
          operand_b1 = weight_imag[column];
          negate1 = lower;
        end else begin
          operand_a0 = entry_imag;
          operand_b0 = weight_real[column];
          negate0 = lower;
          operand_a1 = entry_real;
          operand_b1 = weight_imag[column];
          negate1 = 1'b1;
        end
        first = (column == 2'd0);
        last = (column == 2'd3);
        dest = DEST_A;
        dest_index = {1'b0, layer, imaginary};
      end

      // p first, then the ten Gram entries
      STATE_PG: begin
        issue = 1'b1;
        if (step < 5'd4) begin
          layer = step[1:0];
          operand_a0 = weight_real[layer];
          operand_b0 = a_real[layer];
          operand_a1 = weight_imag[layer];
          operand_b1 = a_imag[layer];
          negate1 = 1'b1;
          first = (layer == 2'd0);
          last = (layer == 2'd3);
          dest = DEST_P;
        end else begin
          field = 4'(step - 5'd4);
          dest = DEST_G;
          dest_index = field;
          if (field < 4'd4) begin
            layer = field[1:0];
            operand_a0 = a_real[layer];
            operand_b0 = a_real[layer];
            operand_a1 = a_imag[layer];
            operand_b1 = a_imag[layer];
          end else begin
            row_k = field_row(field);
            row_l = field_column(field);
            if (!field[0]) begin
              operand_a0 = a_real[row_k];
              operand_b0 = a_real[row_l];
              operand_a1 = a_imag[row_k];
              operand_b1 = a_imag[row_l];
            end else begin
              operand_a0 = a_imag[row_k];
              operand_b0 = a_real[row_l];
              operand_a1 = a_real[row_k];
              operand_b1 = a_imag[row_l];
              negate1 = 1'b1;
            end
          end
        end
      end

      // b = v m
      STATE_B: begin
        issue = 1'b1;
        layer = step[2:1];
        imaginary = step[0];
        if (imaginary) begin
          operand_a0 = weight_imag[layer];
        end else begin
          operand_a0 = weight_real[layer];
        end
        operand_b0 = {1'b0, mantissa};
        dest = DEST_B;
        dest_index = {1'b0, layer, imaginary};
      end

      default: begin
        issue = 1'b0;
      end
    endcase
  end

  // operand registers
  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_a0 <= operand_a0;
    s1_b0 <= operand_b0;
    s1_a1 <= operand_a1;
    s1_b1 <= operand_b1;
    s1_negate0 <= negate0;
    s1_negate1 <= negate1;
    s1_first <= first;
    s1_last <= last;
    s1_dest <= dest;
    s1_index <= dest_index;
  end

  // Each multiplier takes two clocks: the four products of one byte of a and one byte of b (the
  // high bytes signed), registered, and then their sum. Each operand bit then drives two of them.
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      sp_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      sp_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_high0 <= $signed(s1_a0[15:8]) * $signed(s1_b0[15:8]);
    s2_cross0[0] <= $signed(s1_a0[15:8]) * $signed({1'b0, s1_b0[7:0]});
    s2_cross0[1] <= $signed({1'b0, s1_a0[7:0]}) * $signed(s1_b0[15:8]);
    s2_low0 <= s1_a0[7:0] * s1_b0[7:0];
    s2_high1 <= $signed(s1_a1[15:8]) * $signed(s1_b1[15:8]);
    s2_cross1[0] <= $signed(s1_a1[15:8]) * $signed({1'b0, s1_b1[7:0]});
    s2_cross1[1] <= $signed({1'b0, s1_a1[7:0]}) * $signed(s1_b1[15:8]);
    s2_low1 <= s1_a1[7:0] * s1_b1[7:0];
    s2_negate0 <= s1_negate0;
    s2_negate1 <= s1_negate1;
    s2_first <= s1_first;
    s2_last <= s1_last;
    s2_dest <= s1_dest;
    s2_index <= s1_index;
  end

  always_ff @(posedge clk) begin
    sp_product0 <= (32'(s2_high0) <<< 16) + (32'(s2_cross0[0]) <<< 8) + (32'(s2_cross0[1]) <<< 8) + 32'(s2_low0);
    sp_product1 <= (32'(s2_high1) <<< 16) + (32'(s2_cross1[0]) <<< 8) + (32'(s2_cross1[1]) <<< 8) + 32'(s2_low1);
    sp_negate0 <= s2_negate0;
    sp_negate1 <= s2_negate1;
    sp_first <= s2_first;
    sp_last <= s2_last;
    sp_dest <= s2_dest;
    sp_index <= s2_index;
  end

  // product pair, each negation as an inversion and a carry into the one adder
  assign term0 = 33'(sp_product0) ^ {33{sp_negate0}};
  assign term1 = 33'(sp_product1) ^ {33{sp_negate1}};

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= sp_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_pair <= term0 + term1 + 33'(sp_negate0) + 33'(sp_negate1);
    s3_first <= sp_first;
    s3_last <= sp_last;
    s3_dest <= sp_dest;
    s3_index <= sp_index;
  end

  // The first term of a sum starts from the rounding half of its destination in place of zero, so
  // the sum leaves already biased and the rounding is only a shift. p gets no bias.
  always_comb begin
    if (!s3_first) begin
      accumulator_base = accumulator;
    end else if (s3_dest == DEST_A) begin
      accumulator_base = 36'sd2048;
    end else if (s3_dest == DEST_P) begin
      accumulator_base = 36'sd0;
    end else begin
      accumulator_base = 36'sd16384;
    end
  end

  assign accumulator_next = accumulator_base + 36'(s3_pair);

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid & s3_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      accumulator <= accumulator_next;
    end
    s4_sum <= accumulator_next;
    s4_dest <= s3_dest;
    s4_index <= s3_index;
  end

  // round, or alpha = 1 - p
  always_comb begin
    if (s4_dest == DEST_A) begin
      rounded = s4_sum >>> 12;
    end else begin
      rounded = s4_sum >>> 15;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  // alpha = 2^27 - p, clamped by comparing p itself
  assign alpha_wide = 37'sh8000000 - 37'(s4_sum);

  always_ff @(posedge clk) begin
    s5_rounded <= rounded[23:0];
    s5_difference <= 25'(gram_field[s4_index]) - 25'($signed(rounded[23:0]));
    if (s4_sum < 36'sd0) begin
      s5_alpha <= 28'h8000000;
    end else if (s4_sum > 36'sh7FFE000) begin
      s5_alpha <= 28'h2000;
    end else begin
      s5_alpha <= alpha_wide[27:0];
    end
    s5_dest <= s4_dest;
    s5_index <= s4_index;
  end

  // results
  always_ff @(posedge clk) begin
    if (s5_valid) begin
      case (s5_dest)
        DEST_A: begin
          if (s5_index[0]) begin
            a_imag[s5_index[2:1]] <= saturate16(37'(s5_rounded));
          end else begin
            a_real[s5_index[2:1]] <= saturate16(37'(s5_rounded));
          end
        end
        DEST_B: begin
          if (s5_index[0]) begin
            b_imag[s5_index[2:1]] <= saturate16(37'(s5_rounded));
          end else begin
            b_real[s5_index[2:1]] <= saturate16(37'(s5_rounded));
          end
        end
        DEST_G: begin
          gram_new[s5_index] <= saturate16(37'(s5_difference));
        end
        default: begin
          alpha <= s5_alpha;
        end
      endcase
    end
  end

  ulc_reciprocal u_reciprocal (
    .clk     (clk),
    .rst     (rst),
    .start   (reciprocal_start),
    .alpha   (alpha),
    .done    (reciprocal_done),
    .mantissa(mantissa),
    .exponent(exponent)
  );

  // readback word and Gram rows
  always_ff @(posedge clk) begin
    if (readback_capture) begin
      for (int layer = 0; layer < 4; layer++) begin
        weight_real[layer] <= part_rb_rdata[WORD_BITS * owner + 32 * layer +: 16];
        weight_imag[layer] <= part_rb_rdata[WORD_BITS * owner + 32 * layer + 16 +: 16];
      end
    end
    if (read_pipe[GRAM_READ_DELAY-1]) begin
      for (int field = 0; field < 8; field++) begin
        gram_field[8 * read_second + field] <= gram_rdata[16 * field +: 16];
      end
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      group <= '0;
      failed_chain <= 5'd0;
      copy_idle <= 1'b0;
      step <= 5'd0;
      weight_ready <= 1'b0;
      rows_ready <= 2'd0;
      read_pipe <= '0;
      read_second <= 1'b0;
      reciprocal_start <= 1'b0;
      finish <= 1'b0;
      gram_enable <= 1'b0;
      gram_write <= 1'b0;
      rb_valid <= 4'd0;
      dd_valid <= 1'b0;
      done_seen <= 4'd0;
    end else begin
      read_pipe <= {read_pipe[GRAM_READ_DELAY-2:0], 1'b0};
      reciprocal_start <= 1'b0;
      finish <= 1'b0;
      gram_enable <= 1'b0;
      gram_write <= 1'b0;
      rb_valid <= 4'd0;
      dd_valid <= 1'b0;
      done_seen <= done_seen | part_dd_done;

      if (readback_capture) begin
        weight_ready <= 1'b1;
      end

      if (read_pipe[GRAM_READ_DELAY-1]) begin
        rows_ready <= {rows_ready[0], 1'b1};
        read_second <= 1'b1;
      end

      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_FETCH;
            group <= '0;
            failed_chain <= chain;
            copy_idle <= read_idle;
          end
        end

        STATE_FETCH: begin
          rb_valid <= 4'd1 << owner;
          gram_enable <= 1'b1;
          read_pipe[0] <= 1'b1;
          read_second <= 1'b0;
          weight_ready <= 1'b0;
          rows_ready <= 2'd0;
          state <= STATE_FETCH_SECOND;
        end

        STATE_FETCH_SECOND: begin
          gram_enable <= 1'b1;
          read_pipe[0] <= 1'b1;
          state <= STATE_WAIT_INPUT;
        end

        STATE_WAIT_INPUT: begin
          step <= 5'd0;
          if (weight_ready && rows_ready == 2'b11) begin
            state <= STATE_A;
          end
        end

        STATE_A: begin
          step <= step + 5'd1;
          if (step == 5'd31) begin
            state <= STATE_A_DRAIN;
          end
        end

        STATE_A_DRAIN: begin
          step <= 5'd0;
          if (!pipeline_busy) begin
            state <= STATE_PG;
          end
        end

        STATE_PG: begin
          step <= step + 5'd1;
          if (step == 5'd19) begin
            state <= STATE_PG_DRAIN;
          end
        end

        STATE_PG_DRAIN: begin
          if (!pipeline_busy) begin
            reciprocal_start <= 1'b1;
            state <= STATE_RECIPROCAL;
          end
        end

        STATE_RECIPROCAL: begin
          step <= 5'd0;
          if (reciprocal_done) begin
            state <= STATE_B;
          end
        end

        STATE_B: begin
          step <= step + 5'd1;
          if (step == 5'd7) begin
            state <= STATE_B_DRAIN;
          end
        end

        STATE_B_DRAIN: begin
          if (!pipeline_busy) begin
            state <= STATE_WRITE;
          end
        end

        STATE_WRITE: begin
          gram_enable <= 1'b1;
          gram_write <= 1'b1;
          state <= STATE_WRITE_SECOND;
        end

        STATE_WRITE_SECOND: begin
          gram_enable <= 1'b1;
          gram_write <= 1'b1;
          state <= STATE_READY;
        end

        // broadcast once every partition has applied the previous group
        STATE_READY: begin
          if (group == '0 || (&(done_seen | part_dd_done))) begin
            dd_valid <= 1'b1;
            done_seen <= 4'd0;
            if (group == 7'(GROUPS - 1)) begin
              state <= STATE_LAST_WAIT;
            end else begin
              state <= STATE_FETCH;
              group <= group + 7'd1;
            end
          end
        end

        STATE_LAST_WAIT: begin
          if (&(done_seen | part_dd_done)) begin
            finish <= 1'b1;
            done_seen <= 4'd0;
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Readback request and Gram port fields. They matter only with rb_valid or gram_enable, so they
  // load without the reset and the reset stays off their enables.
  always_ff @(posedge clk) begin
    if (state == STATE_FETCH) begin
      rb_group <= group;
      rb_chain <= failed_chain[2:0];
      rb_read_idle <= copy_idle;
    end
    case (state)
      STATE_FETCH: begin
        gram_row <= {group, 1'b0};
      end
      STATE_FETCH_SECOND: begin
        gram_row <= {group, 1'b1};
      end
      STATE_WRITE: begin
        gram_row <= {group, 1'b0};
        for (int field = 0; field < 8; field++) begin
          gram_wdata[16 * field +: 16] <= gram_new[field];
        end
      end
      STATE_WRITE_SECOND: begin
        gram_row <= {group, 1'b1};
        for (int field = 0; field < 8; field++) begin
          gram_wdata[16 * field +: 16] <= gram_new[8 + field];
        end
      end
      default: begin
      end
    endcase
  end

  // broadcast registers
  always_ff @(posedge clk) begin
    if (state == STATE_READY && (group == '0 || (&(done_seen | part_dd_done)))) begin
      dd_group <= group;
      for (int layer = 0; layer < 4; layer++) begin
        dd_a[32 * layer +: 16] <= a_real[layer];
        dd_a[32 * layer + 16 +: 16] <= a_imag[layer];
        dd_b[32 * layer +: 16] <= b_real[layer];
        dd_b[32 * layer + 16 +: 16] <= b_imag[layer];
      end
      dd_exp <= exponent;
      dd_zero <= 4'd1 << owner;
      dd_chain <= failed_chain[2:0];
      dd_read_idle <= copy_idle;
    end
  end

endmodule
