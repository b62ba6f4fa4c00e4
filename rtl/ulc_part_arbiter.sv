// Weight SRAM access
// The combiner's read always takes its SRAM. Load writes, downdate reads and
// writes and readback reads share one further access a clock, on any SRAM the
// combiner leaves free, granted round robin among the requesters eligible in that
// clock. The combiner reads at most once in four clocks, so an eligible requester
// loses at most twice and is blocked at most once before its grant.
module ulc_part_arbiter
  import ulc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           combine_valid,
  input  logic [2:0]                     combine_sram,
  input  logic [7:0]                     combine_row,
  output logic                           combine_return_valid,
  output logic [WORD_BITS-1:0]           combine_return_data,
  input  logic                           load_valid,
  input  logic [2:0]                     load_sram,
  input  logic [7:0]                     load_row,
  input  logic [WORD_BITS-1:0]           load_data,
  output logic                           load_grant,
  input  logic                           update_valid,
  input  logic                           update_write,
  input  logic [2:0]                     update_sram,
  input  logic [7:0]                     update_row,
  input  logic [WORD_BITS-1:0]           update_data,
  output logic                           update_grant,
  output logic                           update_return_valid,
  output logic [WORD_BITS-1:0]           update_return_data,
  input  logic                           readback_valid,
  input  logic [2:0]                     readback_sram,
  input  logic [7:0]                     readback_row,
  output logic                           readback_grant,
  output logic                           readback_return_valid,
  output logic [WORD_BITS-1:0]           readback_return_data,
  output logic [WRAM_COUNT-1:0]          sram_ce,
  output logic [WRAM_COUNT-1:0]          sram_we,
  output logic [WRAM_COUNT*8-1:0]        sram_addr,
  output logic [WORD_BITS-1:0]           sram_wdata,
  input  logic [WRAM_COUNT*WORD_BITS-1:0] sram_rdata
);

  localparam int LOAD = 0;
  localparam int UPDATE = 1;
  localparam int READBACK = 2;
  localparam int RETURN_STAGES = 3;

  // eligibility
  logic [2:0]       eligible;
  logic [2:0]       grant;
  logic [1:0]       last_grant;
  logic             shared_grant;
  logic             shared_write;
  logic [2:0]       shared_sram;
  logic [7:0]       shared_row;

  assign eligible[LOAD] = load_valid && !(combine_valid && combine_sram == load_sram);
  assign eligible[UPDATE] = update_valid && !(combine_valid && combine_sram == update_sram);
  assign eligible[READBACK] = readback_valid && !(combine_valid && combine_sram == readback_sram);

  // round robin, starting after the last grant
  always_comb begin
    int requester;
    grant = 3'b000;
    for (int offset = 3; offset >= 1; offset--) begin
      requester = (int'(last_grant) + offset) % 3;
      if (eligible[requester]) begin
        grant = 3'b000;
        grant[requester] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_grant <= 2'd0;
    end else if (grant[LOAD]) begin
      last_grant <= 2'd0;
    end else if (grant[UPDATE]) begin
      last_grant <= 2'd1;
    end else if (grant[READBACK]) begin
      last_grant <= 2'd2;
    end
  end

  assign load_grant = grant[LOAD];
  assign update_grant = grant[UPDATE];
  assign readback_grant = grant[READBACK];

  // granted access
  always_comb begin
    shared_grant = |grant;
    shared_write = 1'b0;
    shared_sram = readback_sram;
    shared_row = readback_row;
    if (grant[LOAD]) begin
      shared_write = 1'b1;
      shared_sram = load_sram;
      shared_row = load_row;
    end else if (grant[UPDATE]) begin
      shared_write = update_write;
      shared_sram = update_sram;
      shared_row = update_row;
    end
  end

  // SRAM pin registers
  for (genvar sram = 0; sram < WRAM_COUNT; sram++) begin : g_sram
    logic combine_hit;
    logic shared_hit;

    assign combine_hit = combine_valid && combine_sram == 3'(sram);
    assign shared_hit = shared_grant && shared_sram == 3'(sram);

    always_ff @(posedge clk) begin
      if (rst) begin
        sram_ce[sram] <= 1'b0;
        sram_we[sram] <= 1'b0;
      end else begin
        sram_ce[sram] <= combine_hit || shared_hit;
        sram_we[sram] <= shared_hit && shared_write;
      end
    end

    always_ff @(posedge clk) begin
      if (combine_hit) begin
        sram_addr[sram*8 +: 8] <= combine_row;
      end else if (shared_hit) begin
        sram_addr[sram*8 +: 8] <= shared_row;
      end
    end
  end

  // write data, one write a clock at most
  logic write_clk;

  ulc_clock_gate u_write_gate (
    .clk    (clk),
    .enable (shared_grant && shared_write),
    .scan_en(scan_en),
    .gclk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    sram_wdata <= grant[LOAD] ? load_data : update_data;
  end

  // read returns, three clocks after the grant; one shared access a clock, so one return path serves both aux readers
  logic       combine_pending [1:RETURN_STAGES];
  logic [2:0] combine_source  [1:RETURN_STAGES];
  logic       shared_pending  [1:RETURN_STAGES];
  logic       shared_owner    [1:RETURN_STAGES];
  logic [2:0] shared_source   [1:RETURN_STAGES];
  logic       shared_read;

  assign shared_read = shared_grant && !shared_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 1; stage <= RETURN_STAGES; stage++) begin
        combine_pending[stage] <= 1'b0;
        shared_pending[stage] <= 1'b0;
      end
    end else begin
      combine_pending[1] <= combine_valid;
      shared_pending[1] <= shared_read;
      for (int stage = 2; stage <= RETURN_STAGES; stage++) begin
        combine_pending[stage] <= combine_pending[stage-1];
        shared_pending[stage] <= shared_pending[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    combine_source[1] <= combine_sram;
    shared_source[1] <= shared_sram;
    shared_owner[1] <= grant[READBACK];
    for (int stage = 2; stage <= RETURN_STAGES; stage++) begin
      combine_source[stage] <= combine_source[stage-1];
      shared_source[stage] <= shared_source[stage-1];
      shared_owner[stage] <= shared_owner[stage-1];
    end
  end

  logic [WORD_BITS-1:0] shared_return_data;

  assign combine_return_valid = combine_pending[RETURN_STAGES];
  assign combine_return_data = sram_rdata[combine_source[RETURN_STAGES]*WORD_BITS +: WORD_BITS];
  assign shared_return_data = sram_rdata[shared_source[RETURN_STAGES]*WORD_BITS +: WORD_BITS];
  assign update_return_valid = shared_pending[RETURN_STAGES] && !shared_owner[RETURN_STAGES];
  assign readback_return_valid = shared_pending[RETURN_STAGES] && shared_owner[RETURN_STAGES];
  assign update_return_data = shared_return_data;
  assign readback_return_data = shared_return_data;

endmodule
