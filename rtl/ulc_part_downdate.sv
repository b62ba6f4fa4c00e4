// Downdate of one weight group
// Every chain n of the group is rewritten as v' = v + c b 2^exp with c = v . a,
// on one real 16 x 16 multiplier. A chain's c (16 products) and its correction
// (16 products) are 48 clocks apart, and the slots in between serve the
// neighboring chains, so the multiplier never waits for a rounding. Three word
// buffers let the next chain's read overlap the last chain's write-back.
module ulc_part_downdate
  import ulc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [GROUP_BITS-1:0] group,
  input  logic [WORD_BITS-1:0]  vector_a,
  input  logic [WORD_BITS-1:0]  vector_b,
  input  logic [EXP_BITS-1:0]   exponent,
  input  logic                  zero_enable,
  input  logic [2:0]            zero_chain,
  input  logic                  read_copy,
  input  logic                  write_copy,
  output logic                  request_valid,
  output logic                  request_write,
  output logic [2:0]            request_sram,
  output logic [7:0]            request_row,
  output logic [WORD_BITS-1:0]  request_data,
  input  logic                  request_grant,
  input  logic                  return_valid,
  input  logic [WORD_BITS-1:0]  return_data,
  output logic                  done
);

  localparam int FIELD_BITS = WEIGHT_BITS;
  localparam int ACC_BITS = 36;
  localparam int ROUND_BITS = ACC_BITS + 1;
  localparam int BUFFERS = 3;

  // chain n lives in buffer n mod 3
  function automatic logic [1:0] buffer_of(input logic [2:0] chain);
    case (chain)
      3'd0, 3'd3, 3'd6: return 2'd0;
      3'd1, 3'd4, 3'd7: return 2'd1;
      default: return 2'd2;
    endcase
  endfunction

  // SRAM operations in order: {write, chain}
  function automatic logic [3:0] operation(input logic [3:0] index);
    case (index)
      4'd0: return {1'b0, 3'd0};
      4'd1: return {1'b0, 3'd1};
      4'd2: return {1'b0, 3'd2};
      4'd3: return {1'b1, 3'd0};
      4'd4: return {1'b0, 3'd3};
      4'd5: return {1'b1, 3'd1};
      4'd6: return {1'b0, 3'd4};
      4'd7: return {1'b1, 3'd2};
      4'd8: return {1'b0, 3'd5};
      4'd9: return {1'b1, 3'd3};
      4'd10: return {1'b0, 3'd6};
      4'd11: return {1'b1, 3'd4};
      4'd12: return {1'b0, 3'd7};
      4'd13: return {1'b1, 3'd5};
      4'd14: return {1'b1, 3'd6};
      default: return {1'b1, 3'd7};
    endcase
  endfunction

  // multiplier slots of 16 products: {inner product, chain}
  function automatic logic [3:0] slot_work(input logic [3:0] slot);
    case (slot)
      4'd0: return {1'b1, 3'd0};
      4'd1: return {1'b1, 3'd1};
      4'd2: return {1'b0, 3'd0};
      4'd3: return {1'b1, 3'd2};
      4'd4: return {1'b0, 3'd1};
      4'd5: return {1'b1, 3'd3};
      4'd6: return {1'b0, 3'd2};
      4'd7: return {1'b1, 3'd4};
      4'd8: return {1'b0, 3'd3};
      4'd9: return {1'b1, 3'd5};
      4'd10: return {1'b0, 3'd4};
      4'd11: return {1'b1, 3'd6};
      4'd12: return {1'b0, 3'd5};
      4'd13: return {1'b1, 3'd7};
      4'd14: return {1'b0, 3'd6};
      default: return {1'b0, 3'd7};
    endcase
  endfunction

  function automatic logic [FIELD_BITS-1:0] field(input logic [WORD_BITS-1:0] word, input logic [2:0] index);
    return word[index*FIELD_BITS +: FIELD_BITS];
  endfunction

  function automatic logic [FIELD_BITS-1:0] saturate(input logic signed [ROUND_BITS:0] value);
    if (value > $signed((ROUND_BITS+1)'(16'sh7fff))) begin
      return 16'h7fff;
    end
    if (value < $signed((ROUND_BITS+1)'(-17'sh08000))) begin
      return 16'h8000;
    end
    return value[FIELD_BITS-1:0];
  endfunction

  logic                 busy;
  logic [3:0]           operation_index;
  logic [2:0]           read_count;
  logic [7:0]           chain_loaded;
  logic [7:0]           chain_updated;
  logic [2:0]           request_chain;
  logic [1:0]           request_buffer;
  logic [3:0]           shift;
  logic [ROUND_BITS-1:0] half;
  logic [WORD_BITS-1:0] buffer [BUFFERS];

  // group parameters
  always_ff @(posedge clk) begin
    if (start) begin
      shift <= exponent >= 4'd14 ? 4'd0 : 4'd14 - exponent;
      half <= exponent >= 4'd14 ? '0 : ROUND_BITS'(1) << (4'd13 - exponent);
    end
  end

  // next SRAM operation, address registered ahead of its request
  logic [3:0] next_index;
  logic [3:0] next_operation;
  logic [2:0] next_sram;
  logic [6:0] next_row;

  assign next_index = start ? 4'd0 : operation_index + 4'd1;
  assign next_operation = operation(next_index);

  ulc_part_word_map u_map (
    .group(group),
    .chain(next_operation[2:0]),
    .sram (next_sram),
    .row  (next_row)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      operation_index <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        operation_index <= 4'd0;
      end else if (request_grant) begin
        operation_index <= next_index;
        if (operation_index == 4'd15) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || request_grant) begin
      request_write <= next_operation[3];
      request_chain <= next_operation[2:0];
      request_buffer <= buffer_of(next_operation[2:0]);
      request_sram <= next_sram;
      request_row <= {next_operation[3] ? write_copy : read_copy, next_row};
    end
  end

  assign request_valid = busy && (!request_write || chain_updated[request_chain]);
  assign request_data = zero_enable && request_chain == zero_chain ? '0 : buffer[request_buffer];

  // multiplier sequence
  logic       mac_active;
  logic [3:0] slot;
  logic [3:0] step;
  logic [3:0] work;
  logic       issue;

  assign work = slot_work(slot);
  assign issue = mac_active && (step != 4'd0 || !work[3] || chain_loaded[work[2:0]]);

  always_ff @(posedge clk) begin
    if (rst) begin
      mac_active <= 1'b0;
    end else if (start) begin
      mac_active <= 1'b1;
    end else if (issue && slot == 4'd15 && step == 4'd15) begin
      mac_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= 4'd0;
      step <= 4'd0;
    end else if (issue) begin
      step <= step + 4'd1;
      if (step == 4'd15) begin
        slot <= slot + 4'd1;
      end
    end
  end

  // operands: step 4l + t takes (re, im, re, im) of v or c against (re, im, im, re) of a or b
  logic [FIELD_BITS-1:0] coefficient_real [2];
  logic [FIELD_BITS-1:0] coefficient_imag [2];
  logic [WORD_BITS-1:0]  operand_word;
  logic [WORD_BITS-1:0]  factor_word;
  logic [2:0]            operand_field;
  logic [2:0]            factor_field;
  logic signed [FIELD_BITS-1:0] operand;
  logic signed [FIELD_BITS-1:0] factor;

  assign operand_word = buffer[buffer_of(work[2:0])];
  assign factor_word = work[3] ? vector_a : vector_b;
  assign operand_field = {step[3:2], step[0]};
  assign factor_field = {step[3:2], step[0] ^ step[1]};

  localparam int TOKEN_BITS = 1 + 1 + 4 + 3;
  localparam int PIPE = 7;

  logic [TOKEN_BITS-1:0] token [1:PIPE];
  logic [TOKEN_BITS-1:0] issue_token;

  assign issue_token = {issue, work, step};

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= PIPE; stage++) begin
        token[stage] <= '0;
      end
    end else begin
      token[1] <= issue_token;
      for (int stage = 2; stage <= PIPE; stage++) begin
        token[stage] <= token[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      operand <= work[3] ? field(operand_word, operand_field) : (step[0] ? coefficient_imag[work[0]] : coefficient_real[work[0]]);
      factor <= field(factor_word, factor_field);
    end
  end

  // token fields
  function automatic logic token_valid(input logic [TOKEN_BITS-1:0] value);
    return value[TOKEN_BITS-1];
  endfunction

  function automatic logic token_inner(input logic [TOKEN_BITS-1:0] value);
    return value[7];
  endfunction

  function automatic logic [2:0] token_chain(input logic [TOKEN_BITS-1:0] value);
    return value[6:4];
  endfunction

  function automatic logic [3:0] token_step(input logic [TOKEN_BITS-1:0] value);
    return value[3:0];
  endfunction

  // product in carry-save form, added up a clock later
  logic [2*FIELD_BITS-1:0]        product_sum;
  logic [2*FIELD_BITS-1:0]        product_carry;
  logic [2*FIELD_BITS-1:0]        product_sum_q;
  logic [2*FIELD_BITS-1:0]        product_carry_q;
  logic signed [2*FIELD_BITS-1:0] product;

  ulc_part_multiplier #(
    .A_BITS      (FIELD_BITS),
    .B_BITS      (FIELD_BITS),
    .PRODUCT_BITS(2 * FIELD_BITS)
  ) u_multiplier (
    .a    (operand),
    .b    (factor),
    .sum  (product_sum),
    .carry(product_carry)
  );

  always_ff @(posedge clk) begin
    if (token_valid(token[1])) begin
      product_sum_q <= product_sum;
      product_carry_q <= product_carry;
    end
  end

  always_ff @(posedge clk) begin
    if (token_valid(token[2])) begin
      product <= product_sum_q + product_carry_q;
    end
  end

  // accumulation: real part on steps 4l and 4l + 1, imaginary part on 4l + 2 and 4l + 3
  logic signed [ACC_BITS-1:0] accumulator_real;
  logic signed [ACC_BITS-1:0] accumulator_imag;
  logic signed [ACC_BITS-1:0] addend;
  logic signed [ACC_BITS-1:0] accumulate_base;
  logic signed [ACC_BITS-1:0] accumulate_sum;
  logic [3:0]                 product_step;
  logic                       accumulate_clear;
  logic                       accumulate_imag;
  logic                       subtract;

  // accumulate controls decoded a clock ahead, beside the product
  assign product_step = token_step(token[2]);

  always_ff @(posedge clk) begin
    if (token_valid(token[2])) begin
      accumulate_clear <= !product_step[0] && (!token_inner(token[2]) || product_step[3:2] == 2'd0);
      accumulate_imag <= product_step[1];
      subtract <= product_step[1:0] == 2'd1;
    end
  end

  // subtraction as the inverted product plus a carry in, so one adder serves both
  assign addend = ACC_BITS'(product) ^ {ACC_BITS{subtract}};
  assign accumulate_base = accumulate_clear ? '0 : (accumulate_imag ? accumulator_imag : accumulator_real);
  assign accumulate_sum = accumulate_base + addend + ACC_BITS'(subtract);

  always_ff @(posedge clk) begin
    if (token_valid(token[3])) begin
      if (accumulate_imag) begin
        accumulator_imag <= accumulate_sum;
      end else begin
        accumulator_real <= accumulate_sum;
      end
    end
  end

  // c = sat(round(v . a, 12), 16)
  logic [3:0] finish_step;
  logic       finish_valid;
  logic       finish_inner;
  logic       finish_chain_odd;

  logic [2:0] finish_chain;

  assign finish_step = token_step(token[4]);
  assign finish_valid = token_valid(token[4]);
  assign finish_inner = token_inner(token[4]);
  assign finish_chain = token_chain(token[4]);
  assign finish_chain_odd = finish_chain[0];

  function automatic logic [FIELD_BITS-1:0] round_inner(input logic signed [ACC_BITS-1:0] value);
    logic signed [ACC_BITS-12:0] rounded;
    rounded = (ACC_BITS-11)'(value >>> 12) + (ACC_BITS-11)'({1'b0, value[11]});
    if (rounded > $signed((ACC_BITS-11)'(16'sh7fff))) begin
      return 16'h7fff;
    end
    if (rounded < $signed((ACC_BITS-11)'(-17'sh08000))) begin
      return 16'h8000;
    end
    return rounded[FIELD_BITS-1:0];
  endfunction

  always_ff @(posedge clk) begin
    if (finish_valid && finish_inner && finish_step == 4'd13) begin
      coefficient_real[finish_chain_odd] <= round_inner(accumulator_real);
    end
    if (finish_valid && finish_inner && finish_step == 4'd15) begin
      coefficient_imag[finish_chain_odd] <= round_inner(accumulator_imag);
    end
  end

  // correction: round(d, 14 - exp), then add to v and saturate
  logic signed [ROUND_BITS-1:0] rounding;
  logic signed [ROUND_BITS-1:0] shifted;

  always_ff @(posedge clk) begin
    if (finish_valid && !finish_inner && finish_step[0]) begin
      rounding <= ROUND_BITS'(finish_step[1] ? accumulator_imag : accumulator_real) + $signed(half);
    end
  end

  logic [2:0]            previous_chain;
  logic [3:0]            previous_step;
  logic [2:0]            previous_field;
  logic [FIELD_BITS-1:0] previous;

  assign previous_chain = token_chain(token[5]);
  assign previous_step = token_step(token[5]);
  assign previous_field = previous_step[3:1];

  always_ff @(posedge clk) begin
    if (token_valid(token[5])) begin
      shifted <= rounding >>> shift;
      previous <= field(buffer[buffer_of(previous_chain)], previous_field);
    end
  end

  logic                  update_valid;
  logic [2:0]            update_chain;
  logic [3:0]            update_step;
  logic [1:0]            update_buffer;
  logic [2:0]            update_field;
  logic [FIELD_BITS-1:0] update_value;

  logic signed [ROUND_BITS:0] total;

  always_ff @(posedge clk) begin
    if (token_valid(token[6])) begin
      total <= (ROUND_BITS+1)'($signed(previous)) + (ROUND_BITS+1)'(shifted);
    end
  end

  assign update_step = token_step(token[7]);
  assign update_chain = token_chain(token[7]);
  assign update_valid = token_valid(token[7]) && !token_inner(token[7]) && update_step[0];
  assign update_buffer = buffer_of(update_chain);
  assign update_field = {update_step[3:2], update_step[1]};
  assign update_value = saturate(total);

  // chain progress
  always_ff @(posedge clk) begin
    if (rst || start) begin
      read_count <= 3'd0;
      chain_loaded <= 8'd0;
      chain_updated <= 8'd0;
    end else begin
      if (return_valid) begin
        read_count <= read_count + 3'd1;
        chain_loaded[read_count] <= 1'b1;
      end
      if (update_valid && update_step == 4'd15) begin
        chain_updated[update_chain] <= 1'b1;
      end
    end
  end

  // word buffers
  logic [1:0] return_buffer;

  assign return_buffer = buffer_of(read_count);

  for (genvar index = 0; index < BUFFERS; index++) begin : g_buffer
    logic load;
    logic update;
    logic buffer_clk;

    assign load = return_valid && return_buffer == 2'(index);
    assign update = update_valid && update_buffer == 2'(index);

    ulc_clock_gate u_gate (
      .clk    (clk),
      .enable (load || update),
      .scan_en(scan_en),
      .gclk   (buffer_clk)
    );

    logic [WORD_BITS-1:0] word;

    always_ff @(posedge buffer_clk) begin
      if (load) begin
        word <= return_data;
      end else if (update) begin
        // field decode with constant selects
        for (int position = 0; position < 8; position++) begin
          if (update_field == 3'(position)) begin
            word[position*FIELD_BITS +: FIELD_BITS] <= update_value;
          end
        end
      end
    end

    assign buffer[index] = word;
  end

endmodule
