// Gram SRAM wrapper on fakeram_256x64
// The macro inputs are driven straight from the caller's registers. The macro
// drives unknown data after a clock without a read, so the read data is taken
// into rdata only in the clock after a read and is held until the next one.
module ulc_gram (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata,
  output logic         rvalid
);

  logic [63:0]  macro_rdata;
  logic         read_pending;
  logic         rdata_clk;

  fakeram_256x64 u_ram (
    .rd_out (macro_rdata),
    .addr_in(addr),
    .we_in  (we),
    .wd_in  (wdata),
    .clk    (clk),
    .ce_in  (ce)
  );

  // read tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      read_pending <= ce && !we;
      rvalid <= read_pending;
    end
  end

  // read data register
  ulc_clock_gate u_rdata_gate (
    .clk    (clk),
    .enable (read_pending),
    .scan_en(scan_en),
    .gclk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= macro_rdata;
  end

endmodule
