// Fault controller: queue of flagged chains, exclusion mask, downdate start and swap control.
// A queued chain starts a downdate after an arming window in which ld_ready and swap_request
// are low, so that beats and swaps already in flight settle first. The window then aborts a
// session that has sent no Gram beat, or steps back while a session is in its Gram beats. A beat that
// would open a session is held until the downdate and its swap are over.
module ulc_fault_ctrl
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst_n,

  input  logic det_valid,
  input  logic [31:0] det_dead,
  input  logic [31:0] det_sat,

  input  logic session_weight,
  input  logic session_gram,
  input  logic commit,
  input  logic writes_done,
  input  logic beat_pending,
  output logic accept_allow,
  output logic dispatch_allow,
  output logic abort,

  output logic downdate_start,
  output logic [4:0] downdate_chain,
  output logic downdate_read_idle,
  output logic downdate_running,
  input  logic downdate_finish,

  output logic swap_request,
  input  logic swap_taken,

  input  logic clear_mask,
  input  logic clear_sticky,

  output logic fault_valid,
  output logic [4:0] fault_chain,
  output logic [1:0] fault_kind,
  output logic fault_done,

  output logic [31:0] excluded,
  output logic status_aborted,
  output logic status_swap_pending,
  output logic [7:0] fault_count,
  output logic [7:0] last_fault
);

  localparam int ARM_CLOCKS = 8;
  localparam int SWAP_GUARD_CLOCKS = 80;

  localparam logic [1:0] KIND_DEAD = 2'd0;
  localparam logic [1:0] KIND_SATURATED = 2'd1;
  localparam logic [1:0] KIND_ABORT = 2'd2;
  localparam logic [1:0] KIND_REQUEUE = 2'd3;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_ARM,
    STATE_START,
    STATE_RUN
  } state_t;

  state_t state;

  // detector input registers
  logic flag_valid;
  logic [31:0] flag_dead;
  logic [31:0] flag_sat;

  // queue
  logic [31:0] pending;
  logic [31:0] pending_saturated;
  logic [31:0] requeue;
  logic [31:0] candidates;
  logic [4:0] lowest;
  logic lowest_found;
  logic [4:0] selected;
  logic selected_valid;

  logic committed;
  logic swap_armed;
  logic [6:0] guard;
  logic [3:0] arm_count;
  logic start_wanted;
  logic settled;
  logic arm_end;
  logic start_kind_requeue;

  assign candidates = pending | requeue;

  always_comb begin
    lowest = 5'd0;
    lowest_found = 1'b0;
    for (int chain = 31; chain >= 0; chain--) begin
      if (candidates[chain]) begin
        lowest = 5'(chain);
        lowest_found = 1'b1;
      end
    end
  end

  assign start_wanted = selected_valid & (|candidates) & committed & ~session_gram & (guard == 7'd0);
  assign settled = (~beat_pending | ~dispatch_allow) & writes_done;
  assign arm_end = (state == STATE_ARM) & start_wanted & (arm_count == 4'(ARM_CLOCKS - 1)) & settled;

  assign accept_allow = (state == STATE_IDLE) & ~start_wanted & ~swap_armed & (guard == 7'd0);
  // With no session in its weight beats, a wanted downdate holds the beat buffer. A first beat popped
  // here would open a session for the downdate to abort. We cannot tell an idle session from a dropped
  // one here, so the beats of a dropped session wait too and are dropped after the swap.
  assign dispatch_allow = ((state == STATE_IDLE) | (state == STATE_ARM)) & ~swap_armed & (guard == 7'd0)
                          & ~(start_wanted & ~session_weight);
  assign status_swap_pending = swap_armed;

  // detector flags
  always_ff @(posedge clk) begin
    if (rst) begin
      flag_valid <= 1'b0;
    end else begin
      flag_valid <= det_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (det_valid) begin
      flag_dead <= det_dead;
      flag_sat <= det_sat;
    end
  end

  // lowest queued chain, one clock behind the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      selected <= 5'd0;
      selected_valid <= 1'b0;
    end else begin
      selected <= lowest;
      selected_valid <= lowest_found;
    end
  end

  // queue and mask
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 32'd0;
      pending_saturated <= 32'd0;
      requeue <= 32'd0;
      excluded <= 32'd0;
    end else begin
      for (int chain = 0; chain < 32; chain++) begin
        if (flag_valid && (flag_dead[chain] || flag_sat[chain]) && !excluded[chain]) begin
          // A chain keeps the kind it was queued with: a later flag on a queued chain changes nothing.
          pending[chain] <= 1'b1;
          if (!pending[chain]) begin
            pending_saturated[chain] <= ~flag_dead[chain];
          end
        end
        if (commit && excluded[chain]) begin
          requeue[chain] <= 1'b1;
        end
        if (state == STATE_START && downdate_chain == 5'(chain)) begin
          pending[chain] <= 1'b0;
          requeue[chain] <= 1'b0;
          excluded[chain] <= 1'b1;
        end
      end
      if (clear_mask) begin
        excluded <= 32'd0;
        requeue <= 32'd0;
      end
    end
  end

  // The Gram port select, decoded one clock ahead of the state it follows (START or RUN), so that
  // the SRAM input multiplexers switch on a register.
  always_ff @(posedge clk) begin
    if (rst) begin
      downdate_running <= 1'b0;
    end else begin
      downdate_running <= arm_end | (state == STATE_START) | ((state == STATE_RUN) & ~downdate_finish);
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      arm_count <= 4'd0;
      abort <= 1'b0;
      downdate_start <= 1'b0;
      downdate_chain <= 5'd0;
      downdate_read_idle <= 1'b0;
      start_kind_requeue <= 1'b0;
    end else begin
      abort <= 1'b0;
      downdate_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          arm_count <= 4'd0;
          if (start_wanted) begin
            state <= STATE_ARM;
          end
        end
        STATE_ARM: begin
          if (!start_wanted) begin
            state <= STATE_IDLE;
          end else if (arm_count != 4'(ARM_CLOCKS - 1)) begin
            arm_count <= arm_count + 4'd1;
          end else if (arm_end) begin
            state <= STATE_START;
            abort <= session_weight;
            downdate_chain <= selected;
            downdate_read_idle <= swap_armed;
            start_kind_requeue <= requeue[selected];
          end
        end
        STATE_START: begin
          state <= STATE_RUN;
          downdate_start <= 1'b1;
        end
        default: begin
          if (downdate_finish) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // commit, swap and guard
  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= 1'b0;
      swap_armed <= 1'b0;
      guard <= 7'd0;
      swap_request <= 1'b0;
    end else begin
      if (commit) begin
        committed <= 1'b1;
        swap_armed <= 1'b1;
      end
      if (state == STATE_RUN && downdate_finish) begin
        swap_armed <= 1'b1;
      end
      if (swap_taken) begin
        swap_armed <= 1'b0;
        guard <= 7'(SWAP_GUARD_CLOCKS);
      end else if (guard != 7'd0) begin
        guard <= guard - 7'd1;
      end
      swap_request <= swap_armed & ~swap_taken & (state == STATE_IDLE) & ~start_wanted & writes_done & ~commit;
    end
  end

  // fault report pulses, off from the moment the core reset is asserted
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      fault_valid <= 1'b0;
      fault_done <= 1'b0;
    end else if (rst) begin
      fault_valid <= 1'b0;
      fault_done <= 1'b0;
    end else begin
      fault_valid <= (arm_end && session_weight) || state == STATE_START;
      fault_done <= state == STATE_RUN && downdate_finish;
    end
  end

  // fault report
  always_ff @(posedge clk) begin
    if (rst) begin
      fault_chain <= 5'd0;
      fault_kind <= 2'd0;
      status_aborted <= 1'b0;
      fault_count <= 8'd0;
      last_fault <= 8'd0;
    end else begin
      if (arm_end && session_weight) begin
        fault_chain <= selected;
        fault_kind <= KIND_ABORT;
        last_fault <= {1'b0, KIND_ABORT, selected};
      end
      if (state == STATE_START) begin
        fault_chain <= downdate_chain;
        if (start_kind_requeue) begin
          fault_kind <= KIND_REQUEUE;
          last_fault <= {1'b0, KIND_REQUEUE, downdate_chain};
        end else if (pending_saturated[downdate_chain]) begin
          fault_kind <= KIND_SATURATED;
          last_fault <= {1'b0, KIND_SATURATED, downdate_chain};
        end else begin
          fault_kind <= KIND_DEAD;
          last_fault <= {1'b0, KIND_DEAD, downdate_chain};
        end
        if (fault_count != 8'hFF) begin
          fault_count <= fault_count + 8'd1;
        end
      end
      if (clear_sticky) begin
        status_aborted <= 1'b0;
      end
      if (arm_end && session_weight) begin
        status_aborted <= 1'b1;
      end
    end
  end

endmodule
