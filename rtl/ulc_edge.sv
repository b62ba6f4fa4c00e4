// Spine registers at one partition's edge, both ways
// Command fields load only with their valid, so the partition sees them held until the next command.
// The short fields are reset so that no partition control input is unknown after reset.
module ulc_edge
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_early,
  input  logic scan_en,

  // spine side, outgoing
  input  logic smp_valid,
  input  logic [2*SAMPLE_BITS-1:0] smp_data,
  input  logic smp_first,
  input  logic smp_swap,
  input  logic ld_valid,
  input  logic [GROUP_BITS-1:0] ld_group,
  input  logic [2:0] ld_chain,
  input  logic [WORD_BITS-1:0] ld_data,
  input  logic dd_valid,
  input  logic [GROUP_BITS-1:0] dd_group,
  input  logic [WORD_BITS-1:0] dd_a,
  input  logic [WORD_BITS-1:0] dd_b,
  input  logic [EXP_BITS-1:0] dd_exp,
  input  logic dd_zero,
  input  logic [2:0] dd_chain,
  input  logic dd_read_idle,
  input  logic rb_valid,
  input  logic [GROUP_BITS-1:0] rb_group,
  input  logic [2:0] rb_chain,
  input  logic rb_read_idle,

  // spine side, returns
  output logic ld_credit,
  output logic ld_drained,
  output logic dd_done,
  output logic rb_rvalid,
  output logic [WORD_BITS-1:0] rb_rdata,

  // partition side
  output logic part_rst_n,
  output logic part_smp_valid,
  output logic [2*SAMPLE_BITS-1:0] part_smp_data,
  output logic part_smp_first,
  output logic part_smp_swap,
  output logic part_ld_valid,
  output logic [GROUP_BITS-1:0] part_ld_group,
  output logic [2:0] part_ld_chain,
  output logic [WORD_BITS-1:0] part_ld_data,
  output logic part_dd_valid,
  output logic [GROUP_BITS-1:0] part_dd_group,
  output logic [WORD_BITS-1:0] part_dd_a,
  output logic [WORD_BITS-1:0] part_dd_b,
  output logic [EXP_BITS-1:0] part_dd_exp,
  output logic part_dd_zero,
  output logic [2:0] part_dd_chain,
  output logic part_dd_read_idle,
  output logic part_rb_valid,
  output logic [GROUP_BITS-1:0] part_rb_group,
  output logic [2:0] part_rb_chain,
  output logic part_rb_read_idle,
  input  logic part_ld_credit,
  input  logic part_ld_drained,
  input  logic part_dd_done,
  input  logic part_rb_rvalid,
  input  logic [WORD_BITS-1:0] part_rb_rdata
);

  logic ld_clk;
  logic dd_clk;
  logic rb_clk;
  logic rdata_clk;

  // partition reset, released together with the spine's
  always_ff @(posedge clk) begin
    part_rst_n <= ~rst_early;
  end

  // strobes
  always_ff @(posedge clk) begin
    if (rst) begin
      part_smp_valid <= 1'b0;
      part_smp_first <= 1'b0;
      part_smp_swap <= 1'b0;
      part_ld_valid <= 1'b0;
      part_dd_valid <= 1'b0;
      part_rb_valid <= 1'b0;
      ld_credit <= 1'b0;
      ld_drained <= 1'b0;
      dd_done <= 1'b0;
      rb_rvalid <= 1'b0;
    end else begin
      part_smp_valid <= smp_valid;
      part_smp_first <= smp_first;
      part_smp_swap <= smp_swap;
      part_ld_valid <= ld_valid;
      part_dd_valid <= dd_valid;
      part_rb_valid <= rb_valid;
      ld_credit <= part_ld_credit;
      ld_drained <= part_ld_drained;
      dd_done <= part_dd_done;
      rb_rvalid <= part_rb_rvalid;
    end
  end

  // samples
  always_ff @(posedge clk) begin
    part_smp_data <= smp_data;
  end

  // weight load
  ulc_clock_gate u_ld_gate (
    .clk    (clk),
    .enable (ld_valid | rst),
    .scan_en(scan_en),
    .gclk   (ld_clk)
  );

  always_ff @(posedge ld_clk) begin
    if (rst) begin
      part_ld_group <= '0;
      part_ld_chain <= '0;
    end else begin
      part_ld_group <= ld_group;
      part_ld_chain <= ld_chain;
    end
    part_ld_data <= ld_data;
  end

  // downdate correction
  ulc_clock_gate u_dd_gate (
    .clk    (clk),
    .enable (dd_valid | rst),
    .scan_en(scan_en),
    .gclk   (dd_clk)
  );

  always_ff @(posedge dd_clk) begin
    if (rst) begin
      part_dd_group <= '0;
      part_dd_exp <= '0;
      part_dd_zero <= 1'b0;
      part_dd_chain <= '0;
      part_dd_read_idle <= 1'b0;
    end else begin
      part_dd_group <= dd_group;
      part_dd_exp <= dd_exp;
      part_dd_zero <= dd_zero;
      part_dd_chain <= dd_chain;
      part_dd_read_idle <= dd_read_idle;
    end
    part_dd_a <= dd_a;
    part_dd_b <= dd_b;
  end

  // readback request and data
  ulc_clock_gate u_rb_gate (
    .clk    (clk),
    .enable (rb_valid | rst),
    .scan_en(scan_en),
    .gclk   (rb_clk)
  );

  always_ff @(posedge rb_clk) begin
    if (rst) begin
      part_rb_group <= '0;
      part_rb_chain <= '0;
      part_rb_read_idle <= 1'b0;
    end else begin
      part_rb_group <= rb_group;
      part_rb_chain <= rb_chain;
      part_rb_read_idle <= rb_read_idle;
    end
  end

  ulc_clock_gate u_rdata_gate (
    .clk    (clk),
    .enable (part_rb_rvalid),
    .scan_en(scan_en),
    .gclk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rb_rdata <= part_rb_rdata;
  end

endmodule
