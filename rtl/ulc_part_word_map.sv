// Weight word placement: word 8g + c lives in SRAM (8g + c) mod 5, row (8g + c) div 5
module ulc_part_word_map
  import ulc_pkg::*;
(
  input  logic [GROUP_BITS-1:0] group,
  input  logic [2:0]            chain,
  output logic [2:0]            sram,
  output logic [6:0]            row
);

  // 8g + c = 40 (g div 5) + 8 (g mod 5) + c, and 40 is a multiple of 5
  logic [GROUP_BITS-1:0] group_quotient;
  logic [GROUP_BITS-1:0] group_remainder;
  logic [5:0]            offset;
  logic [5:0]            offset_quotient;
  logic [5:0]            offset_remainder;

  assign group_quotient = group / 7'd5;
  assign group_remainder = group % 7'd5;
  assign offset = {group_remainder[2:0], chain};
  assign offset_quotient = offset / 6'd5;
  assign offset_remainder = offset % 6'd5;

  assign sram = offset_remainder[2:0];
  assign row = {group_quotient[3:0], offset_quotient[2:0]};

endmodule
