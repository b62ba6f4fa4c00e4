// Signed multiplier in carry-save form
// The partial products of a times b are reduced by a tree of full adders to two
// rows whose sum is the product modulo 2^PRODUCT_BITS. The carry-propagate add is
// left to the next pipeline stage, so a multiply takes only the tree's depth.
// Each partial product carries its sign as an inverted top bit, and one constant
// row makes up the difference, so no row needs sign extension.
module ulc_part_multiplier #(
  parameter int A_BITS = 16,
  parameter int B_BITS = 12,
  parameter int PRODUCT_BITS = 32
) (
  input  logic [A_BITS-1:0]       a,
  input  logic [B_BITS-1:0]       b,
  output logic [PRODUCT_BITS-1:0] sum,
  output logic [PRODUCT_BITS-1:0] carry
);

  localparam int ROWS = B_BITS + 2;
  localparam logic [PRODUCT_BITS-1:0] SIGN_CONSTANT = PRODUCT_BITS'(-((longint'(1) << (A_BITS - 1)) * ((longint'(1) << B_BITS) - 1)));

  // rows left after each level of 3:2 compression
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int level;
    level = 0;
    while (rows_after(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [A_BITS-1:0] inverted;

  assign inverted = ~a;

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [PRODUCT_BITS-1:0] rows [ROWS];

    if (level == 0) begin : g_products
      // rows of b[j] a 2^j; the sign bit of b weighs -2^(B_BITS-1), added as the inverted row plus one
      for (genvar row = 0; row < B_BITS - 1; row++) begin : g_row
        logic [A_BITS-1:0] bits;

        assign bits = b[row] ? a : '0;
        assign rows[row] = PRODUCT_BITS'({!bits[A_BITS-1], bits[A_BITS-2:0]}) << row;
      end

      logic [A_BITS-1:0] last_bits;

      assign last_bits = b[B_BITS-1] ? inverted : '0;
      assign rows[B_BITS-1] = PRODUCT_BITS'({!last_bits[A_BITS-1], last_bits[A_BITS-2:0]}) << (B_BITS - 1);
      assign rows[B_BITS] = PRODUCT_BITS'(b[B_BITS-1]) << (B_BITS - 1);
      assign rows[B_BITS+1] = SIGN_CONSTANT;
    end else begin : g_adders
      // one level of full adders
      localparam int COUNT = rows_after(level - 1);
      localparam int GROUPS = COUNT / 3;
      localparam int REST = COUNT % 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [PRODUCT_BITS-1:0] x;
        logic [PRODUCT_BITS-1:0] y;
        logic [PRODUCT_BITS-1:0] z;

        assign x = g_level[level-1].rows[3*group];
        assign y = g_level[level-1].rows[3*group+1];
        assign z = g_level[level-1].rows[3*group+2];
        assign rows[2*group] = x ^ y ^ z;
        assign rows[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 0; rest < REST; rest++) begin : g_rest
        assign rows[2*GROUPS+rest] = g_level[level-1].rows[3*GROUPS+rest];
      end

      for (genvar unused = 2 * GROUPS + REST; unused < ROWS; unused++) begin : g_unused
        assign rows[unused] = '0;
      end
    end
  end

  assign sum = g_level[LEVELS].rows[0];
  assign carry = g_level[LEVELS].rows[1];

endmodule
