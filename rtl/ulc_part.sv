// Partition: eight receive chains combined into four layers
// Samples enter a double-buffered store and are combined a block of NUM_CMAC
// subcarriers at a time, against weights held in two copies across five SRAMs.
// Load writes, readback and the downdate share the SRAM clocks the combiner
// leaves free. Every input enters a register at the pin and every output leaves
// one, so the partial-sum hop to the neighbor is register to register.
module ulc_part
  import ulc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [2*SAMPLE_BITS-1:0]    smp_data,
  input  logic                        smp_valid,
  input  logic                        smp_first,
  input  logic                        smp_swap,
  input  logic                        ld_valid,
  input  logic [GROUP_BITS-1:0]       ld_group,
  input  logic [2:0]                  ld_chain,
  input  logic [WORD_BITS-1:0]        ld_data,
  output logic                        ld_credit,
  output logic                        ld_drained,
  input  logic                        dd_valid,
  input  logic [GROUP_BITS-1:0]       dd_group,
  input  logic [WORD_BITS-1:0]        dd_a,
  input  logic [WORD_BITS-1:0]        dd_b,
  input  logic [EXP_BITS-1:0]         dd_exp,
  input  logic                        dd_zero,
  input  logic [2:0]                  dd_chain,
  input  logic                        dd_read_idle,
  output logic                        dd_done,
  input  logic                        rb_valid,
  input  logic [GROUP_BITS-1:0]       rb_group,
  input  logic [2:0]                  rb_chain,
  input  logic                        rb_read_idle,
  output logic                        rb_rvalid,
  output logic [WORD_BITS-1:0]        rb_rdata,
  input  logic [PSUM_WORD_BITS-1:0]   ps_in_data,
  output logic [PSUM_WORD_BITS-1:0]   ps_out_data,
  output logic                        ps_out_valid,
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [PART_SCAN_CHAINS-1:0] scan_in,
  output logic [PART_SCAN_CHAINS-1:0] scan_out
);

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // reset; the valid pin registers clear straight from the pin, so that a transfer
  // in the first clock with rst_n high is taken once the logic behind leaves reset
  logic rst_n_pin;
  logic rst;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  assign rst = !rst_n_pin;

  // sample pins
  logic                     sample_valid;
  logic                     sample_first;
  logic                     sample_swap;
  logic [2*SAMPLE_BITS-1:0] sample_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_first <= smp_first;
    sample_swap <= smp_swap;
    sample_data <= smp_data;
  end

  // load pins
  logic                  load_valid;
  logic [GROUP_BITS-1:0] load_group;
  logic [2:0]            load_chain;
  logic [WORD_BITS-1:0]  load_data;
  logic                  load_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
    end else begin
      load_valid <= ld_valid;
    end
  end

  ulc_clock_gate u_load_gate (
    .clk    (clk),
    .enable (ld_valid),
    .scan_en(scan_en),
    .gclk   (load_clk)
  );

  always_ff @(posedge load_clk) begin
    load_group <= ld_group;
    load_chain <= ld_chain;
    load_data <= ld_data;
  end

  // downdate pins
  logic                  update_valid;
  logic                  update_start;
  logic [GROUP_BITS-1:0] update_group;
  logic [WORD_BITS-1:0]  update_a;
  logic [WORD_BITS-1:0]  update_b;
  logic [EXP_BITS-1:0]   update_exp;
  logic                  update_zero;
  logic [2:0]            update_chain;
  logic                  update_read_idle;
  logic                  update_read_copy;
  logic                  update_write_copy;
  logic                  update_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= dd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_start <= 1'b0;
    end else begin
      update_start <= update_valid;
    end
  end

  ulc_clock_gate u_update_gate (
    .clk    (clk),
    .enable (dd_valid),
    .scan_en(scan_en),
    .gclk   (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_group <= dd_group;
    update_a <= dd_a;
    update_b <= dd_b;
    update_exp <= dd_exp;
    update_zero <= dd_zero;
    update_chain <= dd_chain;
    update_read_idle <= dd_read_idle;
  end

  // readback pins
  logic                  readback_valid;
  logic [GROUP_BITS-1:0] readback_group;
  logic [2:0]            readback_chain;
  logic                  readback_read_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
    end else begin
      readback_valid <= rb_valid;
    end
  end

  logic readback_clk;

  ulc_clock_gate u_readback_gate (
    .clk    (clk),
    .enable (rb_valid),
    .scan_en(scan_en),
    .gclk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    readback_group <= rb_group;
    readback_chain <= rb_chain;
    readback_read_idle <= rb_read_idle;
  end

  // partial-sum input
  logic [PSUM_WORD_BITS-1:0] partial_in;

  always_ff @(posedge clk) begin
    partial_in <= ps_in_data;
  end

  // sample store
  logic                              active_copy;
  logic                              block_start;
  logic [GROUP_BITS-1:0]             block_group;
  logic                              block_copy;
  logic                              block_buffer;
  logic                              read_buffer;
  logic [2:0]                        read_chain;
  logic [NUM_CMAC*2*SAMPLE_BITS-1:0] read_samples;

  ulc_part_samples u_samples (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sample_valid(sample_valid),
    .sample_first(sample_first),
    .sample_swap (sample_swap),
    .sample_data (sample_data),
    .read_buffer (read_buffer),
    .read_chain  (read_chain),
    .read_samples(read_samples),
    .active_copy (active_copy),
    .block_start (block_start),
    .block_group (block_group),
    .block_copy  (block_copy),
    .block_buffer(block_buffer)
  );

  // combining array
  logic                 combine_valid;
  logic [2:0]           combine_sram;
  logic [7:0]           combine_row;
  logic                 combine_return_valid;
  logic [WORD_BITS-1:0] combine_return_data;

  ulc_part_combiner u_combiner (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .block_start  (block_start),
    .block_group  (block_group),
    .block_copy   (block_copy),
    .block_buffer (block_buffer),
    .read_buffer  (read_buffer),
    .read_chain   (read_chain),
    .read_samples (read_samples),
    .request_valid(combine_valid),
    .request_sram (combine_sram),
    .request_row  (combine_row),
    .word_valid   (combine_return_valid),
    .word_data    (combine_return_data),
    .partial_in   (partial_in),
    .ps_out_data  (ps_out_data),
    .ps_out_valid (ps_out_valid)
  );

  // load writes into the idle copy
  logic [2:0]           push_sram;
  logic [6:0]           push_row;
  logic                 queue_valid;
  logic [2:0]           queue_sram;
  logic [7:0]           queue_row;
  logic [WORD_BITS-1:0] queue_data;
  logic                 queue_grant;

  ulc_part_word_map u_load_map (
    .group(load_group),
    .chain(load_chain),
    .sram (push_sram),
    .row  (push_row)
  );

  ulc_part_load_queue u_load_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .push      (load_valid),
    .push_sram (push_sram),
    .push_row  ({!active_copy, push_row}),
    .push_data (load_data),
    .head_valid(queue_valid),
    .head_sram (queue_sram),
    .head_row  (queue_row),
    .head_data (queue_data),
    .pop       (queue_grant),
    .credit    (ld_credit),
    .drained   (ld_drained)
  );

  // downdate, copies fixed when it starts
  logic                 downdate_valid;
  logic                 downdate_write;
  logic [2:0]           downdate_sram;
  logic [7:0]           downdate_row;
  logic [WORD_BITS-1:0] downdate_data;
  logic                 downdate_grant;
  logic                 downdate_return_valid;
  logic [WORD_BITS-1:0] downdate_return_data;

  always_ff @(posedge clk) begin
    if (update_valid) begin
      update_read_copy <= update_read_idle ? !active_copy : active_copy;
      update_write_copy <= !active_copy;
    end
  end

  ulc_part_downdate u_downdate (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (update_start),
    .group        (update_group),
    .vector_a     (update_a),
    .vector_b     (update_b),
    .exponent     (update_exp),
    .zero_enable  (update_zero),
    .zero_chain   (update_chain),
    .read_copy    (update_read_copy),
    .write_copy   (update_write_copy),
    .request_valid(downdate_valid),
    .request_write(downdate_write),
    .request_sram (downdate_sram),
    .request_row  (downdate_row),
    .request_data (downdate_data),
    .request_grant(downdate_grant),
    .return_valid (downdate_return_valid),
    .return_data  (downdate_return_data),
    .done         (dd_done)
  );

  // readback
  logic                 readback_request;
  logic [2:0]           readback_sram;
  logic [7:0]           readback_row;
  logic                 readback_grant;
  logic                 readback_return_valid;
  logic [WORD_BITS-1:0] readback_return_data;

  ulc_part_readback u_readback (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (readback_valid),
    .group        (readback_group),
    .chain        (readback_chain),
    .copy         (readback_read_idle ? !active_copy : active_copy),
    .request_valid(readback_request),
    .request_sram (readback_sram),
    .request_row  (readback_row),
    .request_grant(readback_grant),
    .return_valid (readback_return_valid),
    .return_data  (readback_return_data),
    .rb_rvalid    (rb_rvalid),
    .rb_rdata     (rb_rdata)
  );

  // SRAM access
  logic [WRAM_COUNT-1:0]           sram_ce;
  logic [WRAM_COUNT-1:0]           sram_we;
  logic [WRAM_COUNT*8-1:0]         sram_addr;
  logic [WORD_BITS-1:0]            sram_wdata;
  logic [WRAM_COUNT*WORD_BITS-1:0] sram_rdata;

  ulc_part_arbiter u_arbiter (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .combine_valid        (combine_valid),
    .combine_sram         (combine_sram),
    .combine_row          (combine_row),
    .combine_return_valid (combine_return_valid),
    .combine_return_data  (combine_return_data),
    .load_valid           (queue_valid),
    .load_sram            (queue_sram),
    .load_row             (queue_row),
    .load_data            (queue_data),
    .load_grant           (queue_grant),
    .update_valid         (downdate_valid),
    .update_write         (downdate_write),
    .update_sram          (downdate_sram),
    .update_row           (downdate_row),
    .update_data          (downdate_data),
    .update_grant         (downdate_grant),
    .update_return_valid  (downdate_return_valid),
    .update_return_data   (downdate_return_data),
    .readback_valid       (readback_request),
    .readback_sram        (readback_sram),
    .readback_row         (readback_row),
    .readback_grant       (readback_grant),
    .readback_return_valid(readback_return_valid),
    .readback_return_data (readback_return_data),
    .sram_ce              (sram_ce),
    .sram_we              (sram_we),
    .sram_addr            (sram_addr),
    .sram_wdata           (sram_wdata),
    .sram_rdata           (sram_rdata)
  );

  for (genvar sram = 0; sram < WRAM_COUNT; sram++) begin : g_wram
    logic valid_unused;

    ulc_wram u_wram (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .ce     (sram_ce[sram]),
      .we     (sram_we[sram]),
      .addr   (sram_addr[sram*8 +: 8]),
      .wdata  (sram_wdata),
      .rdata  (sram_rdata[sram*WORD_BITS +: WORD_BITS]),
      .rvalid (valid_unused)
    );
  end

endmodule
