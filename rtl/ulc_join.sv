// Lane join: pops all four lanes together and registers the popped samples with their symbol position.
// A pop needs a sample in every lane, an output slot for a new subcarrier, and, for the last sample of a
// block of NUM_CMAC subcarriers, at least 32 clocks since the previous block's last sample. Blocks restart
// at every symbol. After a core reset the join waits until every lane has dropped through a tlast. When
// the lanes dropped very different numbers of samples, they were on both sides of a symbol boundary, and
// the lanes that dropped fewer are sent back to drop one more symbol.
module ulc_join
  import ulc_pkg::*;
#(
  parameter int CREDITS = 17
) (
  input  logic clk,
  input  logic rst,

  // lanes
  input  logic [3:0] head_valid,
  input  logic [3:0][2*SAMPLE_BITS-1:0] head_data,
  input  logic [3:0] head_last,
  input  logic [3:0] dropping,
  input  logic [3:0][5:0] drop_count,
  output logic pop,
  output logic [3:0] redo,

  // output slots and swap
  input  logic word_left,
  input  logic swap_request,
  output logic swap_taken,

  // popped samples
  output logic sample_valid,
  output logic [3:0][2*SAMPLE_BITS-1:0] sample_data,
  output logic sample_first,
  output logic sample_swap,
  output logic sample_fresh,
  output logic sample_last,
  output logic [2:0] sample_chain,
  output logic subcarrier_end
);

  localparam int BLOCK_SAMPLES = CHAINS_PER_PART * NUM_CMAC;
  localparam int POSITION_BITS = $clog2(BLOCK_SAMPLES);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int SPACING = BLOCK_CLOCKS - 1;
  localparam int SKEW_LIMIT = 16;

  logic aligned;
  logic all_done;
  logic [5:0] max_next;
  logic [5:0] max_count;
  logic settled;
  logic [3:0] behind;

  logic [POSITION_BITS-1:0] position;
  logic [CREDIT_BITS-1:0] credit;
  logic [4:0] spacing;
  logic first;
  logic fresh;
  logic subcarrier_start;
  logic block_end;
  logic symbol_end;
  logic swap;

  // lane alignment after reset
  // The decision waits one clock after every lane is done, so that the registered maximum is settled.
  assign all_done = ~|dropping;

  always_comb begin
    max_next = drop_count[0];
    for (int i = 1; i < 4; i++) begin
      if (drop_count[i] > max_next) begin
        max_next = drop_count[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    max_count <= max_next;
  end

  for (genvar i = 0; i < 4; i++) begin : g_behind
    assign behind[i] = (7'(drop_count[i]) + 7'(SKEW_LIMIT) < 7'(max_count));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      settled <= 1'b0;
      aligned <= 1'b0;
      redo <= '0;
    end else begin
      settled <= all_done & ~|redo;
      redo <= (settled & all_done & ~aligned & ~|redo) ? behind : 4'd0;
      if (settled & all_done & ~|behind & ~|redo) begin
        aligned <= 1'b1;
      end
    end
  end

  // pop rule
  assign symbol_end = head_last[0];
  assign subcarrier_start = (position[2:0] == 3'd0);
  assign block_end = (position == POSITION_BITS'(BLOCK_SAMPLES - 1)) | symbol_end;

  assign pop = aligned & (&head_valid) & (~subcarrier_start | (credit != '0)) & (~block_end | (spacing == 5'd0));
  assign swap = pop & first & swap_request;

  // block position and spacing
  always_ff @(posedge clk) begin
    if (rst) begin
      position <= '0;
      spacing <= '0;
      first <= 1'b1;
      fresh <= 1'b1;
    end else begin
      if (pop) begin
        position <= block_end ? '0 : position + POSITION_BITS'(1);
        first <= symbol_end;
      end

      if (pop & block_end) begin
        spacing <= 5'(SPACING);
      end else if (spacing != 5'd0) begin
        spacing <= spacing - 5'd1;
      end

      if (pop & symbol_end) begin
        fresh <= 1'b1;
      end else if (pop & (position[2:0] == 3'd7)) begin
        fresh <= 1'b0;
      end
    end
  end

  // output slots: one taken at each subcarrier's first sample, one returned for each word that left
  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= CREDIT_BITS'(CREDITS);
    end else begin
      credit <= credit - CREDIT_BITS'(pop & subcarrier_start) + CREDIT_BITS'(word_left);
    end
  end

  // popped sample register
  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_swap <= 1'b0;
      sample_last <= 1'b0;
      subcarrier_end <= 1'b0;
      swap_taken <= 1'b0;
    end else begin
      sample_valid <= pop;
      sample_first <= pop & first;
      sample_swap <= swap;
      sample_last <= pop & symbol_end;
      subcarrier_end <= pop & ((position[2:0] == 3'd7) | symbol_end);
      swap_taken <= swap;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= head_data;
    sample_chain <= position[2:0];
    sample_fresh <= fresh;
  end

endmodule
