// Sample distribution to the partitions' edge registers
// The lower partitions (lanes 1 and 3) get every sample and control two clocks after the upper ones, so that
// the upper partial sum for the same subcarrier is waiting in their ps_in register.
module ulc_distribute
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,

  input  logic sample_valid,
  input  logic [3:0][2*SAMPLE_BITS-1:0] sample_data,
  input  logic sample_first,
  input  logic sample_swap,

  output logic [3:0] smp_valid,
  output logic [3:0][2*SAMPLE_BITS-1:0] smp_data,
  output logic [3:0] smp_first,
  output logic [3:0] smp_swap
);

  logic [1:0] delay_valid;
  logic [1:0] delay_first;
  logic [1:0] delay_swap;
  logic [1:0][1:0][2*SAMPLE_BITS-1:0] delay_data;

  // lower delay stages
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_valid <= '0;
      delay_first <= '0;
      delay_swap <= '0;
    end else begin
      delay_valid <= {delay_valid[0], sample_valid};
      delay_first <= {delay_first[0], sample_first};
      delay_swap <= {delay_swap[0], sample_swap};
    end
  end

  always_ff @(posedge clk) begin
    delay_data[0] <= {sample_data[3], sample_data[1]};
    delay_data[1] <= delay_data[0];
  end

  // upper lanes 0 and 2, lower lanes 1 and 3
  assign smp_valid = {delay_valid[1], sample_valid, delay_valid[1], sample_valid};
  assign smp_first = {delay_first[1], sample_first, delay_first[1], sample_first};
  assign smp_swap = {delay_swap[1], sample_swap, delay_swap[1], sample_swap};
  assign smp_data = {delay_data[1][1], sample_data[2], delay_data[1][0], sample_data[0]};

endmodule
