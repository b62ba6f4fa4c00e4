// Load write queue
// Each accepted weight beat waits here until its SRAM is free. The spine holds
// LD_CREDITS credits, so the queue never overflows. A credit returns when a write
// is issued to its SRAM, and ld_drained rises once the last write has reached it.
module ulc_part_load_queue
  import ulc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  push,
  input  logic [2:0]            push_sram,
  input  logic [7:0]            push_row,
  input  logic [WORD_BITS-1:0]  push_data,
  output logic                  head_valid,
  output logic [2:0]            head_sram,
  output logic [7:0]            head_row,
  output logic [WORD_BITS-1:0]  head_data,
  input  logic                  pop,
  output logic                  credit,
  output logic                  drained
);

  localparam int DEPTH = LD_CREDITS;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int ENTRY_BITS = 3 + 8 + WORD_BITS;

  logic [POINTER_BITS-1:0]  write_pointer;
  logic [POINTER_BITS-1:0]  read_pointer;
  logic [POINTER_BITS:0]    count;
  logic [POINTER_BITS:0]    next_count;
  logic [DEPTH*ENTRY_BITS-1:0] entries;
  logic [ENTRY_BITS-1:0]    head;

  // pointers
  assign next_count = count + (POINTER_BITS+1)'(push) - (POINTER_BITS+1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      credit <= 1'b0;
      drained <= 1'b1;
    end else begin
      count <= next_count;
      credit <= pop;
      drained <= next_count == '0 && !pop;
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // entries, one clock gate each
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    ulc_clock_gate u_gate (
      .clk    (clk),
      .enable (push && write_pointer == POINTER_BITS'(entry)),
      .scan_en(scan_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_sram, push_row, push_data};
    end

    assign entries[entry*ENTRY_BITS +: ENTRY_BITS] = stored;
  end

  assign head = entries[read_pointer*ENTRY_BITS +: ENTRY_BITS];
  assign head_valid = count != '0;
  assign head_sram = head[ENTRY_BITS-1 -: 3];
  assign head_row = head[WORD_BITS +: 8];
  assign head_data = head[WORD_BITS-1:0];

endmodule
