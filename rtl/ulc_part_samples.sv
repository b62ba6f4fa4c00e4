// Sample store and block framing
// Samples arrive subcarrier-major and chain-minor, and a block is NUM_CMAC
// subcarriers. Each block is written into one half of a double-buffered store,
// one clock-gated register per sample, and announced with its group, weight
// copy and buffer in the clock after its last sample.
module ulc_part_samples
  import ulc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 sample_valid,
  input  logic                                 sample_first,
  input  logic                                 sample_swap,
  input  logic [2*SAMPLE_BITS-1:0]             sample_data,
  input  logic                                 read_buffer,
  input  logic [2:0]                           read_chain,
  output logic [NUM_CMAC*2*SAMPLE_BITS-1:0]    read_samples,
  output logic                                 active_copy,
  output logic                                 block_start,
  output logic [GROUP_BITS-1:0]                block_group,
  output logic                                 block_copy,
  output logic                                 block_buffer
);

  localparam int BLOCKS_PER_GROUP = 48 / NUM_CMAC;
  localparam int SUBCARRIER_BITS = $clog2(NUM_CMAC);
  localparam int BLOCK_COUNT_BITS = $clog2(BLOCKS_PER_GROUP);

  logic [2:0]                  chain_count;
  logic [SUBCARRIER_BITS-1:0]  subcarrier_count;
  logic [BLOCK_COUNT_BITS-1:0] block_count;
  logic [GROUP_BITS-1:0]       group_count;
  logic                        write_buffer;
  logic                        first_copy;

  logic [2:0]                  position_chain;
  logic [SUBCARRIER_BITS-1:0]  position_subcarrier;
  logic [BLOCK_COUNT_BITS-1:0] position_block;
  logic [GROUP_BITS-1:0]       position_group;
  logic                        block_first_sample;
  logic                        block_last_sample;
  logic                        group_last_block;
  logic                        next_copy;

  // position of the incoming sample
  assign position_chain = sample_first ? 3'd0 : chain_count;
  assign position_subcarrier = sample_first ? '0 : subcarrier_count;
  assign position_block = sample_first ? '0 : block_count;
  assign position_group = sample_first ? '0 : group_count;
  assign block_first_sample = position_chain == 3'd0 && position_subcarrier == '0;
  assign block_last_sample = position_chain == 3'd7 && position_subcarrier == SUBCARRIER_BITS'(NUM_CMAC - 1);
  assign group_last_block = position_block == BLOCK_COUNT_BITS'(BLOCKS_PER_GROUP - 1);
  assign next_copy = active_copy ^ (sample_first && sample_swap);

  // framing counters
  always_ff @(posedge clk) begin
    if (rst) begin
      chain_count <= 3'd0;
      subcarrier_count <= '0;
      block_count <= '0;
      group_count <= '0;
      write_buffer <= 1'b0;
      active_copy <= 1'b0;
      first_copy <= 1'b0;
    end else if (sample_valid) begin
      chain_count <= position_chain + 3'd1;
      subcarrier_count <= position_subcarrier;
      block_count <= position_block;
      group_count <= position_group;
      active_copy <= next_copy;

      if (block_first_sample) begin
        first_copy <= next_copy;
      end

      if (position_chain == 3'd7) begin
        subcarrier_count <= block_last_sample ? '0 : position_subcarrier + 1'b1;
      end

      if (block_last_sample) begin
        write_buffer <= !write_buffer;
        block_count <= group_last_block ? '0 : position_block + 1'b1;
        group_count <= group_last_block ? position_group + 1'b1 : position_group;
      end
    end
  end

  // block announcement
  always_ff @(posedge clk) begin
    if (rst) begin
      block_start <= 1'b0;
    end else begin
      block_start <= sample_valid && block_last_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && block_last_sample) begin
      block_group <= position_group;
      block_copy <= first_copy;
      block_buffer <= write_buffer;
    end
  end

  // sample registers, one clock gate each
  localparam int ENTRIES = NUM_CMAC * CHAINS_PER_PART;
  localparam int ENTRY_BITS = 2 * SAMPLE_BITS;

  logic [2*ENTRIES*ENTRY_BITS-1:0] store;

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar subcarrier = 0; subcarrier < NUM_CMAC; subcarrier++) begin : g_subcarrier
      for (genvar chain = 0; chain < CHAINS_PER_PART; chain++) begin : g_chain
        localparam int INDEX = (buffer * NUM_CMAC + subcarrier) * CHAINS_PER_PART + chain;

        logic                  write_enable;
        logic                  write_clk;
        logic [ENTRY_BITS-1:0] sample;

        assign write_enable = sample_valid
                              && write_buffer == 1'(buffer)
                              && position_subcarrier == SUBCARRIER_BITS'(subcarrier)
                              && position_chain == 3'(chain);

        ulc_clock_gate u_gate (
          .clk    (clk),
          .enable (write_enable),
          .scan_en(scan_en),
          .gclk   (write_clk)
        );

        always_ff @(posedge write_clk) begin
          sample <= sample_data;
        end

        assign store[INDEX*ENTRY_BITS +: ENTRY_BITS] = sample;
      end
    end
  end

  // operand read, one sample of the given chain per subcarrier
  for (genvar subcarrier = 0; subcarrier < NUM_CMAC; subcarrier++) begin : g_read
    logic [ENTRIES*ENTRY_BITS-1:0] half;
    logic [CHAINS_PER_PART*ENTRY_BITS-1:0] block_row;

    assign half = read_buffer ? store[ENTRIES*ENTRY_BITS +: ENTRIES*ENTRY_BITS] : store[0 +: ENTRIES*ENTRY_BITS];
    assign block_row = half[subcarrier*CHAINS_PER_PART*ENTRY_BITS +: CHAINS_PER_PART*ENTRY_BITS];
    assign read_samples[subcarrier*ENTRY_BITS +: ENTRY_BITS] = block_row[read_chain*ENTRY_BITS +: ENTRY_BITS];
  end

endmodule
