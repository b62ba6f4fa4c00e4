// Weight word placement: word 8g + c lives in SRAM (8g + c) mod 5, row (8g + c) div 5
// 8g + c = 40 (g div 5) + 8 (g mod 5) + c, and 40 is a multiple of 5, so two small
// tables replace the division. Groups from 72 on are not stored and map to row 0.
module ulc_part_word_map
  import ulc_pkg::*;
(
  input  logic [GROUP_BITS-1:0] group,
  input  logic [2:0]            chain,
  output logic [2:0]            sram,
  output logic [6:0]            row
);

  // {g div 5, g mod 5}
  function automatic logic [6:0] group_split(input logic [GROUP_BITS-1:0] value);
    case (value)
      7'd0: return {4'd0, 3'd0};
      7'd1: return {4'd0, 3'd1};
      7'd2: return {4'd0, 3'd2};
      7'd3: return {4'd0, 3'd3};
      7'd4: return {4'd0, 3'd4};
      7'd5: return {4'd1, 3'd0};
      7'd6: return {4'd1, 3'd1};
      7'd7: return {4'd1, 3'd2};
      7'd8: return {4'd1, 3'd3};
      7'd9: return {4'd1, 3'd4};
      7'd10: return {4'd2, 3'd0};
      7'd11: return {4'd2, 3'd1};
      7'd12: return {4'd2, 3'd2};
      7'd13: return {4'd2, 3'd3};
      7'd14: return {4'd2, 3'd4};
      7'd15: return {4'd3, 3'd0};
      7'd16: return {4'd3, 3'd1};
      7'd17: return {4'd3, 3'd2};
      7'd18: return {4'd3, 3'd3};
      7'd19: return {4'd3, 3'd4};
      7'd20: return {4'd4, 3'd0};
      7'd21: return {4'd4, 3'd1};
      7'd22: return {4'd4, 3'd2};
      7'd23: return {4'd4, 3'd3};
      7'd24: return {4'd4, 3'd4};
      7'd25: return {4'd5, 3'd0};
      7'd26: return {4'd5, 3'd1};
      7'd27: return {4'd5, 3'd2};
      7'd28: return {4'd5, 3'd3};
      7'd29: return {4'd5, 3'd4};
      7'd30: return {4'd6, 3'd0};
      7'd31: return {4'd6, 3'd1};
      7'd32: return {4'd6, 3'd2};
      7'd33: return {4'd6, 3'd3};
      7'd34: return {4'd6, 3'd4};
      7'd35: return {4'd7, 3'd0};
      7'd36: return {4'd7, 3'd1};
      7'd37: return {4'd7, 3'd2};
      7'd38: return {4'd7, 3'd3};
      7'd39: return {4'd7, 3'd4};
      7'd40: return {4'd8, 3'd0};
      7'd41: return {4'd8, 3'd1};
      7'd42: return {4'd8, 3'd2};
      7'd43: return {4'd8, 3'd3};
      7'd44: return {4'd8, 3'd4};
      7'd45: return {4'd9, 3'd0};
      7'd46: return {4'd9, 3'd1};
      7'd47: return {4'd9, 3'd2};
      7'd48: return {4'd9, 3'd3};
      7'd49: return {4'd9, 3'd4};
      7'd50: return {4'd10, 3'd0};
      7'd51: return {4'd10, 3'd1};
      7'd52: return {4'd10, 3'd2};
      7'd53: return {4'd10, 3'd3};
      7'd54: return {4'd10, 3'd4};
      7'd55: return {4'd11, 3'd0};
      7'd56: return {4'd11, 3'd1};
      7'd57: return {4'd11, 3'd2};
      7'd58: return {4'd11, 3'd3};
      7'd59: return {4'd11, 3'd4};
      7'd60: return {4'd12, 3'd0};
      7'd61: return {4'd12, 3'd1};
      7'd62: return {4'd12, 3'd2};
      7'd63: return {4'd12, 3'd3};
      7'd64: return {4'd12, 3'd4};
      7'd65: return {4'd13, 3'd0};
      7'd66: return {4'd13, 3'd1};
      7'd67: return {4'd13, 3'd2};
      7'd68: return {4'd13, 3'd3};
      7'd69: return {4'd13, 3'd4};
      7'd70: return {4'd14, 3'd0};
      7'd71: return {4'd14, 3'd1};
      default: return 7'd0;
    endcase
  endfunction

  // {(8r + c) div 5, (8r + c) mod 5}
  function automatic logic [5:0] offset_split(input logic [5:0] value);
    case (value)
      6'd0: return {3'd0, 3'd0};
      6'd1: return {3'd0, 3'd1};
      6'd2: return {3'd0, 3'd2};
      6'd3: return {3'd0, 3'd3};
      6'd4: return {3'd0, 3'd4};
      6'd5: return {3'd1, 3'd0};
      6'd6: return {3'd1, 3'd1};
      6'd7: return {3'd1, 3'd2};
      6'd8: return {3'd1, 3'd3};
      6'd9: return {3'd1, 3'd4};
      6'd10: return {3'd2, 3'd0};
      6'd11: return {3'd2, 3'd1};
      6'd12: return {3'd2, 3'd2};
      6'd13: return {3'd2, 3'd3};
      6'd14: return {3'd2, 3'd4};
      6'd15: return {3'd3, 3'd0};
      6'd16: return {3'd3, 3'd1};
      6'd17: return {3'd3, 3'd2};
      6'd18: return {3'd3, 3'd3};
      6'd19: return {3'd3, 3'd4};
      6'd20: return {3'd4, 3'd0};
      6'd21: return {3'd4, 3'd1};
      6'd22: return {3'd4, 3'd2};
      6'd23: return {3'd4, 3'd3};
      6'd24: return {3'd4, 3'd4};
      6'd25: return {3'd5, 3'd0};
      6'd26: return {3'd5, 3'd1};
      6'd27: return {3'd5, 3'd2};
      6'd28: return {3'd5, 3'd3};
      6'd29: return {3'd5, 3'd4};
      6'd30: return {3'd6, 3'd0};
      6'd31: return {3'd6, 3'd1};
      6'd32: return {3'd6, 3'd2};
      6'd33: return {3'd6, 3'd3};
      6'd34: return {3'd6, 3'd4};
      6'd35: return {3'd7, 3'd0};
      6'd36: return {3'd7, 3'd1};
      6'd37: return {3'd7, 3'd2};
      6'd38: return {3'd7, 3'd3};
      6'd39: return {3'd7, 3'd4};
      default: return 6'd0;
    endcase
  endfunction

  logic [6:0] group_parts;
  logic [5:0] offset_parts;

  assign group_parts = group_split(group);
  assign offset_parts = offset_split({group_parts[2:0], chain});
  assign sram = offset_parts[2:0];
  assign row = {group_parts[6:3], offset_parts[5:3]};

endmodule
