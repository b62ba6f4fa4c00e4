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

  // read returns, three clocks after the grant
  logic       return_valid [3][1:RETURN_STAGES];
  logic [2:0] return_sram  [3][1:RETURN_STAGES];
  logic [2:0] read_issued;
  logic [2:0] read_sram [3];

  assign read_issued[0] = combine_valid;
  assign read_issued[1] = grant[UPDATE] && !update_write;
  assign read_issued[2] = grant[READBACK];
  assign read_sram[0] = combine_sram;
  assign read_sram[1] = update_sram;
  assign read_sram[2] = readback_sram;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int reader = 0; reader < 3; reader++) begin
        for (int stage = 1; stage <= RETURN_STAGES; stage++) begin
          return_valid[reader][stage] <= 1'b0;
        end
      end
    end else begin
      for (int reader = 0; reader < 3; reader++) begin
        return_valid[reader][1] <= read_issued[reader];
        for (int stage = 2; stage <= RETURN_STAGES; stage++) begin
          return_valid[reader][stage] <= return_valid[reader][stage-1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int reader = 0; reader < 3; reader++) begin
      return_sram[reader][1] <= read_sram[reader];
      for (int stage = 2; stage <= RETURN_STAGES; stage++) begin
        return_sram[reader][stage] <= return_sram[reader][stage-1];
      end
    end
  end

  assign combine_return_valid = return_valid[0][RETURN_STAGES];
  assign update_return_valid = return_valid[1][RETURN_STAGES];
  assign readback_return_valid = return_valid[2][RETURN_STAGES];
  assign combine_return_data = sram_rdata[return_sram[0][RETURN_STAGES]*WORD_BITS +: WORD_BITS];
  assign update_return_data = sram_rdata[return_sram[1][RETURN_STAGES]*WORD_BITS +: WORD_BITS];
  assign readback_return_data = sram_rdata[return_sram[2][RETURN_STAGES]*WORD_BITS +: WORD_BITS];

endmodule
