`timescale 1ns/1ps

module ulc_tb;

  import ulc_pkg::*;

  localparam int SETS = 24;
  localparam int WORDS = 4 * GROUPS * CHAINS_PER_PART;
  localparam int NO_SET = -2;
  localparam int UNCHECKED = -1;
  localparam int NEVER = 1 << 30;
  localparam int CARRIER = 3276;
  localparam int SWAP_GUARD = 80;
  localparam int DOWNDATE_LIMIT = 21612;
  localparam int DOWNDATE_SECOND_LIMIT = 43224;

  // lane patterns
  localparam int FULL_RATE = 0;
  localparam int BINS = 1;
  localparam int RANDOM_GAPS = 2;
  localparam int ALTERNATE = 3;
  localparam int BURSTS = 4;

  // fault kinds
  localparam int KIND_DEAD = 0;
  localparam int KIND_SATURATED = 1;
  localparam int KIND_ABORTED = 2;
  localparam int KIND_REQUEUED = 3;

  // ring registers
  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_VERSION = 7'h01;
  localparam logic [6:0] REG_THR_POWER = 7'h04;
  localparam logic [6:0] REG_THR_CLIP = 7'h08;
  localparam logic [6:0] REG_EXCL_MASK = 7'h0C;
  localparam logic [6:0] REG_CONTROL = 7'h10;
  localparam logic [6:0] REG_STATUS = 7'h11;
  localparam logic [6:0] REG_FAULT_COUNT = 7'h12;
  localparam logic [6:0] REG_LAST_FAULT = 7'h13;

  // thresholds used by the runs
  localparam logic [31:0] THR_DEAD = 32'h0001_0000;
  localparam logic [31:0] THR_WEAK_FLAGGED = 32'd30000;
  localparam logic [31:0] THR_WEAK_PASSED = 32'd20000;
  // A lone full-scale sample gives 524,032 after the shift, a symbol of 96 normal samples about 4,300,000.
  localparam logic [31:0] THR_DEAD_AND_CLIPPED = 32'h0010_0000;

  // clocks and resets
  logic clk;
  logic ring_clk;
  logic sample_clk;
  logic bench_clk;
  logic ring_sample_clk;
  logic ring_bench_clk;
  logic rst_n;
  logic ring_rst_n;
  real period_ns;
  real ring_phase_ns;
  longint cycle;
  longint ring_cycle;

  // ports
  logic [23:0] rx_tdata [4];
  logic rx_tvalid [4];
  logic rx_tlast [4];
  logic rx_tready [4];
  logic [127:0] ld_data;
  logic [12:0] ld_addr;
  logic ld_last;
  logic ld_valid;
  logic ld_ready;
  logic [127:0] out_tdata;
  logic out_tvalid;
  logic out_tlast;
  logic out_tready;
  logic fault_valid;
  logic [4:0] fault_chain;
  logic [1:0] fault_kind;
  logic fault_done;
  logic [7:0] ring_in_data;
  logic ring_in_valid;
  logic [7:0] ring_out_data;
  logic ring_out_valid;
  logic scan_en;
  logic scan_mode;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // values the bench drives, applied to the ports at the drive point
  logic [23:0] drive_rx_tdata [4];
  logic drive_rx_tvalid [4];
  logic drive_rx_tlast [4];
  logic [127:0] drive_ld_data;
  logic [12:0] drive_ld_addr;
  logic drive_ld_last;
  logic drive_ld_valid;
  logic drive_out_tready;
  logic [7:0] drive_ring_in_data;
  logic drive_ring_in_valid;

  ulc_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .rx0_tdata(rx_tdata[0]),
    .rx0_tvalid(rx_tvalid[0]),
    .rx0_tlast(rx_tlast[0]),
    .rx0_tready(rx_tready[0]),
    .rx1_tdata(rx_tdata[1]),
    .rx1_tvalid(rx_tvalid[1]),
    .rx1_tlast(rx_tlast[1]),
    .rx1_tready(rx_tready[1]),
    .rx2_tdata(rx_tdata[2]),
    .rx2_tvalid(rx_tvalid[2]),
    .rx2_tlast(rx_tlast[2]),
    .rx2_tready(rx_tready[2]),
    .rx3_tdata(rx_tdata[3]),
    .rx3_tvalid(rx_tvalid[3]),
    .rx3_tlast(rx_tlast[3]),
    .rx3_tready(rx_tready[3]),
    .ld_data(ld_data),
    .ld_addr(ld_addr),
    .ld_last(ld_last),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .out_tdata(out_tdata),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_tready(out_tready),
    .fault_valid(fault_valid),
    .fault_chain(fault_chain),
    .fault_kind(fault_kind),
    .fault_done(fault_done),
    .ring_in_data(ring_in_data),
    .ring_in_valid(ring_in_valid),
    .ring_out_data(ring_out_data),
    .ring_out_valid(ring_out_valid),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int seed;
  int errors;
  int error_limit;
  int words_checked;
  int words_unchecked;
  int swaps_seen;
  longint watchdog_cycles;
  longint unsigned random_state;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%0d] %s", cycle, message);
    if (errors >= error_limit) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // random numbers
  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // fixed-point helpers
  function automatic longint round_shift(longint value, int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // weight and Gram sets
  logic [127:0] weight_sets [SETS][WORDS];
  logic [127:0] gram_sets [SETS][GRAM_ROWS];
  string set_names [SETS];
  logic [127:0] read_buffer [WORDS];
  logic [127:0] gram_buffer [GRAM_ROWS];

  function automatic int weight_index(int part, int group, int chain);
    return part * GROUPS * CHAINS_PER_PART + group * CHAINS_PER_PART + chain;
  endfunction

  function automatic bit file_exists(string name);
    int handle;
    handle = $fopen(name, "r");
    if (handle == 0) begin
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic read_weight_file(int set, string name);
    if (!file_exists(name)) begin
      fail($sformatf("vector file %s is missing", name));
      return;
    end
    for (int i = 0; i < WORDS; i++) begin
      read_buffer[i] = {128{1'b1}};
    end
    read_buffer[WORDS-1] = {4{32'hDEAD_BEEF}};
    $readmemh(name, read_buffer);
    if (read_buffer[WORDS-1] == {4{32'hDEAD_BEEF}}) begin
      fail($sformatf("vector file %s is short", name));
    end
    for (int i = 0; i < WORDS; i++) begin
      weight_sets[set][i] = read_buffer[i];
    end
    set_names[set] = name;
  endtask

  task automatic read_gram_file(int set, string name);
    if (!file_exists(name)) begin
      fail($sformatf("vector file %s is missing", name));
      return;
    end
    gram_buffer[GRAM_ROWS-1] = {4{32'hDEAD_BEEF}};
    $readmemh(name, gram_buffer);
    if (gram_buffer[GRAM_ROWS-1] == {4{32'hDEAD_BEEF}}) begin
      fail($sformatf("vector file %s is short", name));
    end
    for (int i = 0; i < GRAM_ROWS; i++) begin
      gram_sets[set][i] = gram_buffer[i];
    end
  endtask

  // Random words span every magnitude so that both saturation stages are reached.
  task automatic make_random_set(int set);
    int shift;
    for (int i = 0; i < WORDS; i++) begin
      logic [127:0] word;
      shift = random_below(8);
      for (int field = 0; field < 8; field++) begin
        longint value;
        value = longint'($signed(16'(random64()))) >>> shift;
        word[16*field +: 16] = 16'(value);
      end
      weight_sets[set][i] = word;
    end
    for (int i = 0; i < GRAM_ROWS; i++) begin
      gram_sets[set][i] = {random64(), random64()};
    end
    set_names[set] = $sformatf("random set %0d", set);
  endtask

  // expected output word
  function automatic logic [127:0] expected_word(int set, int group, logic [767:0] samples);
    longint partial_re [4][4];
    longint partial_im [4][4];
    logic [127:0] word;
    for (int part = 0; part < 4; part++) begin
      for (int layer = 0; layer < 4; layer++) begin
        longint acc_re;
        longint acc_im;
        acc_re = 0;
        acc_im = 0;
        for (int chain = 0; chain < 8; chain++) begin
          logic [127:0] weight;
          logic [23:0] sample;
          longint vr;
          longint vi;
          longint xr;
          longint xi;
          weight = weight_sets[set][weight_index(part, group, chain)];
          sample = samples[24 * (8 * part + chain) +: 24];
          vr = longint'($signed(weight[32 * layer +: 16]));
          vi = longint'($signed(weight[32 * layer + 16 +: 16]));
          xr = longint'($signed(sample[11:0]));
          xi = longint'($signed(sample[23:12]));
          acc_re += vr * xr - vi * xi;
          acc_im += vr * xi + vi * xr;
        end
        partial_re[part][layer] = saturate(round_shift(acc_re, 8), PSUM_BITS);
        partial_im[part][layer] = saturate(round_shift(acc_im, 8), PSUM_BITS);
      end
    end
    for (int layer = 0; layer < 4; layer++) begin
      longint sw_re;
      longint sw_im;
      longint se_re;
      longint se_im;
      sw_re = saturate(partial_re[1][layer] + partial_re[0][layer], PSUM_BITS);
      sw_im = saturate(partial_im[1][layer] + partial_im[0][layer], PSUM_BITS);
      se_re = saturate(partial_re[3][layer] + partial_re[2][layer], PSUM_BITS);
      se_im = saturate(partial_im[3][layer] + partial_im[2][layer], PSUM_BITS);
      word[32 * layer +: 16] = 16'(saturate(round_shift(sw_re + se_re, 7), OUT_BITS));
      word[32 * layer + 16 +: 16] = 16'(saturate(round_shift(sw_im + se_im, 7), OUT_BITS));
    end
    return word;
  endfunction

  // ---------------------------------------------------------------------------
  // downdate from the specification, section The downdate

  int exponent_count [15];
  int group_exponent [GROUPS];

  function automatic longint field_of(logic [127:0] word, int index);
    return longint'($signed(word[16 * index +: 16]));
  endfunction

  // Removes chain `failed` from every group: the words of set `from` become set `to`, and the Gram rows of
  // set `gram` are reduced in place, so a second downdate works on the reduced matrices.
  function automatic void downdate_set(int from, int to, int gram, int failed);
    // stored upper entries (k, l): row offset and field of the real part, the imaginary part follows
    int upper_k [6] = '{0, 0, 0, 1, 1, 2};
    int upper_l [6] = '{1, 2, 3, 2, 3, 3};
    int upper_row [6] = '{0, 0, 1, 1, 1, 1};
    int upper_field [6] = '{4, 6, 0, 2, 4, 6};
    for (int group = 0; group < GROUPS; group++) begin
      longint gram_re [4][4];
      longint gram_im [4][4];
      longint v_re [4];
      longint v_im [4];
      longint a_re [4];
      longint a_im [4];
      longint b_re [4];
      longint b_im [4];
      longint p;
      longint alpha;
      longint normalized;
      longint m;
      int exponent;
      logic [127:0] rows [2];
      logic [127:0] failed_word;

      // Gram matrix, Hermitian from its stored upper half
      rows[0] = gram_sets[gram][2 * group];
      rows[1] = gram_sets[gram][2 * group + 1];
      for (int l = 0; l < 4; l++) begin
        gram_re[l][l] = field_of(rows[0], l);
        gram_im[l][l] = 0;
      end
      for (int entry = 0; entry < 6; entry++) begin
        int k;
        int l;
        k = upper_k[entry];
        l = upper_l[entry];
        gram_re[k][l] = field_of(rows[upper_row[entry]], upper_field[entry]);
        gram_im[k][l] = field_of(rows[upper_row[entry]], upper_field[entry] + 1);
        gram_re[l][k] = gram_re[k][l];
        gram_im[l][k] = -gram_im[k][l];
      end

      // a = Gs conj(v_f), p, alpha, exponent, reciprocal, b
      failed_word = weight_sets[from][weight_index(failed / 8, group, failed % 8)];
      for (int l = 0; l < 4; l++) begin
        v_re[l] = field_of(failed_word, 2 * l);
        v_im[l] = field_of(failed_word, 2 * l + 1);
      end
      p = 0;
      for (int l = 0; l < 4; l++) begin
        longint exact_re;
        longint exact_im;
        exact_re = 0;
        exact_im = 0;
        for (int k = 0; k < 4; k++) begin
          exact_re += gram_re[l][k] * v_re[k] + gram_im[l][k] * v_im[k];
          exact_im += gram_im[l][k] * v_re[k] - gram_re[l][k] * v_im[k];
        end
        a_re[l] = saturate(round_shift(exact_re, 12), 16);
        a_im[l] = saturate(round_shift(exact_im, 12), 16);
        p += v_re[l] * a_re[l] - v_im[l] * a_im[l];
      end
      alpha = (longint'(1) << 27) - p;
      if (alpha < (longint'(1) << 13)) begin
        alpha = longint'(1) << 13;
      end
      if (alpha > (longint'(1) << 27)) begin
        alpha = longint'(1) << 27;
      end
      exponent = 0;
      while ((alpha << exponent) <= (longint'(1) << 26)) begin
        exponent++;
      end
      exponent_count[exponent]++;
      group_exponent[group] = exponent;
      normalized = alpha << exponent;
      m = (longint'(1) << 41) / normalized;
      for (int l = 0; l < 4; l++) begin
        b_re[l] = saturate(round_shift(v_re[l] * m, 15), 16);
        b_im[l] = saturate(round_shift(v_im[l] * m, 15), 16);
      end

      // Gram update of the stored entries, real part only on the diagonal
      for (int l = 0; l < 4; l++) begin
        longint outer;
        outer = a_re[l] * a_re[l] + a_im[l] * a_im[l];
        rows[0][16 * l +: 16] = 16'(saturate(gram_re[l][l] - round_shift(outer, 15), 16));
      end
      for (int entry = 0; entry < 6; entry++) begin
        int k;
        int l;
        longint outer_re;
        longint outer_im;
        longint new_re;
        longint new_im;
        k = upper_k[entry];
        l = upper_l[entry];
        outer_re = a_re[k] * a_re[l] + a_im[k] * a_im[l];
        outer_im = a_im[k] * a_re[l] - a_re[k] * a_im[l];
        new_re = saturate(gram_re[k][l] - round_shift(outer_re, 15), 16);
        new_im = saturate(gram_im[k][l] - round_shift(outer_im, 15), 16);
        rows[upper_row[entry]][16 * upper_field[entry] +: 16] = 16'(new_re);
        rows[upper_row[entry]][16 * (upper_field[entry] + 1) +: 16] = 16'(new_im);
      end
      gram_sets[gram][2 * group] = rows[0];
      gram_sets[gram][2 * group + 1] = rows[1];

      // every chain of the group: v' = v + round(c b, 14 - exponent), chain f written as zero
      for (int chain = 0; chain < 32; chain++) begin
        logic [127:0] word;
        logic [127:0] updated;
        longint c_re;
        longint c_im;
        word = weight_sets[from][weight_index(chain / 8, group, chain % 8)];
        c_re = 0;
        c_im = 0;
        for (int l = 0; l < 4; l++) begin
          c_re += field_of(word, 2 * l) * a_re[l] - field_of(word, 2 * l + 1) * a_im[l];
          c_im += field_of(word, 2 * l) * a_im[l] + field_of(word, 2 * l + 1) * a_re[l];
        end
        c_re = saturate(round_shift(c_re, 12), 16);
        c_im = saturate(round_shift(c_im, 12), 16);
        for (int l = 0; l < 4; l++) begin
          longint d_re;
          longint d_im;
          d_re = c_re * b_re[l] - c_im * b_im[l];
          d_im = c_re * b_im[l] + c_im * b_re[l];
          updated[32 * l +: 16] = 16'(saturate(field_of(word, 2 * l) + round_shift(d_re, 14 - exponent), 16));
          updated[32 * l + 16 +: 16] = 16'(saturate(field_of(word, 2 * l + 1) + round_shift(d_im, 14 - exponent), 16));
        end
        weight_sets[to][weight_index(chain / 8, group, chain % 8)] = chain == failed ? '0 : updated;
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // clocks

  // Each clock period of the bench has three points. At sample_clk, a quarter period before the DUT's
  // rising edge, the monitors read every port. At bench_clk, an eighth of a period later, the drivers
  // and runs act on what the monitors saw. When bench_clk falls, a quarter period after the DUT's edge,
  // the driven values reach the ports. No port changes at an edge of its clock and no bench process
  // depends on event order within a time step, in RTL or in a netlist. ring_clk works the same way.
  initial begin
    clk = 1'b0;
    sample_clk = 1'b0;
    bench_clk = 1'b0;
    cycle = 0;
    period_ns = 0.9042;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 4.0);
      cycle++;
      sample_clk = 1'b1;
      #(period_ns / 8.0);
      bench_clk = 1'b1;
      #(period_ns / 8.0);
      clk = 1'b1;
      #(period_ns / 4.0);
      sample_clk = 1'b0;
      bench_clk = 1'b0;
      #(period_ns / 4.0);
      clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    ring_sample_clk = 1'b0;
    ring_bench_clk = 1'b0;
    ring_cycle = 0;
    ring_phase_ns = 1.3;
    #(ring_phase_ns);
    forever begin
      ring_cycle++;
      ring_sample_clk = 1'b1;
      #1.25;
      ring_bench_clk = 1'b1;
      #1.25;
      ring_clk = 1'b1;
      #2.5;
      ring_sample_clk = 1'b0;
      ring_bench_clk = 1'b0;
      #2.5;
      ring_clk = 1'b0;
      #2.5;
    end
  end

  // drive point
  always @(negedge bench_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      rx_tdata[lane] = drive_rx_tdata[lane];
      rx_tvalid[lane] = drive_rx_tvalid[lane];
      rx_tlast[lane] = drive_rx_tlast[lane];
    end
    ld_data = drive_ld_data;
    ld_addr = drive_ld_addr;
    ld_last = drive_ld_last;
    ld_valid = drive_ld_valid;
    out_tready = drive_out_tready;
  end

  always @(negedge ring_bench_clk) begin
    ring_in_data = drive_ring_in_data;
    ring_in_valid = drive_ring_in_valid;
  end

  task automatic clocks(int count);
    repeat (count) @(posedge bench_clk);
  endtask

  task automatic ring_clocks(int count);
    repeat (count) @(posedge ring_bench_clk);
  endtask

  // ---------------------------------------------------------------------------
  // resets
  // Checks start only once a reset has acted: outputs before it are random.

  bit core_checks_on;
  bit ring_checks_on;
  int core_reset_clocks;
  int ring_reset_edges;
  longint core_release_cycle;
  longint ring_release_cycle;
  int core_resets;
  int ring_resets;

  always @(posedge sample_clk) begin
    if (!rst_n) begin
      core_reset_clocks <= core_reset_clocks + 1;
    end else begin
      core_reset_clocks <= 0;
    end
  end

  // ports quiet in reset
  always @(posedge sample_clk) begin
    if (core_reset_clocks >= 16) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rx_tready[lane] !== 1'b0) begin
          fail($sformatf("rx%0d_tready not low in core reset", lane));
        end
      end
      if (ld_ready !== 1'b0) begin
        fail("ld_ready not low in core reset");
      end
      if (out_tvalid !== 1'b0) begin
        fail("out_tvalid not low in core reset");
      end
      if (fault_valid !== 1'b0 || fault_done !== 1'b0) begin
        fail("fault report not quiet in core reset");
      end
    end
  end

  // ring_out_valid as the next node takes it, 10 ps before each ring_clk edge, so that a ring reset that
  // falls anywhere in a ring cycle is judged from the first edge after it
  always @(posedge ring_bench_clk) begin
    #1.24;
    if (ring_rst_n === 1'b0) begin
      ring_reset_edges++;
      if (ring_resets != 0 && ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid high at ring_clk edge %0d of a ring reset", ring_reset_edges));
      end
    end else begin
      ring_reset_edges = 0;
    end
  end

  // Each reset edge lands at the next drive point of its own clock, and a reset lasts at least
  // length_ns from the edge that asserted it.
  task automatic core_reset_assert();
    @(negedge bench_clk);
    core_checks_on = 0;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge bench_clk);
    rst_n = 1'b1;
    model_core_reset();
    core_release_cycle = cycle;
    core_resets++;
    core_checks_on = 1;
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_bench_clk);
    ring_checks_on = 0;
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_bench_clk);
    ring_rst_n = 1'b1;
    model_ring_reset();
    ring_release_cycle = ring_cycle;
    ring_resets++;
    ring_checks_on = 1;
  endtask

  task automatic core_reset_hold(real length_ns);
    repeat ($rtoi($ceil(length_ns / period_ns)) - 1) @(negedge bench_clk);
    core_reset_release();
  endtask

  task automatic ring_reset_hold(real length_ns);
    repeat ($rtoi($ceil(length_ns / 10.0)) - 1) @(negedge ring_bench_clk);
    ring_reset_release();
  endtask

  task automatic core_reset(real length_ns);
    core_reset_assert();
    core_reset_hold(length_ns);
  endtask

  task automatic ring_reset(real length_ns);
    ring_reset_assert();
    ring_reset_hold(length_ns);
  endtask

  task automatic both_resets(real length_ns);
    fork
      core_reset(length_ns);
      ring_reset(length_ns);
    join
  endtask

  // ---------------------------------------------------------------------------
  // lanes: drivers

  typedef struct {
    int subcarriers;
    int pattern;
    int gap;
    logic [31:0] dead;
    logic [31:0] clipped;
    logic [31:0] low_power;
    logic [31:0] late_burst;
    logic [31:0] full_scale;
    logic [31:0] most_negative;
    int clip_samples;
    bit model_stream;
  } symbol_command_t;

  symbol_command_t lane_commands [4][$];
  bit lane_busy [4];
  int lane_progress [4];
  logic [31:0] dead_chains;
  logic [31:0] clipped_chains;
  logic [31:0] weak_chains;
  logic [31:0] late_chains;
  logic [31:0] full_scale_chains;
  logic [31:0] most_negative_chains;
  int clipped_samples;
  int weak_amplitude;
  int lane_gap_percent;
  longint lane_samples_sent;
  longint lane_sent [4];
  longint lane_skip_at [4];

  // A lane is held before sample lane_hold_sample of its symbol lane_hold_symbol, counted from the
  // bench's start, until the run sets lane_hold_symbol to -1.
  int lane_symbols_begun [4];
  int lane_hold_symbol [4];
  int lane_hold_sample [4];
  bit lane_parked [4];

  function automatic logic [11:0] normal_component();
    int value;
    value = random_range(-600, 600) + random_range(-600, 600) + random_range(-600, 600);
    return 12'(value);
  endfunction

  logic [23:0] model_stream [4][768];

  function automatic logic [23:0] make_sample(int chain, int subcarrier, symbol_command_t command);
    logic [11:0] i_part;
    logic [11:0] q_part;
    if (command.model_stream) begin
      return model_stream[chain / 8][8 * subcarrier + chain % 8];
    end
    if (command.most_negative[chain]) begin
      return {12'h800, 12'h800};
    end
    if (command.full_scale[chain]) begin
      // one sign on every chain of a subcarrier, so that the layers add up past full scale
      i_part = (subcarrier * 7) % 5 < 2 ? 12'h800 : 12'h7FF;
      q_part = (subcarrier * 3) % 4 == 0 ? 12'h800 : 12'h7FF;
    end else if (command.late_burst[chain]) begin
      // silent until the symbol's last subcarrier, then at full scale
      i_part = subcarrier == command.subcarriers - 1 ? 12'h7FF : 12'h000;
      q_part = subcarrier == command.subcarriers - 1 ? 12'h800 : 12'h000;
    end else if (command.dead[chain]) begin
      i_part = 12'(random_range(-1, 1));
      q_part = 12'(random_range(-1, 1));
    end else if (command.low_power[chain]) begin
      i_part = random_below(2) != 0 ? 12'(weak_amplitude) : 12'(-weak_amplitude);
      q_part = random_below(2) != 0 ? 12'(weak_amplitude) : 12'(-weak_amplitude);
    end else if (command.clipped[chain] && command.clip_samples != 0) begin
      // I at full scale in the first clip_samples subcarriers only
      i_part = subcarrier < command.clip_samples ? 12'h7FF : normal_component();
      q_part = normal_component();
    end else if (command.clipped[chain] && random_below(2) != 0) begin
      i_part = random_below(2) != 0 ? 12'h7FF : 12'h800;
      q_part = normal_component();
    end else begin
      i_part = normal_component();
      q_part = normal_component();
    end
    return {q_part, i_part};
  endfunction

  task automatic lane_driver(int lane);
    symbol_command_t command;
    int burst_left;
    burst_left = 0;
    forever begin
      while (lane_commands[lane].size() == 0) begin
        lane_busy[lane] = 0;
        @(posedge bench_clk);
      end
      lane_busy[lane] = 1;
      command = lane_commands[lane].pop_front();
      lane_symbols_begun[lane]++;
      repeat (command.gap) @(posedge bench_clk);
      for (int subcarrier = 0; subcarrier < command.subcarriers; subcarrier++) begin
        lane_progress[lane] = subcarrier;
        for (int chain = 0; chain < 8; chain++) begin
          int idle;
          while (lane_hold_symbol[lane] == lane_symbols_begun[lane] - 1
                 && lane_hold_sample[lane] == 8 * subcarrier + chain) begin
            drive_rx_tvalid[lane] <= 1'b0;
            lane_parked[lane] = 1;
            @(posedge bench_clk);
          end
          lane_parked[lane] = 0;
          idle = 0;
          if (command.pattern == BINS && chain == 0 && subcarrier != 0) begin
            idle = 1;
          end else if (command.pattern == RANDOM_GAPS && random_below(100) < lane_gap_percent) begin
            idle = random_range(1, 4);
          end else if (command.pattern == ALTERNATE && !(subcarrier == 0 && chain == 0)) begin
            idle = 1;
          end else if (command.pattern == BURSTS) begin
            if (burst_left == 0) begin
              burst_left = random_range(1, 24);
              idle = random_range(1, 12);
            end
            burst_left--;
          end
          // broken input for the checks' own test, a sample never sent
          if (lane_skip_at[lane] == lane_sent[lane]) begin
            lane_skip_at[lane] = -1;
            lane_sent[lane]++;
            continue;
          end
          if (idle != 0) begin
            drive_rx_tvalid[lane] <= 1'b0;
            repeat (idle) @(posedge bench_clk);
          end
          drive_rx_tdata[lane] <= make_sample(8 * lane + chain, subcarrier, command);
          drive_rx_tlast[lane] <= (subcarrier == command.subcarriers - 1) && (chain == 7);
          drive_rx_tvalid[lane] <= 1'b1;
          do begin
            @(posedge bench_clk);
          end while (rx_tready[lane] !== 1'b1);
          lane_samples_sent++;
          lane_sent[lane]++;
        end
      end
      drive_rx_tvalid[lane] <= 1'b0;
      drive_rx_tlast[lane] <= 1'b0;
    end
  endtask

  task automatic queue_symbols(int count, int subcarriers, int pattern, int gap);
    symbol_command_t command;
    command.subcarriers = subcarriers;
    command.pattern = pattern;
    command.gap = gap;
    command.dead = dead_chains;
    command.clipped = clipped_chains;
    command.low_power = weak_chains;
    command.late_burst = late_chains;
    command.full_scale = full_scale_chains;
    command.most_negative = most_negative_chains;
    command.clip_samples = clipped_samples;
    command.model_stream = 0;
    for (int index = 0; index < count; index++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_commands[lane].push_back(command);
      end
    end
  endtask

  // the model's 96-subcarrier stream, whose last subcarriers are at full scale
  task automatic queue_model_symbol(int pattern, int gap);
    symbol_command_t command;
    command.subcarriers = 96;
    command.pattern = pattern;
    command.gap = gap;
    command.dead = '0;
    command.clipped = '0;
    command.low_power = '0;
    command.late_burst = '0;
    command.full_scale = '0;
    command.most_negative = '0;
    command.clip_samples = 0;
    command.model_stream = 1;
    for (int lane = 0; lane < 4; lane++) begin
      lane_commands[lane].push_back(command);
    end
  endtask

  function automatic bit lanes_idle();
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_busy[lane] || lane_commands[lane].size() != 0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  task automatic wait_lanes_idle(int limit);
    longint start;
    start = cycle;
    @(posedge bench_clk);
    while (!lanes_idle()) begin
      @(posedge bench_clk);
      if (cycle - start > limit) begin
        fail("lanes did not finish their symbols (stuck rxN_tready?)");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // lanes: monitor and the joined subcarrier stream

  typedef struct packed {
    logic [767:0] samples;
    int group;
    int symbol;
    logic last;
    longint ready;
  } subcarrier_t;

  // alignment after a core reset: drop through a tlast, then wait for all four lanes
  localparam int DROPPING = 0;
  localparam int KEEPING = 1;
  localparam int REDROPPING = 2;

  logic [24:0] lane_queue [4][$];
  longint lane_queue_cycle [4][$];
  int lane_state [4];
  int lane_dropped [4];
  bit lanes_aligned;
  logic [3:0] lanes_redropped;
  bit realign_broken;
  bit lane_at_start [4];
  int lane_symbols_started [4];
  int lane_samples_in_symbol [4];
  longint lane_tlast_cycle [4];
  longint lane_first_cycle [4];
  longint lane_first_cycles [4][$];
  int old_symbols_history [256];
  subcarrier_t expected_queue [$];
  int join_subcarrier;
  int join_symbol;
  int joined_subcarriers;

  function automatic void keep_sample(int lane, logic [24:0] entry);
    if (lane_at_start[lane]) begin
      lane_symbols_started[lane]++;
      lane_first_cycle[lane] = cycle;
      lane_first_cycles[lane].push_back(cycle);
      lane_samples_in_symbol[lane] = 0;
      lane_at_start[lane] = 0;
    end
    lane_samples_in_symbol[lane]++;
    lane_queue[lane].push_back(entry);
    lane_queue_cycle[lane].push_back(cycle);
    if (entry[24]) begin
      lane_at_start[lane] = 1;
      lane_tlast_cycle[lane] = cycle;
    end
  endfunction

  // A lane that dropped more than 16 samples fewer than another drops through one more tlast.
  // realign_broken leaves such a lane where it is, a wrong expectation for the checks' own test.
  function automatic void align_lanes();
    int most;
    most = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_dropped[lane] > most) begin
        most = lane_dropped[lane];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_dropped[lane] < most - 16) begin
        bit found;
        found = 0;
        lanes_redropped[lane] = 1'b1;
        note($sformatf("lane %0d dropped %0d samples against %0d and drops one more symbol", lane,
                       lane_dropped[lane], most));
        if (realign_broken) begin
          continue;
        end
        while (lane_queue[lane].size() != 0 && !found) begin
          logic [24:0] entry;
          entry = lane_queue[lane].pop_front();
          void'(lane_queue_cycle[lane].pop_front());
          found = entry[24];
        end
        lane_symbols_started[lane] = lane_queue[lane].size() != 0 ? 1 : 0;
        if (lane_first_cycles[lane].size() != 0) begin
          void'(lane_first_cycles[lane].pop_front());
        end
        if (!found) begin
          lane_state[lane] = REDROPPING;
          lane_symbols_started[lane] = 0;
          lane_at_start[lane] = 0;
        end
      end
    end
    lanes_aligned = 1;
  endfunction

  // symbols of which every lane has accepted 16 samples
  function automatic int symbols_with_16();
    int value;
    value = NEVER;
    for (int lane = 0; lane < 4; lane++) begin
      int count;
      count = lane_symbols_started[lane];
      if (!lane_at_start[lane] && lane_samples_in_symbol[lane] < 16 && count > 0) begin
        count--;
      end
      if (count < value) begin
        value = count;
      end
    end
    return value;
  endfunction

  always @(posedge sample_clk) begin
    old_symbols_history[cycle % 256] = symbols_with_16();
    if (core_checks_on) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (rx_tvalid[lane] === 1'b1 && rx_tready[lane] === 1'b1) begin
          if (lane_state[lane] == DROPPING) begin
            lane_dropped[lane]++;
            if (rx_tlast[lane]) begin
              lane_state[lane] = KEEPING;
              lane_at_start[lane] = 1;
            end
          end else if (lane_state[lane] == REDROPPING) begin
            if (rx_tlast[lane]) begin
              lane_state[lane] = KEEPING;
              lane_at_start[lane] = 1;
            end
          end else begin
            keep_sample(lane, {rx_tlast[lane], rx_tdata[lane]});
          end
        end
      end
      if (!lanes_aligned && lane_state[0] != DROPPING && lane_state[1] != DROPPING && lane_state[2] != DROPPING
          && lane_state[3] != DROPPING) begin
        align_lanes();
      end
      if (lanes_aligned) begin
        join_lanes();
      end
    end
  end

  function automatic void join_lanes();
    while (lanes_aligned && lane_queue[0].size() >= 8 && lane_queue[1].size() >= 8 && lane_queue[2].size() >= 8
           && lane_queue[3].size() >= 8) begin
      subcarrier_t item;
      logic [3:0] lasts;
      item.ready = 0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int chain = 0; chain < 8; chain++) begin
          logic [24:0] entry;
          longint accepted;
          entry = lane_queue[lane].pop_front();
          accepted = lane_queue_cycle[lane].pop_front();
          if (accepted > item.ready) begin
            item.ready = accepted;
          end
          item.samples[24 * (8 * lane + chain) +: 24] = entry[23:0];
          if (chain == 7) begin
            lasts[lane] = entry[24];
          end else if (entry[24]) begin
            fail($sformatf("bench lane %0d ended a symbol inside a subcarrier", lane));
          end
        end
      end
      if (lasts != 4'b0000 && lasts != 4'b1111) begin
        fail($sformatf("bench lanes out of step at a symbol end (tlast %b)", lasts));
      end
      if (join_subcarrier >= GROUPS * 48) begin
        fail("bench symbol longer than the weight bank");
      end
      item.group = join_subcarrier / 48;
      item.symbol = join_symbol;
      item.last = lasts[0];
      expected_queue.push_back(item);
      joined_subcarriers++;
      if (item.last) begin
        join_subcarrier = 0;
        join_symbol++;
      end else begin
        join_subcarrier++;
      end
    end
  endfunction

  function automatic int symbols_started_min();
    int value;
    value = lane_symbols_started[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_symbols_started[lane] < value) begin
        value = lane_symbols_started[lane];
      end
    end
    return value;
  endfunction

  function automatic int symbols_started_max();
    int value;
    value = lane_symbols_started[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_symbols_started[lane] > value) begin
        value = lane_symbols_started[lane];
      end
    end
    return value;
  endfunction

  function automatic longint last_tlast_cycle();
    longint value;
    value = lane_tlast_cycle[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_tlast_cycle[lane] > value) begin
        value = lane_tlast_cycle[lane];
      end
    end
    return value;
  endfunction

  function automatic longint last_first_cycle();
    longint value;
    value = lane_first_cycle[0];
    for (int lane = 1; lane < 4; lane++) begin
      if (lane_first_cycle[lane] > value) begin
        value = lane_first_cycle[lane];
      end
    end
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // live weight set
  // A swap lands at a symbol's first sample. Symbols from pending_may on may use either set, but a
  // whole symbol must match one of them; symbols from pending_must on must use the new one.

  int current_set;
  int pending_set;
  int pending_may;
  int pending_must;
  longint swap_cycle;
  int swap_symbol;

  int earliest_swap;

  // The point is the clock of the ld_last transfer, or of the last fault_done.
  task automatic expect_swap(int new_set, longint point);
    pending_set = new_set;
    pending_may = old_symbols_history[(point - 1) % 256];
    pending_must = NEVER;
    earliest_swap = NEVER;
    fork
      begin
        int armed_set;
        armed_set = new_set;
        while (cycle < point + 31) begin
          @(posedge bench_clk);
        end
        if (pending_set == armed_set) begin
          pending_must = symbols_started_max();
        end
      end
    join_none
  endtask

  function automatic void swap_now(int symbol);
    int first;
    note($sformatf("swap to %s at output symbol %0d", pending_set >= 0 ? set_names[pending_set] : "an unchecked set",
                   symbol));
    first = earliest_swap < symbol ? earliest_swap : symbol;
    check_ready_window(first);
    current_set = pending_set;
    pending_set = NO_SET;
    pending_may = NEVER;
    pending_must = NEVER;
    earliest_swap = NEVER;
    swaps_seen++;
    swap_cycle = cycle;
    swap_symbol = symbol;
  endfunction

  // ld_ready stays low from a commit or fault_done until 80 clocks after the first sample of the
  // swap's symbol was accepted on every lane; checked once the swap's symbol is known
  bit ready_watch;
  longint ready_watch_from;
  string ready_watch_reason;
  longint ready_high_cycles [$];
  bit ld_ready_history [256];

  function automatic void watch_ready(longint from, string reason);
    ready_watch = 1;
    ready_watch_from = from;
    ready_watch_reason = reason;
    ready_high_cycles.delete();
  endfunction

  function automatic longint symbol_first_cycle(int symbol);
    longint value;
    value = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (symbol >= lane_first_cycles[lane].size()) begin
        return 0;
      end
      if (lane_first_cycles[lane][symbol] > value) begin
        value = lane_first_cycles[lane][symbol];
      end
    end
    return value;
  endfunction

  function automatic void check_ready_window(int symbol);
    longint low_until;
    if (!ready_watch) begin
      return;
    end
    ready_watch = 0;
    low_until = symbol_first_cycle(symbol) + SWAP_GUARD;
    begin
      int count;
      longint first;
      count = 0;
      first = 0;
      foreach (ready_high_cycles[index]) begin
        if (ready_high_cycles[index] >= ready_watch_from && ready_high_cycles[index] < low_until) begin
          if (count == 0) begin
            first = ready_high_cycles[index];
          end
          count++;
        end
      end
      if (count != 0) begin
        fail($sformatf("ld_ready high in %0d clocks from %0d %s (low from %0d until %0d, swap at symbol %0d)", count,
                       first, ready_watch_reason, ready_watch_from, low_until, symbol));
      end
    end
  endfunction

  always @(posedge sample_clk) begin
    ld_ready_history[cycle % 256] = ld_ready === 1'b1;
    if (ready_watch && ld_ready === 1'b1 && ready_high_cycles.size() < 100000) begin
      ready_high_cycles.push_back(cycle);
    end
  end


  // ---------------------------------------------------------------------------
  // output: handshake rules and bit-exact words

  bit output_symbol_open;
  int output_block_count;
  longint ready_low_seen;
  bit output_either;
  bit output_old_matches;
  bit output_new_matches;
  string output_mismatch;
  bit output_stall_valid;
  logic [127:0] output_stall_data;
  logic output_stall_last;
  int out_ready_percent;
  longint output_word_cycles [$];
  int measure_symbol;
  int output_high_fields;
  int output_low_fields;
  bit verbose;

  always @(posedge sample_clk) begin
    if (core_checks_on && rst_n) begin
      if (output_stall_valid) begin
        if (out_tvalid !== 1'b1) begin
          fail("out_tvalid withdrawn while out_tready was low");
        end else if (out_tdata !== output_stall_data || out_tlast !== output_stall_last) begin
          fail("out_tdata or out_tlast changed while out_tready was low");
        end
      end
      output_stall_valid = (out_tvalid === 1'b1) && (out_tready !== 1'b1);
      output_stall_data = out_tdata;
      output_stall_last = out_tlast;
      if (out_tvalid === 1'b1 && out_tready === 1'b1) begin
        check_output_word(out_tdata, out_tlast);
      end
    end else begin
      output_stall_valid = 0;
    end
  end

  function automatic void check_output_word(logic [127:0] word, logic last);
    subcarrier_t item;
    logic [127:0] expected;
    if (expected_queue.size() == 0) begin
      fail($sformatf("output word %h with no subcarrier popped for it", word));
      return;
    end
    item = expected_queue.pop_front();
    if (item.symbol == measure_symbol) begin
      output_word_cycles.push_back(cycle);
    end
    if (output_block_count == NUM_CMAC - 1 && item.ready > ready_low_seen && cycle - item.ready > 160) begin
      fail($sformatf("block's last word %0d clocks after its last sample", cycle - item.ready));
    end
    output_block_count = item.last || output_block_count == NUM_CMAC - 1 ? 0 : output_block_count + 1;
    if (last !== item.last) begin
      fail($sformatf("out_tlast %b, expected %b (symbol %0d, group %0d)", last, item.last, item.symbol, item.group));
    end
    if (!output_symbol_open) begin
      output_symbol_open = 1;
      output_either = 0;
      if (pending_set != NO_SET && item.symbol >= pending_must) begin
        swap_now(item.symbol);
      end else if (pending_set != NO_SET && item.symbol >= pending_may) begin
        output_either = 1;
        output_old_matches = 1;
        output_new_matches = 1;
        output_mismatch = "";
      end
    end
    if (verbose) begin
      $display("[%0d] out %h symbol %0d group %0d samples %h", cycle, word, item.symbol, item.group, item.samples);
    end
    if (!output_either) begin
      if (current_set >= 0) begin
        expected = expected_word(current_set, item.group, item.samples);
        if (word !== expected) begin
          fail($sformatf("output symbol %0d group %0d: %h, expected %h from %s", item.symbol, item.group, word,
                         expected, set_names[current_set]));
          if (verbose) begin
            $display("samples %h", item.samples);
          end
        end
        for (int field = 0; field < 8; field++) begin
          output_high_fields += expected[16 * field +: 16] == 16'h7FFF ? 1 : 0;
          output_low_fields += expected[16 * field +: 16] == 16'h8000 ? 1 : 0;
        end
        words_checked++;
      end else begin
        words_unchecked++;
      end
    end else begin
      if (current_set >= 0 && output_old_matches) begin
        expected = expected_word(current_set, item.group, item.samples);
        if (word !== expected) begin
          output_old_matches = 0;
          if (output_mismatch == "") begin
            output_mismatch = $sformatf("group %0d: %h, old set gives %h", item.group, word, expected);
          end
        end
      end
      if (pending_set >= 0 && output_new_matches) begin
        expected = expected_word(pending_set, item.group, item.samples);
        if (word !== expected) begin
          output_new_matches = 0;
          if (output_mismatch == "") begin
            output_mismatch = $sformatf("group %0d: %h, new set gives %h", item.group, word, expected);
          end
        end
      end
      words_checked++;
    end
    if (item.last) begin
      output_symbol_open = 0;
      if (output_either) begin
        if (output_new_matches && output_old_matches && earliest_swap == NEVER) begin
          earliest_swap = item.symbol;
        end
        if (output_new_matches && !output_old_matches) begin
          swap_now(item.symbol);
        end else if (!output_old_matches && !output_new_matches) begin
          fail($sformatf("output symbol %0d matches neither the live nor the pending set (%s)", item.symbol,
                         output_mismatch));
        end
      end
    end
  endfunction

  always @(posedge bench_clk) begin
    if (out_tready !== 1'b1) begin
      ready_low_seen = cycle;
    end
    drive_out_tready <= random_below(100) < out_ready_percent;
  end

  task automatic wait_output_drained(int limit);
    longint start;
    start = cycle;
    while (expected_queue.size() != 0 || !lanes_idle()) begin
      @(posedge bench_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d subcarriers never came out", expected_queue.size()));
        return;
      end
    end
    clocks(64);
    if (expected_queue.size() != 0) begin
      fail("output queue not empty after draining");
    end
  endtask

  // ---------------------------------------------------------------------------
  // load stream

  typedef struct packed {
    logic [12:0] addr;
    logic [127:0] data;
    logic last;
    logic hold;
  } beat_t;

  beat_t load_queue [$];
  bit load_busy;
  bit load_go;
  int load_gap_percent;
  longint load_accepted;
  longint load_commit_cycle;
  int load_commits;
  longint load_last_accept_cycle;

  task automatic load_driver();
    beat_t beat;
    bit previous_gram;
    previous_gram = 0;
    forever begin
      while (load_queue.size() == 0) begin
        load_busy = 0;
        previous_gram = 0;
        @(posedge bench_clk);
      end
      load_busy = 1;
      beat = load_queue.pop_front();
      if (beat.hold) begin
        drive_ld_valid <= 1'b0;
        while (!load_go) begin
          @(posedge bench_clk);
        end
      end
      // Gram beats go back to back
      if (!(beat.addr[12] && previous_gram) && random_below(100) < load_gap_percent) begin
        drive_ld_valid <= 1'b0;
        repeat (random_range(1, 3)) @(posedge bench_clk);
      end
      drive_ld_addr <= beat.addr;
      drive_ld_data <= beat.data;
      drive_ld_last <= beat.last;
      drive_ld_valid <= 1'b1;
      do begin
        @(posedge bench_clk);
      end while (ld_ready !== 1'b1);
      previous_gram = beat.addr[12];
      if (load_queue.size() == 0) begin
        drive_ld_valid <= 1'b0;
        drive_ld_last <= 1'b0;
      end
    end
  endtask

  always @(posedge sample_clk) begin
    if (core_checks_on && rst_n) begin
      if (ld_valid === 1'b1 && ld_ready === 1'b1) begin
        load_accepted++;
        load_last_accept_cycle = cycle;
        if (ld_last) begin
          load_commit_cycle = cycle;
          load_commits++;
        end
      end
    end
  end

  function automatic beat_t weight_beat(int set, int part, int group, int chain);
    beat_t beat;
    beat.addr = {1'b0, 2'(part), 7'(group), 3'(chain)};
    beat.data = weight_sets[set][weight_index(part, group, chain)];
    beat.last = 0;
    beat.hold = 0;
    return beat;
  endfunction

  function automatic beat_t gram_beat(int set, int row, bit last);
    beat_t beat;
    beat.addr = {1'b1, 4'b0000, 8'(row)};
    beat.data = gram_sets[set][row];
    beat.last = last;
    beat.hold = 0;
    return beat;
  endfunction

  // A session: every weight word, then the 144 Gram rows, ld_last on the final one.
  task automatic queue_session(int set, bit shuffle, bit hold_gram, bit last_in_group0);
    int order [WORDS];
    int gram_order [GRAM_ROWS];
    for (int i = 0; i < WORDS; i++) begin
      order[i] = i;
    end
    for (int i = 0; i < GRAM_ROWS; i++) begin
      gram_order[i] = i;
    end
    if (shuffle) begin
      for (int i = WORDS - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      for (int i = GRAM_ROWS - 1; i > 0; i--) begin
        int j;
        int swap;
        j = random_below(i + 1);
        swap = gram_order[i];
        gram_order[i] = gram_order[j];
        gram_order[j] = swap;
      end
    end
    if (last_in_group0) begin
      // (nw, group 0, chain 0) goes last, the word the first subcarrier reads first
      for (int i = 0; i < WORDS; i++) begin
        if (order[i] == 0) begin
          order[i] = order[WORDS-1];
          order[WORDS-1] = 0;
        end
      end
    end
    for (int i = 0; i < WORDS; i++) begin
      int part;
      int group;
      int chain;
      part = order[i] / (GROUPS * 8);
      group = (order[i] / 8) % GROUPS;
      chain = order[i] % 8;
      load_queue.push_back(weight_beat(set, part, group, chain));
    end
    for (int i = 0; i < GRAM_ROWS; i++) begin
      beat_t beat;
      beat = gram_beat(set, gram_order[i], i == GRAM_ROWS - 1);
      beat.hold = hold_gram && (i == 0);
      load_queue.push_back(beat);
    end
  endtask

  task automatic wait_load_idle(int limit);
    longint start;
    start = cycle;
    @(posedge bench_clk);
    while (load_busy || load_queue.size() != 0) begin
      @(posedge bench_clk);
      if (cycle - start > limit) begin
        fail("load stream stuck (ld_ready low)");
        return;
      end
    end
  endtask

  // Loads a set and waits for the commit; the swap follows at a first sample.
  task automatic load_set(int set);
    int commits;
    commits = load_commits;
    queue_session(set, 0, 0, 0);
    wait_load_idle(200000);
    if (load_commits != commits + 1) begin
      fail("session did not commit");
    end
    watch_ready(load_commit_cycle + 2, "between a commit and its swap");
    expect_swap(set, load_commit_cycle);
  endtask

  // ---------------------------------------------------------------------------
  // fault report

  typedef struct packed {
    longint at;
    int chain;
    int kind;
  } fault_event_t;

  fault_event_t fault_events [$];
  longint done_events [$];
  int fault_reports;

  always @(posedge sample_clk) begin
    if (core_checks_on && rst_n) begin
      if (fault_valid === 1'b1) begin
        fault_event_t event_entry;
        event_entry.at = cycle;
        event_entry.chain = int'(fault_chain);
        event_entry.kind = int'(fault_kind);
        fault_events.push_back(event_entry);
        fault_reports++;
        note($sformatf("fault_valid chain %0d kind %0d", fault_chain, fault_kind));
      end
      if (fault_done === 1'b1) begin
        done_events.push_back(cycle);
        note("fault_done");
      end
    end
  end

  task automatic expect_fault(int kind, int chain, int limit, output longint at);
    longint start;
    start = cycle;
    at = 0;
    while (fault_events.size() == 0) begin
      @(posedge bench_clk);
      if (cycle - start > limit) begin
        fail($sformatf("no fault report for chain %0d kind %0d", chain, kind));
        return;
      end
    end
    begin
      fault_event_t event_entry;
      event_entry = fault_events.pop_front();
      at = event_entry.at;
      if (event_entry.chain != chain || event_entry.kind != kind) begin
        fail($sformatf("fault report chain %0d kind %0d, expected chain %0d kind %0d", event_entry.chain,
                       event_entry.kind, chain, kind));
      end
    end
  endtask

  task automatic expect_done(int limit, output longint at);
    longint start;
    start = cycle;
    at = 0;
    while (done_events.size() == 0) begin
      @(posedge bench_clk);
      if (cycle - start > limit) begin
        fail("no fault_done");
        return;
      end
    end
    at = done_events.pop_front();
  endtask

  function automatic void expect_no_reports(string where);
    if (fault_events.size() != 0) begin
      fail($sformatf("unexpected fault report (chain %0d kind %0d) %s", fault_events[0].chain, fault_events[0].kind,
                     where));
      fault_events.delete();
    end
    if (done_events.size() != 0) begin
      fail($sformatf("unexpected fault_done %s", where));
      done_events.delete();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // register ring

  typedef struct packed {
    logic [7:0] b0;
    logic [7:0] b1;
    logic [7:0] b2;
  } frame_t;

  frame_t ring_received [$];
  logic [7:0] ring_partial [3];
  int ring_partial_count;
  int ring_frames_out;


  always @(posedge ring_sample_clk) begin
    if (verbose && (ring_out_valid === 1'b1 || ring_in_valid === 1'b1)) begin
      $display("[%0d] ring in %b %h out %b %h", cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
    end
    if (ring_checks_on && ring_rst_n) begin
      if (ring_out_valid === 1'b1) begin
        ring_partial[ring_partial_count] = ring_out_data;
        ring_partial_count++;
        if (ring_partial_count == 3) begin
          frame_t frame;
          frame.b0 = ring_partial[0];
          frame.b1 = ring_partial[1];
          frame.b2 = ring_partial[2];
          ring_received.push_back(frame);
          ring_frames_out++;
          ring_partial_count = 0;
        end
      end else if (ring_partial_count != 0) begin
        fail($sformatf("ring output frame cut after %0d bytes", ring_partial_count));
        ring_partial_count = 0;
      end
    end
  end

  task automatic ring_send(logic [7:0] b0, logic [7:0] b1, logic [7:0] b2);
    @(posedge ring_bench_clk);
    drive_ring_in_valid <= 1'b1;
    drive_ring_in_data <= b0;
    @(posedge ring_bench_clk);
    drive_ring_in_data <= b1;
    @(posedge ring_bench_clk);
    drive_ring_in_data <= b2;
    @(posedge ring_bench_clk);
    drive_ring_in_valid <= 1'b0;
    drive_ring_in_data <= 8'h00;
  endtask

  task automatic ring_receive(output frame_t frame, input int limit);
    int waited;
    waited = 0;
    frame = '0;
    while (ring_received.size() == 0) begin
      @(posedge ring_bench_clk);
      waited++;
      if (waited > limit) begin
        fail("no frame on the ring output");
        return;
      end
    end
    frame = ring_received.pop_front();
  endtask

  // One command to this node (hop 0); returns the response's data byte.
  task automatic ring_access(bit write, logic [6:0] addr, logic [7:0] data, output logic [7:0] value);
    frame_t frame;
    ring_send(8'h00, {write, addr}, data);
    ring_receive(frame, 64);
    value = frame.b2;
    if (frame.b0 !== 8'h80 || frame.b1 !== {write, addr}) begin
      fail($sformatf("ring response %h %h %h to %s of %h", frame.b0, frame.b1, frame.b2, write ? "write" : "read",
                     addr));
    end
  endtask

  task automatic ring_write(logic [6:0] addr, logic [7:0] data);
    logic [7:0] value;
    ring_access(1, addr, data, value);
  endtask

  task automatic ring_read(logic [6:0] addr, output logic [7:0] value);
    ring_access(0, addr, 8'h00, value);
  endtask

  task automatic ring_expect(logic [6:0] addr, logic [7:0] expected, string what);
    logic [7:0] value;
    ring_read(addr, value);
    if (value !== expected) begin
      fail($sformatf("ring register %h (%s) reads %h, expected %h", addr, what, value, expected));
    end
  endtask

  task automatic write_thresholds(logic [31:0] power, logic [11:0] clip);
    for (int index = 0; index < 4; index++) begin
      ring_write(REG_THR_POWER + 7'(index), power[8 * index +: 8]);
    end
    ring_write(REG_THR_CLIP, clip[7:0]);
    ring_write(REG_THR_CLIP + 7'd1, {4'h0, clip[11:8]});
  endtask

  task automatic read_exclusion_mask(output logic [31:0] mask);
    for (int index = 0; index < 4; index++) begin
      logic [7:0] value;
      ring_read(REG_EXCL_MASK + 7'(index), value);
      mask[8 * index +: 8] = value;
    end
  endtask

  // ---------------------------------------------------------------------------
  // common steps

  // After a core reset each lane drops samples through its first tlast.
  task automatic discard_symbol();
    queue_symbols(1, 48, FULL_RATE, 0);
  endtask

  task automatic start_run(real reset_ns);
    both_resets(reset_ns);
    ring_clocks(8);
  endtask

  task automatic finish_run();
    wait_output_drained(400000);
    clocks(200);
    expect_no_reports("at the end of the run");
    note($sformatf("%0d words checked, %0d unchecked, %0d swaps, %0d fault reports, %0d ring frames",
                   words_checked, words_unchecked, swaps_seen, fault_reports, ring_frames_out));
    if (words_checked == 0 && test_name != "ring" && test_name != "reset_length") begin
      fail("no output word was checked");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic model_core_reset();
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
      lane_queue_cycle[lane].delete();
      lane_first_cycles[lane].delete();
      lane_state[lane] = DROPPING;
      lane_dropped[lane] = 0;
      lane_at_start[lane] = 0;
      lane_symbols_started[lane] = 0;
      lane_samples_in_symbol[lane] = 0;
    end
    lanes_aligned = 0;
    lanes_redropped = '0;
    ready_watch = 0;
    expected_queue.delete();
    join_subcarrier = 0;
    join_symbol = 0;
    output_symbol_open = 0;
    output_block_count = 0;
    current_set = UNCHECKED;
    pending_set = NO_SET;
    pending_may = NEVER;
    pending_must = NEVER;
    fault_events.delete();
    done_events.delete();
    output_stall_valid = 0;
  endtask

  task automatic model_ring_reset();
    ring_received.delete();
    ring_partial_count = 0;
  endtask

  // model vectors
  localparam int SET_RANDOM_A = 0;
  localparam int SET_RANDOM_B = 1;
  localparam int SET_RANDOM_C = 2;

  `include "ulc_tb_runs.svh"

  // ---------------------------------------------------------------------------
  // watchdog

  always @(posedge sample_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run %s passed %0d clocks", test_name, watchdog_cycles));
      $display("BENCH FAIL (watchdog)");
      $finish;
    end
  end

  initial begin
    errors = 0;
    words_checked = 0;
    words_unchecked = 0;
    swaps_seen = 0;
    core_checks_on = 0;
    ring_checks_on = 0;
    core_reset_clocks = 0;
    ring_reset_edges = 0;
    core_resets = 0;
    ring_resets = 0;
    joined_subcarriers = 0;
    lane_samples_sent = 0;
    load_accepted = 0;
    load_commits = 0;
    load_commit_cycle = 0;
    load_last_accept_cycle = 0;
    load_busy = 0;
    load_go = 0;
    load_gap_percent = 0;
    lane_gap_percent = 0;
    fault_reports = 0;
    ring_frames_out = 0;
    ring_partial_count = 0;
    out_ready_percent = 100;
    measure_symbol = -1;
    output_high_fields = 0;
    output_low_fields = 0;
    dead_chains = '0;
    clipped_chains = '0;
    weak_chains = '0;
    late_chains = '0;
    full_scale_chains = '0;
    most_negative_chains = '0;
    clipped_samples = 0;
    weak_amplitude = 64;
    output_stall_valid = 0;
    output_symbol_open = 0;
    output_block_count = 0;
    current_set = UNCHECKED;
    pending_set = NO_SET;
    pending_may = NEVER;
    pending_must = NEVER;
    join_subcarrier = 0;
    join_symbol = 0;
    lanes_aligned = 0;
    lanes_redropped = '0;
    realign_broken = 0;
    ready_watch = 0;
    for (int lane = 0; lane < 4; lane++) begin
      rx_tdata[lane] = '0;
      rx_tvalid[lane] = 1'b0;
      rx_tlast[lane] = 1'b0;
      drive_rx_tdata[lane] = '0;
      drive_rx_tvalid[lane] = 1'b0;
      drive_rx_tlast[lane] = 1'b0;
      lane_busy[lane] = 0;
      lane_progress[lane] = 0;
      lane_sent[lane] = 0;
      lane_skip_at[lane] = -1;
      lane_symbols_begun[lane] = 0;
      lane_hold_symbol[lane] = -1;
      lane_hold_sample[lane] = 0;
      lane_parked[lane] = 0;
      lane_state[lane] = DROPPING;
      lane_dropped[lane] = 0;
      lane_samples_in_symbol[lane] = 0;
      lane_at_start[lane] = 0;
      lane_symbols_started[lane] = 0;
      lane_tlast_cycle[lane] = 0;
      lane_first_cycle[lane] = 0;
    end
    ld_data = '0;
    ld_addr = '0;
    ld_last = 1'b0;
    ld_valid = 1'b0;
    ring_in_data = 8'h00;
    ring_in_valid = 1'b0;
    drive_ld_data = '0;
    drive_ld_addr = '0;
    drive_ld_last = 1'b0;
    drive_ld_valid = 1'b0;
    drive_ring_in_data = 8'h00;
    drive_ring_in_valid = 1'b0;
    out_tready = 1'b1;
    drive_out_tready = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int set = 0; set < SETS; set++) begin
      set_names[set] = $sformatf("set %0d", set);
    end

    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    error_limit = 20;
    void'($value$plusargs("error_limit=%d", error_limit));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
    foreach (test_name[index]) begin
      random_state = (random_state ^ longint'(test_name[index])) * 64'h100_0000_01B3;
    end
    if (random_state == 0) begin
      random_state = 1;
    end
    watchdog_cycles = 200000;
    $display("run %s seed %0d, clk period %0.4f ns, NUM_CMAC %0d", test_name, seed, period_ns, NUM_CMAC);

    fork
      lane_driver(0);
      lane_driver(1);
      lane_driver(2);
      lane_driver(3);
      load_driver();
    join_none

    run_test();
  end

endmodule
