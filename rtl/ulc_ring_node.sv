// Register ring node in the ring clock domain.
// Each three-byte frame is collected whole before it leaves, so a frame cut short is dropped and
// the stream is delayed by exactly three ring clocks. A command with hop 0 is executed here and
// replaced by its response; other commands leave with hop - 1 and responses pass unchanged.
module ulc_ring_node (
  input  logic ring_clk,
  input  logic ring_rst,
  input  logic ring_port_rst_n,
  input  logic core_in_reset,

  input  logic [7:0] ring_in_data,
  input  logic ring_in_valid,
  output logic [7:0] ring_out_data,
  output logic ring_out_valid,

  output logic [31:0] thr_power,
  output logic [11:0] thr_clip,
  output logic clear_mask_pending,
  output logic clear_sticky_pending,
  input  logic clear_taken,

  input  logic status_valid,
  input  logic [31:0] status_excluded,
  input  logic status_aborted,
  input  logic status_running,
  input  logic status_swap_pending,
  input  logic [7:0] status_fault_count,
  input  logic [7:0] status_last_fault
);

  localparam logic [7:0] BLOCK_ID = 8'h5C;
  localparam logic [7:0] BLOCK_VERSION = 8'h01;

  // input registers
  logic [7:0] in_data;
  logic in_valid;

  // frame assembly
  logic [1:0] position;
  logic [7:0] byte0;
  logic [7:0] byte1;
  logic frame_done;
  logic is_response;
  logic [6:0] hop;
  logic is_write;
  logic [6:0] address;
  logic execute;

  // output
  logic [7:0] out_byte1;
  logic [7:0] out_byte2;
  logic [1:0] out_remaining;
  logic [7:0] out_first;
  logic [7:0] out_second;
  logic [7:0] out_third;

  // core status copies
  logic [31:0] excluded;
  logic aborted;
  logic running;
  logic swap_pending;
  logic [7:0] fault_count;
  logic [7:0] last_fault;

  logic [7:0] read_value;
  logic [7:0] response_value;

  assign frame_done = in_valid & (position == 2'd2);
  assign is_response = byte0[7];
  assign hop = byte0[6:0];
  assign is_write = byte1[7];
  assign address = byte1[6:0];
  assign execute = frame_done & ~is_response & (hop == 7'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      in_data <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !in_valid) begin
      position <= 2'd0;
    end else if (position == 2'd2) begin
      position <= 2'd0;
    end else begin
      position <= position + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_valid && position == 2'd0) begin
      byte0 <= in_data;
    end
    if (in_valid && position == 2'd1) begin
      byte1 <= in_data;
    end
  end

  // register read
  always_comb begin
    case (address)
      7'h00: read_value = BLOCK_ID;
      7'h01: read_value = BLOCK_VERSION;
      7'h04: read_value = thr_power[7:0];
      7'h05: read_value = thr_power[15:8];
      7'h06: read_value = thr_power[23:16];
      7'h07: read_value = thr_power[31:24];
      7'h08: read_value = thr_clip[7:0];
      7'h09: read_value = {4'd0, thr_clip[11:8]};
      7'h0C: read_value = excluded[7:0];
      7'h0D: read_value = excluded[15:8];
      7'h0E: read_value = excluded[23:16];
      7'h0F: read_value = excluded[31:24];
      7'h11: read_value = {4'd0, swap_pending, running, core_in_reset, aborted};
      7'h12: read_value = fault_count;
      7'h13: read_value = last_fault;
      default: read_value = 8'd0;
    endcase
  end

  // value after a write
  always_comb begin
    response_value = read_value;
    if (is_write) begin
      case (address)
        7'h04: response_value = in_data;
        7'h05: response_value = in_data;
        7'h06: response_value = in_data;
        7'h07: response_value = in_data;
        7'h08: response_value = in_data;
        7'h09: response_value = {4'd0, in_data[3:0]};
        default: response_value = read_value;
      endcase
    end
  end

  // threshold registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      thr_power <= 32'd0;
      thr_clip <= 12'hFFF;
    end else if (execute && is_write) begin
      case (address)
        7'h04: thr_power[7:0] <= in_data;
        7'h05: thr_power[15:8] <= in_data;
        7'h06: thr_power[23:16] <= in_data;
        7'h07: thr_power[31:24] <= in_data;
        7'h08: thr_clip[7:0] <= in_data;
        7'h09: thr_clip[11:8] <= in_data[3:0];
        default: thr_clip <= thr_clip;
      endcase
    end
  end

  // control pulses wait for the crossing
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      clear_mask_pending <= 1'b0;
      clear_sticky_pending <= 1'b0;
    end else begin
      if (clear_taken) begin
        clear_mask_pending <= 1'b0;
        clear_sticky_pending <= 1'b0;
      end
      if (execute && is_write && address == 7'h10) begin
        if (in_data[0]) begin
          clear_mask_pending <= 1'b1;
        end
        if (in_data[1]) begin
          clear_sticky_pending <= 1'b1;
        end
      end
    end
  end

  // core status, at reset values while the core is in reset
  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_in_reset) begin
      excluded <= 32'd0;
      aborted <= 1'b0;
      running <= 1'b0;
      swap_pending <= 1'b0;
      fault_count <= 8'd0;
      last_fault <= 8'd0;
    end else if (status_valid) begin
      excluded <= status_excluded;
      aborted <= status_aborted;
      running <= status_running;
      swap_pending <= status_swap_pending;
      fault_count <= status_fault_count;
      last_fault <= status_last_fault;
    end
  end

  // outgoing frame
  always_comb begin
    out_first = byte0;
    out_second = byte1;
    out_third = in_data;
    if (!is_response) begin
      if (hop == 7'd0) begin
        out_first = 8'h80;
        out_third = response_value;
      end else begin
        out_first = {1'b0, hop - 7'd1};
      end
    end
  end

  // ring_out_valid and the frame's remaining count clear as soon as ring_rst_n falls, from the reset
  // synchronizer's asynchronous assertion, since the synchronous ring_rst reaches them two ring clocks later.
  always_ff @(posedge ring_clk or negedge ring_port_rst_n) begin
    if (!ring_port_rst_n) begin
      ring_out_valid <= 1'b0;
      out_remaining <= 2'd0;
    end else if (ring_rst) begin
      ring_out_valid <= 1'b0;
      out_remaining <= 2'd0;
    end else if (frame_done) begin
      ring_out_valid <= 1'b1;
      out_remaining <= 2'd2;
    end else if (out_remaining != 2'd0) begin
      ring_out_valid <= 1'b1;
      out_remaining <= out_remaining - 2'd1;
    end else begin
      ring_out_valid <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_done) begin
      ring_out_data <= out_first;
      out_byte1 <= out_second;
      out_byte2 <= out_third;
    end else begin
      ring_out_data <= out_byte1;
      out_byte1 <= out_byte2;
    end
  end

endmodule
