// Weight readback: one outstanding read of a word of either copy
module ulc_part_readback
  import ulc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  start,
  input  logic [GROUP_BITS-1:0] group,
  input  logic [2:0]            chain,
  input  logic                  copy,
  output logic                  request_valid,
  output logic [2:0]            request_sram,
  output logic [7:0]            request_row,
  input  logic                  request_grant,
  input  logic                  return_valid,
  input  logic [WORD_BITS-1:0]  return_data,
  output logic                  rb_rvalid,
  output logic [WORD_BITS-1:0]  rb_rdata
);

  logic [2:0] sram;
  logic [6:0] row;
  logic       rdata_clk;

  ulc_part_word_map u_map (
    .group(group),
    .chain(chain),
    .sram (sram),
    .row  (row)
  );

  // pending request
  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
    end else if (start) begin
      request_valid <= 1'b1;
    end else if (request_grant) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      request_sram <= sram;
      request_row <= {copy, row};
    end
  end

  // returned word
  always_ff @(posedge clk) begin
    if (rst) begin
      rb_rvalid <= 1'b0;
    end else begin
      rb_rvalid <= return_valid;
    end
  end

  ulc_clock_gate u_rdata_gate (
    .clk    (clk),
    .enable (return_valid),
    .scan_en(scan_en),
    .gclk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rb_rdata <= return_data;
  end

endmodule
