// Output FIFO and AXI4-Stream output register
// out_tready drives the output register's load enable and the FIFO pop without a register, because a ready
// taken through a register would repeat or drop a beat. The join reserves a slot for every subcarrier it
// pops, so the FIFO never overflows and writes need no full check. The tlast marks come from the join in
// subcarrier order and wait in a small flag FIFO for their words.
module ulc_out_fifo
  import ulc_pkg::*;
#(
  parameter int DEPTH = 16,
  parameter int FLAG_DEPTH = 32
) (
  input  logic clk,
  input  logic rst,
  input  logic port_rst_n,
  input  logic scan_en,

  input  logic word_valid,
  input  logic [WORD_BITS-1:0] word_data,
  input  logic flag_push,
  input  logic flag_last,

  output logic [WORD_BITS-1:0] out_tdata,
  output logic out_tvalid,
  output logic out_tlast,
  input  logic out_tready,
  output logic word_left
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int FLAG_POINTER_BITS = $clog2(FLAG_DEPTH);

  logic [FLAG_DEPTH-1:0] flag;
  logic [FLAG_POINTER_BITS-1:0] flag_write_pointer;
  logic [FLAG_POINTER_BITS-1:0] flag_read_pointer;

  logic [DEPTH-1:0][WORD_BITS:0] entry;
  logic [DEPTH-1:0] entry_clk;
  logic [WORD_BITS:0] head_entry;
  logic [POINTER_BITS:0] write_pointer;
  logic [POINTER_BITS:0] read_pointer;
  logic not_empty;
  logic load;

  // tlast flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_write_pointer <= '0;
      flag_read_pointer <= '0;
    end else begin
      if (flag_push) begin
        flag_write_pointer <= flag_write_pointer + FLAG_POINTER_BITS'(1);
      end
      if (word_valid) begin
        flag_read_pointer <= flag_read_pointer + FLAG_POINTER_BITS'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flag_push) begin
      flag[flag_write_pointer] <= flag_last;
    end
  end

  // word storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    ulc_clock_gate u_gate (
      .clk    (clk),
      .enable (word_valid & (write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(i))),
      .scan_en(scan_en),
      .gclk   (entry_clk[i])
    );

    logic [WORD_BITS:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= {flag[flag_read_pointer], word_data};
    end

    assign entry[i] = stored;
  end

  assign head_entry = entry[read_pointer[POINTER_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (word_valid) begin
      write_pointer <= write_pointer + (POINTER_BITS+1)'(1);
    end
  end

  // output register
  // Its data register takes a load enable on the free clock rather than a clock gate: out_tready reaches the
  // enable 405 ps into the cycle, and a clock gate is clocked at the root of its own subtree, ahead of the
  // registers, which took 185 ps from that path (setup -65.2 ps at SS in run r13).
  assign not_empty = (write_pointer != read_pointer);
  assign load = ~out_tvalid | out_tready;

  always_ff @(posedge clk) begin
    if (load & not_empty) begin
      out_tdata <= head_entry[WORD_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      out_tlast <= 1'b0;
      word_left <= 1'b0;
    end else begin
      if (load & not_empty) begin
        read_pointer <= read_pointer + (POINTER_BITS+1)'(1);
        out_tlast <= head_entry[WORD_BITS];
      end
      word_left <= out_tvalid & out_tready;
    end
  end

  // port valid, off from the moment the core reset is asserted
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      out_tvalid <= 1'b0;
    end else if (rst) begin
      out_tvalid <= 1'b0;
    end else if (load) begin
      out_tvalid <= not_empty;
    end
  end

endmodule
