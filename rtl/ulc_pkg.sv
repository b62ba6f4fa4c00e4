// Shishi-ULC shared parameters
package ulc_pkg;

  // combining array
`ifdef ULC_NUM_CMAC
  localparam int NUM_CMAC = `ULC_NUM_CMAC;
`else
  localparam int NUM_CMAC = 3;
`endif
  localparam int CHAINS_PER_PART = 8;
  localparam int LAYERS = 4;
  localparam int BLOCK_CLOCKS = 32;

  // sample and weight formats
  localparam int SAMPLE_BITS = 12;
  localparam int WEIGHT_BITS = 16;
  localparam int PSUM_BITS = 24;
  localparam int OUT_BITS = 16;
  localparam int WORD_BITS = 128;
  localparam int PSUM_WORD_BITS = 2 * LAYERS * PSUM_BITS;

  // weight bank
  localparam int GROUPS = 72;
  localparam int GROUP_BITS = 7;
  localparam int WRAM_COUNT = 5;
  localparam int WRAM_ROWS_PER_COPY = 128;

  // load stream
  localparam int LD_ADDR_BITS = 13;
  localparam int GRAM_ROWS = 2 * GROUPS;
  localparam int LD_CREDITS = 8;

  // downdate
  localparam int EXP_BITS = 4;

  // scan
  localparam int PART_SCAN_CHAINS = 4;
  localparam int SPINE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4 * PART_SCAN_CHAINS + SPINE_SCAN_CHAINS + 1;

endpackage
