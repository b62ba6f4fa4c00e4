// Load stream router and session state.
// Accepted beats wait in a two-entry buffer, so ld_ready can stay a plain register. Weight beats
// go to their partition while it has a credit, Gram beats go to both Gram SRAMs, and ld_last
// commits the session. An aborted session is dropped through its ld_last.
module ulc_load_router
  import ulc_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic port_rst_n,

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

  output logic gram_write,
  output logic [7:0] gram_row,
  output logic [WORD_BITS-1:0] gram_data,

  input  logic accept_allow,
  input  logic dispatch_allow,
  input  logic abort,
  output logic session_weight,
  output logic session_gram,
  output logic commit,
  output logic writes_done,
  output logic beat_pending
);

  typedef enum logic [1:0] {
    SESSION_IDLE,
    SESSION_WEIGHT,
    SESSION_GRAM,
    SESSION_DROP
  } session_t;

  // beat buffer
  logic [WORD_BITS-1:0] buffer_data [2];
  logic [LD_ADDR_BITS-1:0] buffer_addr [2];
  logic buffer_last [2];
  logic write_pointer;
  logic [1:0] slot_open;
  logic closing;
  logic read_pointer;
  logic [1:0] count;

  logic push;
  logic pop;
  logic [1:0] count_next;
  logic [1:0] count_kept;
  logic ready_after_push;
  logic ready_without_push;

  // head of the buffer
  logic [WORD_BITS-1:0] head_data;
  logic [LD_ADDR_BITS-1:0] head_addr;
  logic head_last;
  logic head_is_gram;
  logic [1:0] head_partition;
  logic head_credit_ok;

  // credits and drain state
  logic [3:0] credit [4];
  logic [3:0] credit_return;
  logic [3:0] drained;
  logic [3:0] credit_full;

  session_t session;
  logic dispatch_weight;
  logic dispatch_gram;

  assign push = ld_valid & ld_ready;
  assign head_data = buffer_data[read_pointer];
  assign head_addr = buffer_addr[read_pointer];
  assign head_last = buffer_last[read_pointer];
  assign head_is_gram = head_addr[12];
  assign head_partition = head_addr[11:10];

  always_comb begin
    head_credit_ok = 1'b0;
    for (int partition = 0; partition < 4; partition++) begin
      if (head_partition == 2'(partition) && credit[partition] != 4'd0) begin
        head_credit_ok = 1'b1;
      end
    end
  end

  // a dropped beat needs no credit
  always_comb begin
    pop = 1'b0;
    if (count != 2'd0 && dispatch_allow) begin
      if (session == SESSION_DROP || head_is_gram || head_credit_ok) begin
        pop = 1'b1;
      end
    end
  end

  assign dispatch_weight = pop & (session != SESSION_DROP) & ~head_is_gram;
  assign dispatch_gram = pop & (session != SESSION_DROP) & head_is_gram;
  assign count_kept = count - 2'(pop);
  assign count_next = count_kept + 2'(push);

  // ld_valid and ld_last arrive late from the port, so they only select between precomputed outcomes.
  // From a taken ld_last until that beat leaves the buffer, closing holds ld_ready low, and the
  // controller's swap state holds it from then on.
  assign ready_after_push = accept_allow & ~closing & (count_kept == 2'd0);
  assign ready_without_push = accept_allow & ~closing & (count_kept <= 2'd1);

  // Port registers. The slot under the write pointer is free whenever ld_ready is high, so it takes
  // the port in every such clock and ld_valid moves only the pointer. The enable then comes from a
  // register and not from the port.
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (slot_open[slot]) begin
        buffer_data[slot] <= ld_data;
        buffer_addr[slot] <= ld_addr;
        buffer_last[slot] <= ld_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
      slot_open <= 2'b00;
      closing <= 1'b0;
    end else begin
      if (push && ld_last) begin
        closing <= 1'b1;
      end else if (pop && head_last) begin
        closing <= 1'b0;
      end
      if (push) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
      if (push && ld_last) begin
        slot_open <= 2'b00;
      end else if (push) begin
        slot_open[0] <= ready_after_push & write_pointer;
        slot_open[1] <= ready_after_push & ~write_pointer;
      end else begin
        slot_open[0] <= ready_without_push & ~write_pointer;
        slot_open[1] <= ready_without_push & write_pointer;
      end
    end
  end

  // port ready, off from the moment the core reset is asserted
  always_ff @(posedge clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      ld_ready <= 1'b0;
    end else if (rst) begin
      ld_ready <= 1'b0;
    end else if (push && ld_last) begin
      ld_ready <= 1'b0;
    end else if (push) begin
      ld_ready <= ready_after_push;
    end else begin
      ld_ready <= ready_without_push;
    end
  end

  // weight dispatch
  always_ff @(posedge clk) begin
    if (rst) begin
      part_ld_valid <= 4'd0;
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        part_ld_valid[partition] <= dispatch_weight & (head_partition == 2'(partition));
      end
    end
  end

  // the data follows the head of the buffer, and part_ld_valid marks the clocks that count
  always_ff @(posedge clk) begin
    part_ld_group <= head_addr[9:3];
    part_ld_chain <= head_addr[2:0];
    part_ld_data <= head_data;
  end

  // gram write
  always_ff @(posedge clk) begin
    if (rst) begin
      gram_write <= 1'b0;
    end else begin
      gram_write <= dispatch_gram;
    end
  end

  always_ff @(posedge clk) begin
    gram_row <= head_addr[7:0];
    gram_data <= head_data;
  end

  // credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 4'd0;
      drained <= 4'd0;
    end else begin
      credit_return <= part_ld_credit;
      drained <= part_ld_drained;
    end
  end

  always_ff @(posedge clk) begin
    for (int partition = 0; partition < 4; partition++) begin
      if (rst) begin
        credit[partition] <= 4'(LD_CREDITS);
      end else begin
        credit[partition] <= credit[partition] + 4'(credit_return[partition]) - 4'(dispatch_weight & (head_partition == 2'(partition)));
      end
    end
  end

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      credit_full[partition] = (credit[partition] == 4'(LD_CREDITS));
    end
  end

  assign writes_done = (&credit_full) & (&drained) & ~gram_write & ~(|part_ld_valid);
  assign beat_pending = (count != 2'd0);

  // session
  always_ff @(posedge clk) begin
    if (rst) begin
      session <= SESSION_IDLE;
    end else begin
      if (abort && session == SESSION_WEIGHT) begin
        session <= SESSION_DROP;
      end else if (pop) begin
        if (head_last) begin
          session <= SESSION_IDLE;
        end else if (session == SESSION_DROP) begin
          session <= SESSION_DROP;
        end else if (head_is_gram || session == SESSION_GRAM) begin
          session <= SESSION_GRAM;
        end else begin
          session <= SESSION_WEIGHT;
        end
      end
    end
  end

  // the controller arms the swap in the same clock, so no later beat is dispatched before it
  assign commit = pop & head_last & (session != SESSION_DROP);
  assign session_weight = (session == SESSION_WEIGHT);
  assign session_gram = (session == SESSION_GRAM);

endmodule
