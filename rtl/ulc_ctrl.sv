// Control group of the spine: load router, fault controller, downdate front end with its two
// Gram SRAMs, and the register ring node with its crossing into the core clock.
// The ring domain releases its own reset through a reset synchronizer and a short pipeline. Each
// domain sees the other's reset through a bit synchronizer, which holds its half of both
// crossings idle until the other side is back.
module ulc_ctrl
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic core_rst,
  input  logic port_rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic scan_en,

  input  logic [WORD_BITS-1:0] ld_data,
  input  logic [LD_ADDR_BITS-1:0] ld_addr,
  input  logic ld_last,
  input  logic ld_valid,
  output logic ld_ready,

  output logic [3:0] part_ld_valid,
  output logic [GROUP_BITS-1:0] part_ld_group,
  output logic [2:0] part_ld_chain,
  output logic [WORD_BITS-1:0] part_ld_data,
  input  logic [3:0] part_ld_credit,
  input  logic [3:0] part_ld_drained,

  output logic dd_valid,
  output logic [GROUP_BITS-1:0] dd_group,
  output logic [WORD_BITS-1:0] dd_a,
  output logic [WORD_BITS-1:0] dd_b,
  output logic [EXP_BITS-1:0] dd_exp,
  output logic [3:0] dd_zero,
  output logic [2:0] dd_chain,
  output logic dd_read_idle,
  input  logic [3:0] part_dd_done,

  output logic [3:0] rb_valid,
  output logic [GROUP_BITS-1:0] rb_group,
  output logic [2:0] rb_chain,
  output logic rb_read_idle,
  input  logic [3:0] part_rb_rvalid,
  input  logic [4*WORD_BITS-1:0] part_rb_rdata,

  input  logic det_valid,
  input  logic [31:0] det_dead,
  input  logic [31:0] det_sat,
  output logic [31:0] thr_power,
  output logic [11:0] thr_clip,

  output logic swap_request,
  input  logic swap_taken,

  output logic fault_valid,
  output logic [4:0] fault_chain,
  output logic [1:0] fault_kind,
  output logic fault_done,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid
);

  localparam int THRESHOLD_BITS = 32 + 12 + 2;
  localparam int STATUS_BITS = 32 + 3 + 8 + 8;

  // ring reset
  logic ring_rst_n_sync;
  logic [1:0] ring_reset_pipe;
  logic ring_rst;
  logic ring_rst_in_core;
  logic core_rst_in_ring;

  // load and fault control
  logic accept_allow;
  logic dispatch_allow;
  logic abort;
  logic session_weight;
  logic session_gram;
  logic commit;
  logic writes_done;
  logic beat_pending;
  logic load_gram_write;
  logic [7:0] load_gram_row;
  logic [WORD_BITS-1:0] load_gram_data;

  logic downdate_start;
  logic [4:0] downdate_chain;
  logic downdate_read_idle;
  logic downdate_running;
  logic downdate_finish;
  logic downdate_gram_enable;
  logic downdate_gram_write;
  logic [7:0] downdate_gram_row;
  logic [WORD_BITS-1:0] downdate_gram_wdata;

  logic gram_enable;
  logic gram_write;
  logic [7:0] gram_row;
  logic [WORD_BITS-1:0] gram_wdata;
  logic [WORD_BITS-1:0] gram_rdata;

  logic clear_mask;
  logic clear_sticky;
  logic [31:0] excluded;
  logic status_aborted;
  logic status_swap_pending;
  logic [7:0] fault_count;
  logic [7:0] last_fault;

  // crossing
  logic [THRESHOLD_BITS-1:0] threshold_word;
  logic [THRESHOLD_BITS-1:0] threshold_hold;
  logic [THRESHOLD_BITS-1:0] threshold_core;
  logic threshold_request;
  logic threshold_acknowledge;
  logic threshold_load;
  logic threshold_valid;
  logic [STATUS_BITS-1:0] status_word;
  logic [STATUS_BITS-1:0] status_hold;
  logic [STATUS_BITS-1:0] status_ring;
  logic status_request;
  logic status_acknowledge;
  logic status_valid;
  logic core_cross_rst;
  logic ring_cross_rst;

  logic [31:0] ring_thr_power;
  logic [11:0] ring_thr_clip;
  logic clear_mask_pending;
  logic clear_sticky_pending;

  ulc_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .rst_n_async(ring_rst_n),
    .rst_n_sync (ring_rst_n_sync)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset_pipe <= {ring_reset_pipe[0], ~ring_rst_n_sync};
  end

  assign ring_rst = ring_reset_pipe[1];

  ulc_sync u_ring_rst_in_core (
    .clk(clk),
    .d  (ring_rst),
    .q  (ring_rst_in_core)
  );

  ulc_sync u_core_rst_in_ring (
    .clk(ring_clk),
    .d  (core_rst),
    .q  (core_rst_in_ring)
  );

  assign core_cross_rst = core_rst | ring_rst_in_core;
  assign ring_cross_rst = ring_rst | core_rst_in_ring;

  ulc_load_router u_load_router (
    .clk            (clk),
    .rst            (core_rst),
    .port_rst_n     (port_rst_n),
    .ld_data        (ld_data),
    .ld_addr        (ld_addr),
    .ld_last        (ld_last),
    .ld_valid       (ld_valid),
    .ld_ready       (ld_ready),
    .part_ld_valid  (part_ld_valid),
    .part_ld_group  (part_ld_group),
    .part_ld_chain  (part_ld_chain),
    .part_ld_data   (part_ld_data),
    .part_ld_credit (part_ld_credit),
    .part_ld_drained(part_ld_drained),
    .gram_write     (load_gram_write),
    .gram_row       (load_gram_row),
    .gram_data      (load_gram_data),
    .accept_allow   (accept_allow),
    .dispatch_allow (dispatch_allow),
    .abort          (abort),
    .session_weight (session_weight),
    .session_gram   (session_gram),
    .commit         (commit),
    .writes_done    (writes_done),
    .beat_pending   (beat_pending)
  );

  ulc_fault_ctrl u_fault_ctrl (
    .clk                (clk),
    .rst                (core_rst),
    .port_rst_n         (port_rst_n),
    .det_valid          (det_valid),
    .det_dead           (det_dead),
    .det_sat            (det_sat),
    .session_weight     (session_weight),
    .session_gram       (session_gram),
    .commit             (commit),
    .writes_done        (writes_done),
    .beat_pending       (beat_pending),
    .accept_allow       (accept_allow),
    .dispatch_allow     (dispatch_allow),
    .abort              (abort),
    .downdate_start     (downdate_start),
    .downdate_chain     (downdate_chain),
    .downdate_read_idle (downdate_read_idle),
    .downdate_running   (downdate_running),
    .downdate_finish    (downdate_finish),
    .swap_request       (swap_request),
    .swap_taken         (swap_taken),
    .clear_mask         (clear_mask),
    .clear_sticky       (clear_sticky),
    .fault_valid        (fault_valid),
    .fault_chain        (fault_chain),
    .fault_kind         (fault_kind),
    .fault_done         (fault_done),
    .excluded           (excluded),
    .status_aborted     (status_aborted),
    .status_swap_pending(status_swap_pending),
    .fault_count        (fault_count),
    .last_fault         (last_fault)
  );

  ulc_downdate u_downdate (
    .clk           (clk),
    .rst           (core_rst),
    .start         (downdate_start),
    .chain         (downdate_chain),
    .read_idle     (downdate_read_idle),
    .finish        (downdate_finish),
    .gram_enable   (downdate_gram_enable),
    .gram_write    (downdate_gram_write),
    .gram_row      (downdate_gram_row),
    .gram_wdata    (downdate_gram_wdata),
    .gram_rdata    (gram_rdata),
    .rb_valid      (rb_valid),
    .rb_group      (rb_group),
    .rb_chain      (rb_chain),
    .rb_read_idle  (rb_read_idle),
    .part_rb_rvalid(part_rb_rvalid),
    .part_rb_rdata (part_rb_rdata),
    .dd_valid      (dd_valid),
    .dd_group      (dd_group),
    .dd_a          (dd_a),
    .dd_b          (dd_b),
    .dd_exp        (dd_exp),
    .dd_zero       (dd_zero),
    .dd_chain      (dd_chain),
    .dd_read_idle  (dd_read_idle),
    .part_dd_done  (part_dd_done)
  );

  // Gram port: the load owns it outside a downdate
  always_comb begin
    if (downdate_running) begin
      gram_enable = downdate_gram_enable;
      gram_write = downdate_gram_write;
      gram_row = downdate_gram_row;
      gram_wdata = downdate_gram_wdata;
    end else begin
      gram_enable = load_gram_write;
      gram_write = load_gram_write;
      gram_row = load_gram_row;
      gram_wdata = load_gram_data;
    end
  end

  ulc_gram u_gram_low (
    .clk    (clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .ce     (gram_enable),
    .we     (gram_write),
    .addr   (gram_row),
    .wdata  (gram_wdata[63:0]),
    .rdata  (gram_rdata[63:0]),
    .rvalid ()
  );

  ulc_gram u_gram_high (
    .clk    (clk),
    .rst    (core_rst),
    .scan_en(scan_en),
    .ce     (gram_enable),
    .we     (gram_write),
    .addr   (gram_row),
    .wdata  (gram_wdata[127:64]),
    .rdata  (gram_rdata[127:64]),
    .rvalid ()
  );

  // thresholds and control pulses into the core
  assign threshold_word = {clear_sticky_pending, clear_mask_pending, ring_thr_clip, ring_thr_power};

  ulc_cross_send #(
    .WIDTH(THRESHOLD_BITS)
  ) u_threshold_send (
    .clk        (ring_clk),
    .rst        (ring_cross_rst),
    .data       (threshold_word),
    .hold       (threshold_hold),
    .request    (threshold_request),
    .acknowledge(threshold_acknowledge),
    .load       (threshold_load)
  );

  ulc_cross_receive #(
    .WIDTH(THRESHOLD_BITS)
  ) u_threshold_receive (
    .clk        (clk),
    .rst        (core_cross_rst),
    .request    (threshold_request),
    .hold       (threshold_hold),
    .data       (threshold_core),
    .valid      (threshold_valid),
    .acknowledge(threshold_acknowledge)
  );

  always_ff @(posedge clk) begin
    if (core_rst) begin
      thr_power <= 32'd0;
      thr_clip <= 12'hFFF;
      clear_mask <= 1'b0;
      clear_sticky <= 1'b0;
    end else begin
      clear_mask <= threshold_valid & threshold_core[44];
      clear_sticky <= threshold_valid & threshold_core[45];
      if (threshold_valid) begin
        thr_power <= threshold_core[31:0];
        thr_clip <= threshold_core[43:32];
      end
    end
  end

  // status out to the ring
  assign status_word = {last_fault, fault_count, status_swap_pending, downdate_running, status_aborted, excluded};

  ulc_cross_send #(
    .WIDTH(STATUS_BITS)
  ) u_status_send (
    .clk        (clk),
    .rst        (core_cross_rst),
    .data       (status_word),
    .hold       (status_hold),
    .request    (status_request),
    .acknowledge(status_acknowledge),
    .load       ()
  );

  ulc_cross_receive #(
    .WIDTH(STATUS_BITS)
  ) u_status_receive (
    .clk        (ring_clk),
    .rst        (ring_cross_rst),
    .request    (status_request),
    .hold       (status_hold),
    .data       (status_ring),
    .valid      (status_valid),
    .acknowledge(status_acknowledge)
  );

  ulc_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .ring_rst            (ring_rst),
    .ring_port_rst_n     (ring_rst_n_sync),
    .core_in_reset       (core_rst_in_ring),
    .ring_in_data        (ring_in_data),
    .ring_in_valid       (ring_in_valid),
    .ring_out_data       (ring_out_data),
    .ring_out_valid      (ring_out_valid),
    .thr_power           (ring_thr_power),
    .thr_clip            (ring_thr_clip),
    .clear_mask_pending  (clear_mask_pending),
    .clear_sticky_pending(clear_sticky_pending),
    .clear_taken         (threshold_load),
    .status_valid        (status_valid),
    .status_excluded     (status_ring[31:0]),
    .status_aborted      (status_ring[32]),
    .status_running      (status_ring[33]),
    .status_swap_pending (status_ring[34]),
    .status_fault_count  (status_ring[42:35]),
    .status_last_fault   (status_ring[50:43])
  );

endmodule
