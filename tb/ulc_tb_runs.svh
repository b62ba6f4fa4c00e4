  // model sets
  localparam int SET_0 = 3;
  localparam int SET_1 = 4;
  localparam int SET_2 = 5;
  localparam int SET_0_DD5 = 6;
  localparam int SET_0_DD5_21 = 7;
  localparam int SET_0_DD12 = 8;
  localparam int SET_1_DD30 = 9;
  localparam int SET_2_DD0 = 10;
  localparam int SET_1_DD30_5 = 11;
  localparam string CASES = "tests/cases/";
  localparam int CORRUPT_WORD = GROUPS * 8 + 3;

  task automatic read_model_set(int set, string name, bit with_gram);
    read_weight_file(set, {CASES, name, "_weights.hex"});
    if (with_gram) begin
      read_gram_file(set, {CASES, name, "_gram.hex"});
    end
    set_names[set] = name;
  endtask

  // The bench's own combining is held to the model's on its sample stream.
  task automatic check_reference(int set, string name);
    logic [23:0] lanes [4][768];
    logic [127:0] outputs [96];
    for (int lane = 0; lane < 4; lane++) begin
      logic [23:0] buffer [768];
      if (!file_exists($sformatf("%ssmp0_lane%0d.hex", CASES, lane))) begin
        fail("model sample stream missing");
        return;
      end
      $readmemh($sformatf("%ssmp0_lane%0d.hex", CASES, lane), buffer);
      for (int index = 0; index < 768; index++) begin
        lanes[lane][index] = buffer[index];
        model_stream[lane][index] = buffer[index];
      end
    end
    if (!file_exists({CASES, "smp0_", name, "_out.hex"})) begin
      fail("model output stream missing");
      return;
    end
    $readmemh({CASES, "smp0_", name, "_out.hex"}, outputs);
    for (int subcarrier = 0; subcarrier < 96; subcarrier++) begin
      logic [767:0] samples;
      for (int lane = 0; lane < 4; lane++) begin
        for (int chain = 0; chain < 8; chain++) begin
          samples[24 * (8 * lane + chain) +: 24] = lanes[lane][8 * subcarrier + chain];
        end
      end
      if (expected_word(set, subcarrier / 48, samples) !== outputs[subcarrier]) begin
        fail($sformatf("bench combining differs from the model for %s at subcarrier %0d", name, subcarrier));
        return;
      end
    end
  endtask

  task automatic read_model_sets();
    read_model_set(SET_0, "set0", 1);
    read_model_set(SET_1, "set1", 1);
    read_model_set(SET_2, "set2", 1);
    read_model_set(SET_0_DD5, "set0_dd5", 0);
    read_model_set(SET_0_DD5_21, "set0_dd5_21", 0);
    read_model_set(SET_0_DD12, "set0_dd12", 0);
    read_model_set(SET_1_DD30, "set1_dd30", 0);
    read_model_set(SET_2_DD0, "set2_dd0", 0);
    read_model_set(SET_1_DD30_5, "set1_dd30_5", 0);
    check_reference(SET_0, "set0");
    check_reference(SET_2, "set2");
    check_reference(SET_0_DD5_21, "set0_dd5_21");
    check_reference(SET_2_DD0, "set2_dd0");
    if ($test$plusargs("corrupt")) begin
      // shows that a wrong expected set fails the run
      for (int set = SET_0; set <= SET_1_DD30_5; set++) begin
        weight_sets[set][CORRUPT_WORD] ^= 128'h1;
      end
    end
  endtask

  task automatic random_sets();
    make_random_set(SET_RANDOM_A);
    make_random_set(SET_RANDOM_B);
    make_random_set(SET_RANDOM_C);
    if ($test$plusargs("corrupt")) begin
      weight_sets[SET_RANDOM_A][CORRUPT_WORD] ^= 128'h1;
    end
  endtask

  // waits until every lane has started `count` symbols since the core reset
  task automatic wait_symbols_started(int count, int limit);
    longint start;
    start = cycle;
    while (symbols_started_min() < count) begin
      @(posedge bench_clk);
      if (cycle - start > limit) begin
        fail($sformatf("lanes never started symbol %0d", count - 1));
        return;
      end
    end
  endtask

  task automatic wait_lane_progress(int lane, int symbol, int subcarrier, int limit);
    longint start;
    start = cycle;
    while (lane_symbols_started[lane] < symbol + 1 || lane_progress[lane] < subcarrier) begin
      @(posedge bench_clk);
      if (cycle - start > limit) begin
        fail("lane never reached the awaited subcarrier");
        return;
      end
    end
  endtask

  // a downdate flagged at a tlast, measured from the tlast on the last lane
  task automatic flagged_downdate(int kind, int chain, int limit, output longint tlast, output longint report,
                                  output longint done);
    expect_fault(kind, chain, 40000, report);
    tlast = last_tlast_cycle();
    if (ld_ready_history[(report - 1) % 256] || ld_ready_history[report % 256]) begin
      fail($sformatf("ld_ready high in the clock before or of the downdate start of chain %0d", chain));
    end
    expect_done(limit + 6000, done);
    note($sformatf("chain %0d: start %0d and fault_done %0d clocks after the tlast", chain, report - tlast,
                   done - tlast));
    if (done - tlast > limit) begin
      fail($sformatf("chain %0d corrected %0d clocks after the tlast, bound %0d", chain, done - tlast, limit));
    end
  endtask

  // ---------------------------------------------------------------------------
  // workload

  task automatic run_workload();
    longint tlast;
    longint report;
    longint done;
    int dead;
    int first;
    int last;
    real per_subcarrier;
    watchdog_cycles = 150000;
    read_model_sets();
    start_run(150.0);
    write_thresholds(THR_DEAD, 12'hFFF);
    load_set(SET_0);

    // the model's stream, then a full carrier with a dead chain, then one at a sample per clock
    // Chain 31, the last of lane 3, is silent until the symbol's final sample, whose power alone is far above
    // the threshold. Its flags are judged on the whole symbol, so it must not be reported.
    discard_symbol();
    queue_model_symbol(FULL_RATE, 0);
    dead = 12;
    dead_chains = 32'(1) << dead;
    late_chains = 32'(1) << 31;
    queue_symbols(1, CARRIER, BINS, 0);
    late_chains = '0;
    queue_symbols(1, CARRIER, BINS, 600);
    queue_symbols(1, CARRIER, FULL_RATE, 600);
    measure_symbol = 3;

    expect_fault(KIND_DEAD, dead, 40000, report);
    tlast = last_tlast_cycle();
    watch_ready(report - 1, "from a downdate start until its swap");
    expect_done(DOWNDATE_LIMIT + 6000, done);
    $display("FIGURE downdate_cycles %0d", done - tlast);
    if (done - tlast > DOWNDATE_LIMIT) begin
      fail($sformatf("downdate took %0d clocks from the tlast", done - tlast));
    end
    expect_swap(SET_0_DD12, done);
    wait_output_drained(150000);

    if (swaps_seen != 2 || current_set != SET_0_DD12 || swap_symbol != 3) begin
      fail($sformatf("corrected set not live from symbol 3 (swaps %0d, last at symbol %0d)", swaps_seen, swap_symbol));
    end
    if (output_word_cycles.size() != CARRIER) begin
      fail($sformatf("%0d words measured in the full-rate symbol", output_word_cycles.size()));
    end else begin
      // first words of two blocks, so that the window holds whole blocks
      first = (100 + NUM_CMAC - 1) / NUM_CMAC * NUM_CMAC;
      last = first + (CARRIER - 100 - first) / NUM_CMAC * NUM_CMAC;
      per_subcarrier = real'(output_word_cycles[last] - output_word_cycles[first]) / real'(last - first);
      note($sformatf("rate over %0d blocks, from word %0d to word %0d of the full-rate symbol", (last - first) / NUM_CMAC,
                     first, last));
      $display("FIGURE subcarrier_cycles %0.3f", per_subcarrier);
    end
    $display("FIGURE cmacs %0d", NUM_CMAC);
  endtask

  // ---------------------------------------------------------------------------
  // backpressure

  task automatic run_backpressure();
    watchdog_cycles = 120000;
    random_sets();
    start_run(150.0);
    load_gap_percent = 30;
    load_set(SET_RANDOM_A);
    lane_gap_percent = 25;
    out_ready_percent = 50;
    queue_symbols(1, 48, RANDOM_GAPS, 0);
    queue_symbols(4, 96, RANDOM_GAPS, 0);
    fork
      begin
        int regimes [5] = '{50, 5, 90, 100, 30};
        for (int step = 0; step < 40; step++) begin
          out_ready_percent = regimes[step % 5];
          clocks(random_range(200, 1200));
        end
        out_ready_percent = 100;
      end
    join_none
    wait_symbols_started(3, 100000);
    queue_session(SET_RANDOM_B, 1, 0, 0);
    wait_load_idle(100000);
    watch_ready(load_commit_cycle + 2, "between a commit and its swap");
    expect_swap(SET_RANDOM_B, load_commit_cycle);
    queue_symbols(4, 96, RANDOM_GAPS, 0);
    queue_symbols(2, 48, BINS, 3);
    queue_symbols(2, 12, RANDOM_GAPS, 3);
    wait_output_drained(200000);
    if (current_set != SET_RANDOM_B) begin
      fail("second set never went live");
    end
  endtask

  // ---------------------------------------------------------------------------
  // loads and swaps

  task automatic run_load_swap();
    int subcarriers;
    int commits;
    longint accepted;
    longint commit;
    watchdog_cycles = 100000;
    random_sets();
    make_random_set(3);
    start_run(150.0);

    // random beat order with gaps
    load_gap_percent = 40;
    queue_session(SET_RANDOM_A, 1, 0, 0);
    wait_load_idle(20000);
    watch_ready(load_commit_cycle + 2, "between a commit and its swap");
    expect_swap(SET_RANDOM_A, load_commit_cycle);
    load_gap_percent = 0;
    discard_symbol();
    queue_symbols(2, 96, FULL_RATE, 0);
    wait_output_drained(20000);
    if (current_set != SET_RANDOM_A) begin
      fail("shuffled session never went live");
    end

    // from commit to swap the next session waits, offered from the clock after the commit, with no
    // symbol to swap at
    commits = load_commits;
    queue_session(SET_RANDOM_B, 1, 0, 0);
    queue_session(SET_RANDOM_C, 0, 0, 0);
    while (load_commits == commits) begin
      @(posedge bench_clk);
    end
    commit = load_commit_cycle;
    accepted = load_accepted;
    watch_ready(commit + 2, "between a commit and its swap");
    expect_swap(SET_RANDOM_B, commit);
    clocks(3000);
    if (load_accepted - accepted > 1 || load_commits != commits + 1) begin
      fail($sformatf("%0d beats taken between a commit and its swap", load_accepted - accepted));
    end
    queue_symbols(2, 96, FULL_RATE, 0);
    wait_load_idle(20000);
    watch_ready(load_commit_cycle + 2, "between a commit and its swap");
    expect_swap(SET_RANDOM_C, load_commit_cycle);
    queue_symbols(2, 96, FULL_RATE, 0);
    wait_output_drained(20000);
    if (current_set != SET_RANDOM_C) begin
      fail("session sent after a swap never went live");
    end

    // review R5: ld_last directly before a first sample at one sample per clock, last word in group 0,
    // with the combiner busy during the session
    subcarriers = ((2400 * NUM_CMAC / 32) / 12) * 12;
    queue_session(3, 0, 0, 1);
    queue_symbols(1, subcarriers, FULL_RATE, 0);
    commits = load_commits;
    while (load_commits == commits) begin
      @(posedge bench_clk);
    end
    queue_symbols(3, 96, FULL_RATE, 0);
    commit = load_commit_cycle;
    watch_ready(commit + 2, "between a commit and its swap");
    expect_swap(3, commit);
    wait_output_drained(40000);
    note($sformatf("R5: ld_last at %0d, next first sample on every lane at %0d, swap at symbol %0d", commit,
                   symbol_first_cycle(swap_symbol), swap_symbol));
    if (current_set != 3) begin
      fail("session committed before a first sample never went live");
    end
  endtask

  // ---------------------------------------------------------------------------
  // ordering of loads, downdates and swaps

  task automatic run_ordering();
    longint tlast;
    longint report;
    longint done;
    longint commit;
    longint accepted;
    logic [31:0] mask;
    logic [7:0] status;
    watchdog_cycles = 160000;
    read_model_sets();
    start_run(150.0);
    write_thresholds(THR_DEAD, 12'hFFF);
    load_set(SET_0);
    discard_symbol();
    queue_symbols(2, 96, BINS, 200);

    // review R2: commit in symbol s and a fault at its tlast; the swap waits for fault_done
    dead_chains = 32'(1) << 30;
    queue_symbols(1, 384, BINS, 200);
    dead_chains = '0;
    queue_symbols(24, 96, BINS, 200);
    wait_symbols_started(3, 20000);
    queue_session(SET_1, 0, 0, 0);
    wait_load_idle(20000);
    commit = load_commit_cycle;
    if (symbols_started_min() != 3) begin
      fail("commit fell outside the flagged symbol");
    end
    watch_ready(commit + 2, "from a commit through its downdate to the swap");
    flagged_downdate(KIND_DEAD, 30, DOWNDATE_LIMIT, tlast, report, done);
    expect_swap(SET_1_DD30, done);

    // review R3: a session offered right after fault_done waits for the swap and its guard
    accepted = load_accepted;
    queue_session(SET_1, 0, 0, 0);
    wait_load_idle(40000);
    commit = load_commit_cycle;
    if (current_set != SET_1_DD30) begin
      fail("session taken before the swap after fault_done");
    end
    // second review case 1: the re-sent set loses chain 30 again before its swap
    watch_ready(commit + 2, "from a commit through the re-removal to the swap");
    expect_fault(KIND_REQUEUED, 30, 2000, report);
    if (report <= commit) begin
      fail("re-removal reported before the commit");
    end
    expect_done(DOWNDATE_LIMIT + 6000, done);
    note($sformatf("case 1: re-removal done %0d clocks after the commit", done - commit));
    expect_swap(SET_1_DD30, done);
    queue_symbols(3, 96, BINS, 200);
    wait_output_drained(40000);
    if (swap_symbol == 0 || current_set != SET_1_DD30) begin
      fail("re-sent set not live with chain 30 removed");
    end

    // second review case 3 and review R7: a fault in the weight beats aborts the session, with beats
    // offered in every clock, so also in the clock the downdate is armed
    ring_write(REG_CONTROL, 8'h01);
    ring_clocks(33);
    read_exclusion_mask(mask);
    if (mask !== '0) begin
      fail($sformatf("exclusion mask %h after the clear", mask));
    end
    dead_chains = 32'(1) << 5;
    queue_symbols(1, 384, BINS, 200);
    dead_chains = '0;
    queue_symbols(24, 96, BINS, 200);
    wait_lane_progress(0, symbols_started_min(), 384 - 120, 20000);
    accepted = load_accepted;
    queue_session(SET_0, 0, 0, 0);
    expect_fault(KIND_ABORTED, 5, 20000, report);
    tlast = last_tlast_cycle();
    note($sformatf("abort reported %0d clocks after the tlast, %0d beats taken", report - tlast,
                   load_accepted - accepted));
    flagged_downdate(KIND_DEAD, 5, DOWNDATE_LIMIT, tlast, report, done);
    watch_ready(report, "from an abort's downdate until its swap");
    expect_swap(SET_1_DD30_5, done);
    // the rest of the aborted session is dropped through its ld_last
    wait_load_idle(60000);
    clocks(500);
    expect_no_reports("after the aborted session's ld_last");
    ring_clocks(33);
    ring_read(REG_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail("STATUS does not show the aborted session");
    end
    ring_write(REG_CONTROL, 8'h02);
    ring_clocks(33);
    ring_read(REG_STATUS, status);
    if (status[0] !== 1'b0) begin
      fail("STATUS abort bit not cleared");
    end
    queue_symbols(2, 96, BINS, 200);
    wait_output_drained(40000);
    if (current_set != SET_1_DD30_5) begin
      fail("downdate after the abort not live");
    end

    // the session sent again commits, and chain 5 is removed again before its swap
    queue_session(SET_0, 0, 0, 0);
    queue_symbols(26, 96, BINS, 200);
    wait_load_idle(20000);
    commit = load_commit_cycle;
    watch_ready(commit + 2, "from a commit through the re-removal to the swap");
    expect_fault(KIND_REQUEUED, 5, 2000, report);
    expect_done(DOWNDATE_LIMIT + 6000, done);
    expect_swap(SET_0_DD5, done);
    queue_symbols(2, 96, BINS, 200);
    wait_output_drained(60000);
    if (current_set != SET_0_DD5) begin
      fail("re-sent set0 not live with chain 5 removed");
    end
  endtask

  // ---------------------------------------------------------------------------
  // faults

  // A chain flagged again while it waits in the queue keeps the kind it was queued with. Chain 3 is dead at
  // the tlast of symbol s and its downdate starts. Chain 20 is flagged at the tlast of s + 1 and waits
  // behind it, and is flagged the other way at the tlast of s + 4. Symbols are 24 subcarriers long.
  localparam int SET_QUEUED = 17;
  localparam int GRAM_QUEUED = 18;
  localparam int QUEUED_FIRST = 3;
  localparam int QUEUED_CHAIN = 20;
  localparam int QUEUED_CLIPS = 6;

  function automatic void flag_queued_chain(int kind);
    dead_chains = kind == KIND_DEAD ? 32'(1) << QUEUED_CHAIN : '0;
    clipped_chains = kind == KIND_SATURATED ? 32'(1) << QUEUED_CHAIN : '0;
    clipped_samples = QUEUED_CLIPS;
  endfunction

  task automatic queued_flag_case(int first_kind);
    int second_kind;
    logic [7:0] count_before;
    logic [7:0] count;
    logic [31:0] mask;
    string where;
    longint tlast;
    longint report;
    longint done;
    if (first_kind == KIND_DEAD) begin
      second_kind = KIND_SATURATED;
      where = $sformatf("with chain %0d queued dead and flagged saturated", QUEUED_CHAIN);
    end else begin
      second_kind = KIND_DEAD;
      where = $sformatf("with chain %0d queued saturated and flagged dead", QUEUED_CHAIN);
    end
    copy_gram(SET_0, GRAM_QUEUED);
    downdate_set(SET_0, SET_QUEUED, GRAM_QUEUED, QUEUED_FIRST);
    downdate_set(SET_QUEUED, SET_QUEUED, GRAM_QUEUED, QUEUED_CHAIN);
    set_names[SET_QUEUED] = $sformatf("set0 without chains %0d and %0d", QUEUED_FIRST, QUEUED_CHAIN);

    // THR_CLIP 4, so six clipped samples flag a chain saturated
    ring_write(REG_CONTROL, 8'h01);
    write_thresholds(THR_DEAD, 12'd4);
    ring_clocks(33);
    ring_read(REG_FAULT_COUNT, count_before);
    load_set(SET_0);
    queue_symbols(1, 24, BINS, 100);
    dead_chains = 32'(1) << QUEUED_FIRST;
    queue_symbols(1, 24, BINS, 100);
    flag_queued_chain(first_kind);
    queue_symbols(1, 24, BINS, 100);
    flag_queued_chain(-1);
    queue_symbols(2, 24, BINS, 100);
    flag_queued_chain(second_kind);
    queue_symbols(1, 24, BINS, 100);
    flag_queued_chain(-1);
    clipped_samples = 0;
    queue_symbols(44, 96, BINS, 100);

    flagged_downdate(KIND_DEAD, QUEUED_FIRST, DOWNDATE_LIMIT, tlast, report, done);
    watch_ready(report, "from the first downdate until the swap");
    expect_fault(first_kind, QUEUED_CHAIN, 2000, report);
    ring_clocks(33);
    ring_expect(REG_LAST_FAULT, {1'b0, 2'(first_kind), 5'(QUEUED_CHAIN)}, {"LAST_FAULT ", where});
    ring_read(REG_FAULT_COUNT, count);
    if (count !== count_before + 8'd2) begin
      fail($sformatf("FAULT_COUNT %0d after two downdates from %0d, %s", count, count_before, where));
    end
    read_exclusion_mask(mask);
    if (mask !== ((32'(1) << QUEUED_FIRST) | (32'(1) << QUEUED_CHAIN))) begin
      fail($sformatf("exclusion mask %h %s", mask, where));
    end
    expect_done(DOWNDATE_LIMIT + 6000, done);
    expect_swap(SET_QUEUED, done);
    wait_output_drained(80000);
    expect_no_reports(where);
    if (current_set != SET_QUEUED) begin
      fail($sformatf("%s not live %s", set_names[SET_QUEUED], where));
    end
  endtask

  task automatic run_faults();
    longint tlast;
    longint report;
    longint done;
    longint commit;
    watchdog_cycles = 330000;
    read_model_sets();
    start_run(150.0);

    // review R6: core reset released mid-symbol with a threshold that a partial symbol fails
    write_thresholds(32'd2000000, 12'hFFF);
    load_set(SET_0);
    discard_symbol();
    queue_symbols(4, 96, BINS, 100);
    wait_lane_progress(0, 2, 70, 20000);
    core_reset(150.0);
    queue_symbols(3, 96, BINS, 100);
    clocks(2000);
    queue_session(SET_1, 0, 0, 0);
    wait_load_idle(10000);
    watch_ready(load_commit_cycle + 2, "between a commit and its swap");
    expect_swap(SET_1, load_commit_cycle);
    queue_symbols(2, 96, BINS, 100);
    wait_output_drained(40000);
    expect_no_reports("after a core reset released mid-symbol");
    if (current_set != SET_1) begin
      fail("set loaded after the core reset not live");
    end

    // review R7: a fault during the Gram beats waits for ld_last and runs on the committed set
    write_thresholds(THR_DEAD, 12'hFFF);
    ring_clocks(33);
    queue_session(SET_0, 0, 1, 0);
    dead_chains = 32'(1) << 12;
    queue_symbols(1, 384, BINS, 100);
    dead_chains = '0;
    queue_symbols(26, 96, BINS, 100);
    wait_lane_progress(0, symbols_started_min(), 384 - 10, 20000);
    load_go = 1;
    flagged_downdate(KIND_DEAD, 12, DOWNDATE_LIMIT, tlast, report, done);
    commit = load_commit_cycle;
    load_go = 0;
    note($sformatf("Gram beats: tlast at %0d, commit at %0d, downdate start at %0d", tlast, commit, report));
    if (report < commit || commit < tlast) begin
      fail("downdate did not wait for the session's ld_last");
    end
    watch_ready(report, "from a downdate start until its swap");
    expect_swap(SET_0_DD12, done);
    queue_symbols(2, 96, BINS, 100);
    wait_output_drained(40000);
    if (current_set != SET_0_DD12) begin
      fail("committed set not live with chain 12 removed");
    end

    // review R8: two chains at one tlast, one after the other, one swap after the second
    // Chain 5 is silent until one full-scale sample at the symbol's end, so it is both dead and saturated
    // and must be reported dead. Chain 21 clips often at full power and must be reported saturated.
    ring_write(REG_CONTROL, 8'h01);
    write_thresholds(THR_DEAD_AND_CLIPPED, 12'd0);
    ring_clocks(33);
    load_set(SET_0);
    queue_symbols(1, 96, BINS, 100);
    late_chains = 32'(1) << 5;
    clipped_chains = 32'(1) << 21;
    queue_symbols(1, 96, BINS, 100);
    late_chains = '0;
    clipped_chains = '0;
    queue_symbols(46, 96, BINS, 100);
    flagged_downdate(KIND_DEAD, 5, DOWNDATE_LIMIT, tlast, report, done);
    watch_ready(report, "from the first downdate until the swap");
    $display("FIGURE downdate_first_cycles %0d", done - tlast);
    expect_fault(KIND_SATURATED, 21, 2000, report);
    expect_done(DOWNDATE_LIMIT + 6000, done);
    $display("FIGURE downdate_second_cycles %0d", done - tlast);
    if (done - tlast > DOWNDATE_SECOND_LIMIT) begin
      fail($sformatf("second downdate done %0d clocks after the tlast", done - tlast));
    end
    expect_swap(SET_0_DD5_21, done);
    ring_expect(REG_LAST_FAULT, {1'b0, 2'(KIND_SATURATED), 5'd21}, "LAST_FAULT after a saturated chain");
    write_thresholds(THR_DEAD, 12'hFFF);
    wait_output_drained(60000);
    if (current_set != SET_0_DD5_21) begin
      fail("set0 without chains 5 and 21 not live");
    end

    // second review case 4: the strong chain fails, alpha 0.25
    ring_write(REG_CONTROL, 8'h01);
    ring_clocks(33);
    load_set(SET_2);
    queue_symbols(1, 96, BINS, 100);
    dead_chains = 32'(1) << 0;
    queue_symbols(1, 96, BINS, 100);
    queue_symbols(24, 96, BINS, 100);
    dead_chains = '0;
    flagged_downdate(KIND_DEAD, 0, DOWNDATE_LIMIT, tlast, report, done);
    expect_swap(SET_2_DD0, done);
    queue_symbols(2, 96, BINS, 100);
    wait_output_drained(60000);
    if (current_set != SET_2_DD0) begin
      fail("set2 without its strong chain not live");
    end

    // a chain queued saturated and then found dead, and the reverse
    queued_flag_case(KIND_SATURATED);
    queued_flag_case(KIND_DEAD);
  endtask

  // ---------------------------------------------------------------------------
  // register ring

  // A ring reset falls at a random point of a ring cycle and of the frame stream, while hop-0 reads of an
  // unlisted address come back as responses with one idle clock between them.
  localparam logic [6:0] STREAM_ADDR = 7'h0B;
  localparam int PHASE_TRIALS = 96;

  bit ring_stream_on;
  bit ring_stream_busy;

  task automatic ring_stream();
    ring_stream_busy = 1;
    while (ring_stream_on) begin
      ring_send(8'h00, {1'b0, STREAM_ADDR}, 8'h00);
    end
    ring_stream_busy = 0;
  endtask

  function automatic int stream_frames(string where);
    int count;
    count = 0;
    while (ring_received.size() != 0) begin
      frame_t frame;
      frame = ring_received.pop_front();
      if (frame !== {8'h80, 1'b0, STREAM_ADDR, 8'h00}) begin
        fail($sformatf("ring response %h %s", frame, where));
      end
      count++;
    end
    return count;
  endfunction

  // The fall lands 0.03 ns + k x 0.1 ns after a ring_bench_clk edge, never on an edge of the bench's clocks
  // or on the ring_out_valid check 10 ps before ring_clk rises.
  task automatic ring_reset_phase(int trial, output bit leaving);
    int position;
    int step;
    int served;
    int failed;
    position = random_below(8);
    step = random_below(98);
    failed = errors;
    ring_stream_on = 1;
    fork
      ring_stream();
    join_none
    ring_clocks(6 + position);
    #(0.03 + 0.1 * step);
    void'(stream_frames("before a ring reset"));
    leaving = ring_out_valid === 1'b1;
    ring_checks_on = 0;
    ring_rst_n = 1'b0;
    repeat (10) @(negedge ring_bench_clk);
    ring_reset_release();
    ring_clocks(20);
    ring_stream_on = 0;
    wait (!ring_stream_busy);
    ring_clocks(12);
    served = stream_frames("after a ring reset");
    // frames that start more than 8 ring clocks after the release must be served
    if (served < 2) begin
      fail($sformatf("%0d responses in the 20 ring clocks after a ring reset", served));
    end
    if (errors != failed) begin
      note($sformatf("trial %0d: ring_rst_n fell %0.2f ns after ring_bench_clk rose, %0d ring clocks into the stream, ring_out_valid %b",
                     trial, 0.03 + 0.1 * step, 6 + position, leaving));
    end
  endtask

  task automatic ring_reset_phases();
    int leaving_count;
    leaving_count = 0;
    for (int trial = 0; trial < PHASE_TRIALS; trial++) begin
      bit leaving;
      ring_reset_phase(trial, leaving);
      leaving_count += leaving ? 1 : 0;
    end
    note($sformatf("%0d ring resets at random phases, %0d with a response leaving as ring_rst_n fell", PHASE_TRIALS,
                   leaving_count));
    if (leaving_count == 0) begin
      fail("no ring reset fell while a response was leaving");
    end
  endtask

  task automatic run_ring();
    logic [7:0] value;
    logic [31:0] mask;
    longint tlast;
    longint report;
    longint done;
    frame_t frame;
    frame_t sent [$];
    logic [6:0] unused [7] = '{7'h02, 7'h03, 7'h0A, 7'h0B, 7'h14, 7'h40, 7'h7F};
    logic [6:0] read_only [6] = '{REG_ID, REG_VERSION, REG_EXCL_MASK, REG_STATUS, REG_FAULT_COUNT, REG_LAST_FAULT};
    watchdog_cycles = 120000;
    read_model_sets();
    start_run(150.0);

    // reset values
    ring_expect(REG_ID, 8'h5C, "ID");
    ring_expect(REG_VERSION, 8'h01, "VERSION");
    for (int index = 0; index < 4; index++) begin
      ring_expect(REG_THR_POWER + 7'(index), 8'h00, "THR_POWER");
      ring_expect(REG_EXCL_MASK + 7'(index), 8'h00, "EXCL_MASK");
    end
    ring_expect(REG_THR_CLIP, 8'hFF, "THR_CLIP_LOW");
    ring_expect(REG_THR_CLIP + 7'd1, 8'h0F, "THR_CLIP_HIGH");
    ring_expect(REG_CONTROL, 8'h00, "CONTROL");
    ring_expect(REG_STATUS, 8'h00, "STATUS");
    ring_expect(REG_FAULT_COUNT, 8'h00, "FAULT_COUNT");
    ring_expect(REG_LAST_FAULT, 8'h00, "LAST_FAULT");
    for (int index = 0; index < 7; index++) begin
      ring_access(1, unused[index], 8'hA5, value);
      if (value !== 8'h00) begin
        fail($sformatf("write to unlisted address %h answers %h", unused[index], value));
      end
      ring_expect(unused[index], 8'h00, "unlisted");
    end

    // writes: the response carries the value now held
    for (int index = 0; index < 4; index++) begin
      logic [7:0] data;
      data = 8'(random64());
      ring_access(1, REG_THR_POWER + 7'(index), data, value);
      if (value !== data) begin
        fail($sformatf("THR_POWER byte %0d write answers %h, wrote %h", index, value, data));
      end
      ring_expect(REG_THR_POWER + 7'(index), data, "THR_POWER after a write");
    end
    ring_access(1, REG_THR_CLIP, 8'h3C, value);
    ring_expect(REG_THR_CLIP, 8'h3C, "THR_CLIP_LOW after a write");
    ring_access(1, REG_THR_CLIP + 7'd1, 8'hF5, value);
    if (value !== 8'h05) begin
      fail($sformatf("THR_CLIP_HIGH write answers %h, expected 05", value));
    end
    ring_expect(REG_THR_CLIP + 7'd1, 8'h05, "THR_CLIP_HIGH after a write");
    ring_access(1, REG_CONTROL, 8'h00, value);
    if (value !== 8'h00) begin
      fail($sformatf("CONTROL write answers %h", value));
    end
    for (int index = 0; index < 6; index++) begin
      logic [7:0] held;
      ring_read(read_only[index], held);
      ring_access(1, read_only[index], ~held, value);
      if (value !== held) begin
        fail($sformatf("write to read-only %h changed it to %h", read_only[index], value));
      end
      ring_expect(read_only[index], held, "read-only after a write");
    end

    // frames for other nodes and responses pass through in order, with their spacing
    sent.delete();
    for (int index = 0; index < 24; index++) begin
      frame_t command;
      command.b0 = index % 3 == 2 ? {1'b1, 7'(random64())} : {1'b0, 7'(random_range(1, 127))};
      command.b1 = 8'(random64());
      command.b2 = 8'(random64());
      sent.push_back(command);
    end
    fork
      begin
        foreach (sent[index]) begin
          ring_send(sent[index].b0, sent[index].b1, sent[index].b2);
          if (random_below(2) != 0) begin
            ring_clocks(random_range(1, 3));
          end
        end
      end
    join_none
    foreach (sent[index]) begin
      frame_t expected;
      ring_receive(frame, 200);
      expected = sent[index];
      if (!sent[index].b0[7]) begin
        expected.b0 = {1'b0, sent[index].b0[6:0] - 7'd1};
      end
      if (frame !== expected) begin
        fail($sformatf("ring passed %h for %h, expected %h", frame, sent[index], expected));
      end
    end
    // a command for this node among others
    fork
      begin
        ring_send(8'h02, 8'h11, 8'h22);
        ring_send(8'h00, {1'b0, REG_ID}, 8'h00);
        ring_send(8'h81, 8'h33, 8'h44);
      end
    join_none
    ring_receive(frame, 64);
    if (frame !== {8'h01, 8'h11, 8'h22}) begin
      fail($sformatf("first of three frames came out as %h", frame));
    end
    ring_receive(frame, 64);
    if (frame !== {8'h80, 1'b0, REG_ID, 8'h5C}) begin
      fail($sformatf("response among other frames came out as %h", frame));
    end
    ring_receive(frame, 64);
    if (frame !== {8'h81, 8'h33, 8'h44}) begin
      fail($sformatf("third of three frames came out as %h", frame));
    end

    // cut frames are dropped whole
    ring_write(REG_THR_POWER, 8'h11);
    @(posedge ring_bench_clk);
    drive_ring_in_valid <= 1'b1;
    drive_ring_in_data <= 8'h00;
    @(posedge ring_bench_clk);
    drive_ring_in_data <= {1'b1, REG_THR_POWER};
    @(posedge ring_bench_clk);
    drive_ring_in_valid <= 1'b0;
    ring_clocks(3);
    drive_ring_in_valid <= 1'b1;
    drive_ring_in_data <= 8'h00;
    @(posedge ring_bench_clk);
    drive_ring_in_valid <= 1'b0;
    ring_clocks(40);
    if (ring_received.size() != 0) begin
      fail("a cut frame was answered");
      ring_received.delete();
    end
    ring_expect(REG_THR_POWER, 8'h11, "THR_POWER after cut frames");

    // ring resets at random phases while responses leave
    ring_reset_phases();

    // during a core reset the ring is served, core values read as reset values and thresholds are kept
    core_reset_assert();
    ring_clocks(2);
    write_thresholds(THR_DEAD, 12'hFFF);
    ring_clocks(33);
    ring_expect(REG_STATUS, 8'h02, "STATUS in a core reset");
    ring_expect(REG_FAULT_COUNT, 8'h00, "FAULT_COUNT in a core reset");
    ring_expect(REG_LAST_FAULT, 8'h00, "LAST_FAULT in a core reset");
    ring_expect(REG_EXCL_MASK, 8'h00, "EXCL_MASK in a core reset");
    core_reset_release();
    ring_clocks(33);
    ring_expect(REG_STATUS, 8'h00, "STATUS after a core reset");

    // a downdate: mask, count, last fault and status
    load_set(SET_0);
    ring_clocks(33);
    ring_read(REG_STATUS, value);
    if (value[3] !== 1'b1) begin
      fail("STATUS does not show the swap pending after a commit");
    end
    discard_symbol();
    dead_chains = 32'(1) << 12;
    queue_symbols(1, 96, BINS, 100);
    dead_chains = '0;
    queue_symbols(1, 96, BINS, 100);
    expect_fault(KIND_DEAD, 12, 20000, report);
    ring_clocks(33);
    ring_read(REG_STATUS, value);
    if (value[2] !== 1'b1) begin
      fail("STATUS does not show the downdate running");
    end
    ring_expect(REG_FAULT_COUNT, 8'h01, "FAULT_COUNT");
    ring_expect(REG_LAST_FAULT, {1'b0, 2'(KIND_DEAD), 5'd12}, "LAST_FAULT");
    read_exclusion_mask(mask);
    if (mask !== 32'(1) << 12) begin
      fail($sformatf("exclusion mask %h, expected chain 12", mask));
    end
    expect_done(DOWNDATE_LIMIT + 6000, done);
    expect_swap(SET_0_DD12, done);
    ring_clocks(33);
    ring_read(REG_STATUS, value);
    if (value[2] !== 1'b0 || value[3] !== 1'b1) begin
      fail($sformatf("STATUS %h after fault_done, before the swap", value));
    end
    queue_symbols(2, 96, BINS, 100);
    wait_output_drained(20000);
    if (current_set != SET_0_DD12) begin
      fail("corrected set not live");
    end
    ring_clocks(33);
    ring_expect(REG_STATUS, 8'h00, "STATUS after the swap");

    // clearing the mask: the still dead chain is flagged again
    ring_access(1, REG_CONTROL, 8'h01, value);
    ring_clocks(33);
    read_exclusion_mask(mask);
    if (mask !== '0) begin
      fail($sformatf("exclusion mask %h after the clear", mask));
    end
    dead_chains = 32'(1) << 12;
    queue_symbols(1, 96, BINS, 100);
    dead_chains = '0;
    expect_fault(KIND_DEAD, 12, 20000, report);
    ring_clocks(33);
    ring_expect(REG_FAULT_COUNT, 8'h02, "FAULT_COUNT");
    wait_output_drained(20000);
  endtask

  // ---------------------------------------------------------------------------
  // each reset alone in mid-traffic

  // first transfers after a core reset are taken within 16 clocks
  task automatic check_first_transfers(string where);
    longint lane_taken;
    longint load_taken;
    lane_taken = 0;
    load_taken = 0;
    for (int clock = 0; clock < 20; clock++) begin
      @(posedge bench_clk);
      if (lane_taken == 0 && rx_tready[0] === 1'b1) begin
        lane_taken = cycle;
      end
      if (load_taken == 0 && ld_ready === 1'b1) begin
        load_taken = cycle;
      end
    end
    if (lane_taken == 0 || lane_taken - core_release_cycle > 17) begin
      fail($sformatf("lane beat not taken within 16 clocks %s", where));
    end
    if (load_taken == 0 || load_taken - core_release_cycle > 17) begin
      fail($sformatf("load beat not taken within 16 clocks %s", where));
    end
  endtask

  // Lanes in `behind` stop `short_of` samples short of the end of the next symbol to begin, and the others
  // `past` samples into the symbol that follows, so the lanes stand within 16 samples of one another but on
  // two symbols. Once all four stand still the core reset is asserted. With `held` the lanes stay where they
  // are until the run lets them go.
  logic [3:0] straddle_behind;
  int straddle_kept;

  task automatic reset_across_tlast(logic [3:0] behind, int short_of, int past, bit held);
    int symbol;
    int ends;
    longint start;
    symbol = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_symbols_begun[lane] > symbol) begin
        symbol = lane_symbols_begun[lane];
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      int index;
      index = symbol - lane_symbols_begun[lane];
      if (lane_commands[lane].size() < index + 2) begin
        fail("too few symbols queued to hold the lanes around a tlast");
        return;
      end
      ends = 8 * lane_commands[lane][index].subcarriers;
      // broken input for the checks' own test, every lane past the tlast
      if (behind[lane] && !$test$plusargs("break=straddle")) begin
        lane_hold_symbol[lane] = symbol;
        lane_hold_sample[lane] = ends - short_of;
      end else begin
        lane_hold_symbol[lane] = symbol + 1;
        lane_hold_sample[lane] = past;
      end
    end
    start = cycle;
    while (!(lane_parked[0] && lane_parked[1] && lane_parked[2] && lane_parked[3])) begin
      @(posedge bench_clk);
      if (cycle - start > 20000) begin
        fail("lanes never reached their places around the tlast");
        break;
      end
    end
    core_reset_assert();
    note($sformatf("core reset with lanes at %0d %0d %0d %0d samples into their symbols", lane_samples_in_symbol[0],
                   lane_samples_in_symbol[1], lane_samples_in_symbol[2], lane_samples_in_symbol[3]));
    straddle_behind = behind;
    straddle_kept = 0;
    for (int index = symbol + 2 - lane_symbols_begun[0]; index < lane_commands[0].size(); index++) begin
      straddle_kept += lane_commands[0][index].subcarriers;
    end
    if (!held) begin
      release_lanes(4'b1111);
    end
  endtask

  function automatic void release_lanes(logic [3:0] lanes);
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        lane_hold_symbol[lane] = -1;
      end
    end
  endfunction

  // Every symbol that begins after the one dropped by all lanes comes out once, one word a subcarrier.
  task automatic check_words_after_reset(longint from, int queued_later);
    longint words;
    words = longint'(words_checked) + longint'(words_unchecked) - from;
    if (words != straddle_kept + queued_later) begin
      fail($sformatf("%0d words after the core reset, expected %0d", words, straddle_kept + queued_later));
    end
  endtask

  // the lanes behind must be the ones that drop one more symbol
  task automatic check_realignment();
    longint start;
    start = cycle;
    while (!lanes_aligned) begin
      @(posedge bench_clk);
      if (cycle - start > 20000) begin
        fail("lanes never aligned after the core reset");
        return;
      end
    end
    if (lanes_redropped != straddle_behind) begin
      fail($sformatf("lanes %b dropped one more symbol after the core reset, expected %b", lanes_redropped,
                     straddle_behind));
    end
  endtask

  task automatic run_resets();
    logic [7:0] value;
    longint words;
    longint report;
    frame_t frame;
    watchdog_cycles = 90000;
    random_sets();
    start_run(150.0);
    load_set(SET_RANDOM_A);
    lane_gap_percent = 30;
    out_ready_percent = 70;
    discard_symbol();
    queue_symbols(6, 96, RANDOM_GAPS, 0);

    // core alone with lanes 1 and 2 two samples short of a tlast and lanes 0 and 3 one sample past it, so
    // lanes 1 and 2 drop one more symbol; beats wait at every port
    realign_broken = $test$plusargs("break=realign");
    wait_symbols_started(3, 20000);
    reset_across_tlast(4'b0110, 2, 1, 0);
    queue_session(SET_RANDOM_B, 0, 0, 0);
    ring_clocks(34);
    ring_expect(REG_STATUS, 8'h02, "STATUS in a core reset");
    ring_expect(REG_ID, 8'h5C, "ID in a core reset");
    #50.0;
    core_reset_release();
    words = words_checked + words_unchecked;
    check_first_transfers("after a core reset");
    wait_load_idle(10000);
    watch_ready(load_commit_cycle + 2, "between a commit and its swap");
    expect_swap(SET_RANDOM_B, load_commit_cycle);
    queue_symbols(4, 96, RANDOM_GAPS, 0);
    check_realignment();
    wait_output_drained(40000);
    check_words_after_reset(words, 4 * 96);
    if (current_set != SET_RANDOM_B) begin
      fail("set loaded after the core reset not live");
    end

    // core alone with lanes 0 and 3, which include the lane that gives the symbol end, three samples short of
    // a tlast and the others just past it. Every lane waits for the commit, so the first symbol kept is on
    // the new set, and lanes 0 and 3 wait 600 clocks more, so they finish dropping after the others.
    queue_symbols(4, 48, FULL_RATE, 0);
    reset_across_tlast(4'b1001, 3, 0, 1);
    queue_session(SET_RANDOM_B, 0, 0, 0);
    #150.0;
    core_reset_release();
    words = words_checked + words_unchecked;
    wait_load_idle(10000);
    watch_ready(load_commit_cycle + 2, "between a commit and its swap");
    expect_swap(SET_RANDOM_B, load_commit_cycle);
    clocks(40);
    release_lanes(4'b0110);
    clocks(600);
    release_lanes(4'b1001);
    check_realignment();
    wait_output_drained(40000);
    check_words_after_reset(words, 0);
    if (current_set != SET_RANDOM_B || swap_symbol != 0) begin
      fail("set loaded after the second core reset not live from the first symbol kept");
    end

    // ring alone: combining goes on, thresholds return to their reset values
    write_thresholds(THR_DEAD, 12'hFFF);
    queue_symbols(8, 96, RANDOM_GAPS, 0);
    wait_symbols_started(symbols_started_min() + 1, 20000);
    words = words_checked;
    fork
      ring_send(8'h00, {1'b1, REG_THR_POWER}, 8'h77);
    join_none
    ring_clocks(2);
    ring_reset(150.0);
    // a frame in the first ring cycle after the release is served or dropped whole
    ring_send(8'h00, {1'b0, REG_ID}, 8'h00);
    ring_clocks(20);
    if (ring_received.size() != 0) begin
      frame = ring_received.pop_front();
      if (frame !== {8'h80, 1'b0, REG_ID, 8'h5C}) begin
        fail($sformatf("first frame after the ring reset answered %h", frame));
      end
    end
    ring_clocks(8);
    ring_expect(REG_THR_POWER + 7'd2, 8'h00, "THR_POWER after the ring reset");
    // Credits bound what can leave after the lanes stop: at most 16 FIFO entries and the output register,
    // since a subcarrier takes its credit when popped. More words than that show combining went on.
    if (words_checked - words < 24) begin
      fail($sformatf("combining stopped during the ring reset (%0d words)", words_checked - words));
    end
    // with the reset thresholds back in the core nothing is flagged
    ring_clocks(33);
    dead_chains = 32'(1) << 3;
    queue_symbols(1, 96, RANDOM_GAPS, 0);
    dead_chains = '0;
    wait_output_drained(40000);
    clocks(300);
    expect_no_reports("after a ring reset");

    // both together, then a lane beat, a load beat and a ring byte in their first cycle
    queue_symbols(2, 96, FULL_RATE, 0);
    wait_symbols_started(symbols_started_min() + 1, 20000);
    core_reset_assert();
    ring_reset_assert();
    queue_session(SET_RANDOM_C, 0, 0, 0);
    #150.0;
    fork
      core_reset_release();
      begin
        ring_reset_release();
        ring_send(8'h00, {1'b0, REG_VERSION}, 8'h00);
      end
    join_none
    wait (rst_n === 1'b1);
    check_first_transfers("after both resets");
    ring_clocks(20);
    if (ring_received.size() != 0) begin
      frame = ring_received.pop_front();
      if (frame !== {8'h80, 1'b0, REG_VERSION, 8'h01}) begin
        fail($sformatf("first frame after both resets answered %h", frame));
      end
    end
    ring_expect(REG_VERSION, 8'h01, "VERSION after both resets");
    wait_load_idle(10000);
    watch_ready(load_commit_cycle + 2, "between a commit and its swap");
    expect_swap(SET_RANDOM_C, load_commit_cycle);
    queue_symbols(3, 48, FULL_RATE, 0);
    wait_output_drained(40000);
    if (current_set != SET_RANDOM_C) begin
      fail("set loaded after both resets not live");
    end
  endtask

  // ---------------------------------------------------------------------------
  // resets at their minimum length

  localparam real RESET_MIN_NS = 100.0;

  // a session that commits with few weight words: outputs stay unchecked
  task automatic short_session();
    load_queue.push_back(weight_beat(SET_RANDOM_A, 0, 0, 0));
    for (int row = 0; row < GRAM_ROWS; row++) begin
      load_queue.push_back(gram_beat(SET_RANDOM_A, row, row == GRAM_ROWS - 1));
    end
    wait_load_idle(5000);
  endtask

  // The weak chain's power over 12 subcarriers, 24,576 after the shift by 4, sits between the
  // thresholds 0x4E00 and 0x7500.
  task automatic observe_threshold(bit high, string where);
    longint report;
    weak_chains = 32'(1) << 9;
    queue_symbols(1, 12, FULL_RATE, 0);
    weak_chains = '0;
    wait_lanes_idle(5000);
    if (high) begin
      expect_fault(KIND_DEAD, 9, 400, report);
    end else begin
      clocks(400);
    end
    expect_no_reports(where);
  endtask

  task automatic recover_core();
    short_session();
    queue_symbols(1, 12, FULL_RATE, 0);
    wait_lanes_idle(5000);
  endtask

  task automatic reset_point(int kind, int offset, bit high);
    string where;
    where = $sformatf("after a %s reset %0d clocks into a threshold transfer",
                      kind == 0 ? "core" : kind == 1 ? "ring" : "core and ring", offset);
    core_reset(150.0);
    clocks(17);
    recover_core();
    // the frame's last byte enters at the fourth ring edge
    fork
      begin
        ring_clocks(4);
        clocks(offset);
        fork
          if (kind != 1) begin
            core_reset(RESET_MIN_NS);
          end
          if (kind != 0) begin
            ring_reset(RESET_MIN_NS);
          end
        join
      end
    join_none
    ring_send(8'h00, {1'b1, REG_THR_POWER + 7'd1}, high ? 8'h75 : 8'h4E);
    clocks(offset + 120);
    ring_clocks(10);
    ring_received.delete();
    if (kind != 0) begin
      ring_write(REG_THR_POWER + 7'd1, high ? 8'h75 : 8'h4E);
    end
    if (kind != 1) begin
      clocks(17);
      recover_core();
    end
    ring_expect(REG_THR_POWER + 7'd1, high ? 8'h75 : 8'h4E, where);
    ring_clocks(33);
    observe_threshold(high, where);
  endtask

  // A commit leaves STATUS showing a swap pending. The swap is taken while the ring is in reset, and the ring
  // stays in reset for 40 more cycles, so once it is back STATUS must never show the pending swap again.
  // A read that starts within 8 cycles of the release may be dropped whole.
  task automatic ring_reset_status_point(int offset);
    frame_t frame;
    string where;
    where = $sformatf("read %0d ring clocks after a ring reset that outlived a swap", offset);
    short_session();
    ring_clocks(40);
    ring_expect(REG_STATUS, 8'h08, "STATUS with a swap pending");
    ring_reset_assert();
    ring_clocks(4);
    queue_symbols(1, 12, FULL_RATE, 0);
    wait_lanes_idle(5000);
    clocks(200);
    ring_clocks(40);
    ring_reset_release();
    ring_clocks(offset);
    ring_send(8'h00, {1'b0, REG_STATUS}, 8'h00);
    ring_clocks(30);
    if (ring_received.size() != 0) begin
      frame = ring_received.pop_front();
      if (frame !== {8'h80, 1'b0, REG_STATUS, 8'h00}) begin
        fail($sformatf("STATUS %h, expected 00, %s", frame[7:0], where));
      end
    end else if (offset >= 8) begin
      fail($sformatf("no response to a STATUS %s", where));
    end
    ring_received.delete();
    ring_expect(REG_STATUS, 8'h00, where);
  endtask

  // Each point starts from its own core reset, so that the reset under test lands at the same place in the
  // block pipeline for the same offset. The symbol after it must come out with one word per subcarrier and
  // nothing before it, which check_output_word holds the output to.
  task automatic block_reset_point(int offset);
    core_reset(RESET_MIN_NS);
    clocks(17);
    queue_symbols(3, 12, FULL_RATE, 0);
    wait_lane_progress(0, 0, 6, 5000);
    clocks(offset);
    core_reset(RESET_MIN_NS);
    wait_output_drained(5000);
  endtask

  task automatic run_reset_length();
    int step;
    watchdog_cycles = 200000;
    random_sets();
    weak_amplitude = 128;

    // from the random start: ring alone, core alone, then both, each at the minimum length
    ring_reset(RESET_MIN_NS);
    ring_clocks(9);
    ring_expect(REG_ID, 8'h5C, "ID after a minimum ring reset from a random start");
    core_reset(RESET_MIN_NS);
    clocks(17);
    recover_core();
    both_resets(RESET_MIN_NS);
    ring_clocks(9);
    ring_expect(REG_THR_POWER + 7'd1, 8'h00, "THR_POWER after minimum resets");
    recover_core();
    observe_threshold(0, "with reset thresholds");

    // ring alone while the core's status changes, read from the first ring cycle after the release
    for (int offset = 0; offset < 12; offset++) begin
      ring_reset_status_point(offset);
    end
    ring_write(REG_THR_POWER + 7'd1, 8'h75);
    ring_clocks(33);
    observe_threshold(1, "after minimum resets");

    // sweep the reset's start over a ring-to-core threshold transfer
    step = 6;
    void'($value$plusargs("sweep_step=%d", step));
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset < 14 * 11; offset += step) begin
        reset_point(kind, offset, (offset / step) % 2 == 0);
      end
    end

    // core alone in each clock of a block's pipeline
    for (int offset = 0; offset < (32 + NUM_CMAC - 1) / NUM_CMAC * NUM_CMAC; offset++) begin
      block_reset_point(offset);
    end
  endtask

  // ---------------------------------------------------------------------------
  // outputs past full scale, and a downdate of random words and Gram matrices

  localparam int SET_LOUD = 12;
  localparam int SET_CORRECTED = 13;
  localparam int GRAM_SCRATCH = 14;

  // Every chain has the same weights, so full-scale samples of one sign saturate layers 0 to 2.
  task automatic make_loud_set(int set);
    logic [127:0] word;
    word = {16'sd600, -16'sd600, 16'sd32767, 16'sd0, 16'sd0, -16'sd32768, 16'sd0, 16'sd32767};
    for (int i = 0; i < WORDS; i++) begin
      weight_sets[set][i] = word;
    end
    for (int row = 0; row < GRAM_ROWS; row++) begin
      gram_sets[set][row] = {random64(), random64()};
    end
    set_names[set] = "loud set";
  endtask

  function automatic void copy_gram(int from, int to);
    for (int row = 0; row < GRAM_ROWS; row++) begin
      gram_sets[to][row] = gram_sets[from][row];
    end
  endfunction

  // Weights of -32768 in every field and samples of -2048 on every chain: each chain's imaginary product is
  // 2^27, a partition's rounded sum 2^22, and the lower partitions' sum of two clamps at 2^23 - 1. Every output
  // word is then real 0 and imaginary 32767 in each layer.
  localparam int SET_CLAMP = 19;
  localparam logic [127:0] CLAMP_WORD = {4{32'h7FFF_0000}};

  task automatic full_scale_clamp();
    logic [767:0] samples;
    longint words;
    for (int i = 0; i < WORDS; i++) begin
      weight_sets[SET_CLAMP][i] = {8{16'h8000}};
    end
    for (int row = 0; row < GRAM_ROWS; row++) begin
      gram_sets[SET_CLAMP][row] = {random64(), random64()};
    end
    set_names[SET_CLAMP] = "set of -32768 weights";
    // the mask is cleared first, or the commit would remove the excluded chain again
    ring_write(REG_CONTROL, 8'h01);
    ring_clocks(33);
    samples = {32{12'h800, 12'h800}};
    if (expected_word(SET_CLAMP, 0, samples) !== CLAMP_WORD) begin
      fail($sformatf("bench gives %h for the clamped sum, expected %h", expected_word(SET_CLAMP, 0, samples),
                     CLAMP_WORD));
    end
    load_set(SET_CLAMP);
    words = words_checked;
    most_negative_chains = '1;
    queue_symbols(2, 48, FULL_RATE, 0);
    most_negative_chains = '0;
    wait_output_drained(20000);
    if (current_set != SET_CLAMP || words_checked - words != 2 * 48) begin
      fail($sformatf("%0d words checked on the set of -32768 weights, expected %0d", words_checked - words, 2 * 48));
    end
  endtask

  // The bench's own downdate is held to the model's sets, one and two chains deep.
  function automatic void check_downdate(int from, int first, int second, int expected);
    copy_gram(from, GRAM_SCRATCH);
    downdate_set(from, SET_CORRECTED, GRAM_SCRATCH, first);
    if (second >= 0) begin
      downdate_set(SET_CORRECTED, SET_CORRECTED, GRAM_SCRATCH, second);
    end
    for (int i = 0; i < WORDS; i++) begin
      if (weight_sets[SET_CORRECTED][i] !== weight_sets[expected][i]) begin
        fail($sformatf("bench downdate differs from the model for %s at word %0d: %h, model %h", set_names[expected],
                       i, weight_sets[SET_CORRECTED][i], weight_sets[expected][i]));
        return;
      end
    end
  endfunction

  task automatic run_extremes();
    longint tlast;
    longint report;
    longint done;
    int failed;
    string exponents;
    watchdog_cycles = 80000;
    read_model_sets();
    check_downdate(SET_0, 12, -1, SET_0_DD12);
    check_downdate(SET_1, 30, -1, SET_1_DD30);
    check_downdate(SET_2, 0, -1, SET_2_DD0);
    check_downdate(SET_0, 5, 21, SET_0_DD5_21);
    check_downdate(SET_1, 30, 5, SET_1_DD30_5);
    random_sets();
    make_loud_set(SET_LOUD);
    start_run(150.0);

    // full-scale samples of one sign on every chain drive the final adder past 16 bits both ways
    load_set(SET_LOUD);
    discard_symbol();
    full_scale_chains = '1;
    queue_symbols(2, 96, FULL_RATE, 0);
    full_scale_chains = '0;
    queue_symbols(1, 96, FULL_RATE, 0);
    wait_output_drained(20000);
    note($sformatf("%0d output fields at the positive and %0d at the negative limit", output_high_fields,
                   output_low_fields));
    if (current_set != SET_LOUD || output_high_fields == 0 || output_low_fields == 0) begin
      fail("the loud set never drove an output to both limits");
    end

    // Random Gram matrices put alpha anywhere, often below its clamp at 2^-14, so the partitions get
    // exponents from 0 to 14. The failed chain is one whose groups 0 to 2, which the symbols reach, include
    // exponent 14 and a smaller one. The corrected set comes from the bench's own downdate.
    failed = -1;
    for (int chain = 0; chain < 32 && failed < 0; chain++) begin
      exponent_count = '{default: 0};
      copy_gram(SET_RANDOM_A, GRAM_SCRATCH);
      downdate_set(SET_RANDOM_A, SET_CORRECTED, GRAM_SCRATCH, chain);
      if ((group_exponent[0] == 14 || group_exponent[1] == 14 || group_exponent[2] == 14)
          && (group_exponent[0] < 14 || group_exponent[1] < 14 || group_exponent[2] < 14)) begin
        failed = chain;
      end
    end
    if (failed < 0) begin
      fail("no chain of the random set reaches exponent 14 in groups 0 to 2");
      failed = 13;
    end
    set_names[SET_CORRECTED] = $sformatf("random set 0 without chain %0d", failed);
    exponents = "";
    foreach (exponent_count[exponent]) begin
      exponents = {exponents, $sformatf(" %0d", exponent_count[exponent])};
    end
    note($sformatf("chain %0d: groups 0 to 2 at exponents %0d %0d %0d, all groups at exponents 0 to 14:%s", failed,
                   group_exponent[0], group_exponent[1], group_exponent[2], exponents));
    load_set(SET_RANDOM_A);
    write_thresholds(THR_DEAD, 12'hFFF);
    queue_symbols(1, 144, BINS, 100);
    dead_chains = 32'(1) << failed;
    queue_symbols(1, 144, BINS, 100);
    dead_chains = '0;
    queue_symbols(1, 144, BINS, 100);
    flagged_downdate(KIND_DEAD, failed, DOWNDATE_LIMIT, tlast, report, done);
    expect_swap(SET_CORRECTED, done);
    queue_symbols(3, 144, BINS, 100);
    wait_output_drained(40000);
    if (current_set != SET_CORRECTED) begin
      fail("random set without its failed chain not live");
    end

    // partial sums at full scale, clamped at the upper limit
    full_scale_clamp();
  endtask

  // ---------------------------------------------------------------------------
  // a session's first Gram beat around the clock a downdate is armed
  // Set 0 is live and a session of set 1 has sent its weight words when chain 5 is flagged. The run
  // first finds the last clock in which ld_ready is high before that downdate (arming clock A, counted
  // from the tlast), then for each offset starts again from a core reset and offers the first Gram beat
  // in clock A + offset, after the last weight beats in the clocks before it. A Gram beat accepted up to
  // A belongs to the session, so the fault waits for ld_last and set 1 loses chain 5. A later one is
  // held, so the session is aborted and set 0 loses chain 5.

  localparam int SET_ARM_NEW = 15;
  localparam int GRAM_ARM = 16;
  localparam int ARM_CHAIN = 5;
  localparam int ARM_TAIL = 8;

  int arm_after_tlast;
  bit arm_driving;
  longint arm_first_gram;
  int arm_ready_low;

  function automatic beat_t arming_weight(int set, int word);
    return weight_beat(set, word / (GROUPS * 8), (word / 8) % GROUPS, word % 8);
  endfunction

  // The last weight words in the clocks before `offered`, then the 144 Gram beats back to back.
  task automatic drive_arming_beats(int set, longint offered);
    beat_t beats [$];
    for (int word = WORDS - ARM_TAIL; word < WORDS; word++) begin
      beats.push_back(arming_weight(set, word));
    end
    for (int row = 0; row < GRAM_ROWS; row++) begin
      beats.push_back(gram_beat(set, row, row == GRAM_ROWS - 1));
    end
    arm_driving = 1;
    arm_first_gram = 0;
    arm_ready_low = 0;
    if (cycle >= offered - ARM_TAIL - 1) begin
      fail($sformatf("first Gram beat due in clock %0d, too early to offer it there", offered));
    end
    while (cycle < offered - ARM_TAIL - 1) begin
      @(posedge bench_clk);
    end
    foreach (beats[index]) begin
      drive_ld_addr <= beats[index].addr;
      drive_ld_data <= beats[index].data;
      drive_ld_last <= beats[index].last;
      drive_ld_valid <= 1'b1;
      do begin
        @(posedge bench_clk);
        if (ld_ready !== 1'b1 && arm_first_gram != 0) begin
          arm_ready_low++;
        end
      end while (ld_ready !== 1'b1);
      if (index == ARM_TAIL) begin
        arm_first_gram = cycle;
      end
    end
    drive_ld_valid <= 1'b0;
    drive_ld_last <= 1'b0;
    arm_driving = 0;
  endtask

  task automatic wait_arming_beats(int limit);
    longint start;
    start = cycle;
    while (arm_driving) begin
      @(posedge bench_clk);
      if (cycle - start > limit) begin
        fail("the session's last beats were never taken");
        return;
      end
    end
  endtask

  // Set 0 live after a core reset, then set 1's weight words but the last few, then the flagged symbol.
  // Returns the clock of its tlast on the last lane.
  task automatic arming_setup(output longint tlast);
    longint previous_tlast [4];
    longint start;
    core_reset(150.0);
    load_set(SET_0);
    discard_symbol();
    queue_symbols(1, 96, BINS, 0);
    for (int word = 0; word < WORDS - ARM_TAIL; word++) begin
      load_queue.push_back(arming_weight(SET_1, word));
    end
    wait_load_idle(20000);
    wait_output_drained(20000);
    if (current_set != SET_0) begin
      fail("set 0 not live before the flagged symbol");
    end
    for (int lane = 0; lane < 4; lane++) begin
      previous_tlast[lane] = lane_tlast_cycle[lane];
    end
    dead_chains = 32'(1) << ARM_CHAIN;
    queue_symbols(1, 96, BINS, 0);
    dead_chains = '0;
    start = cycle;
    forever begin
      bit all;
      @(posedge bench_clk);
      all = 1;
      for (int lane = 0; lane < 4; lane++) begin
        all &= lane_tlast_cycle[lane] != previous_tlast[lane];
      end
      if (all) begin
        break;
      end
      if (cycle - start > 20000) begin
        fail("the flagged symbol never ended");
        break;
      end
    end
    tlast = last_tlast_cycle();
  endtask

  // With no beat offered, ld_ready falls for the downdate and the session is aborted.
  task automatic arming_calibrate();
    longint tlast;
    longint report;
    longint fall;
    arming_setup(tlast);
    fall = 0;
    while (fall == 0) begin
      @(posedge bench_clk);
      if (ld_ready !== 1'b1) begin
        fall = cycle;
      end else if (cycle - tlast > 2000) begin
        fail("ld_ready never fell for the downdate of the flagged chain");
        fall = cycle;
      end
    end
    arm_after_tlast = int'(fall - 1 - tlast);
    expect_fault(KIND_ABORTED, ARM_CHAIN, 400, report);
    note($sformatf("arming: ld_ready last high %0d clocks after the tlast, abort reported %0d clocks after it",
                   arm_after_tlast, report - tlast));
  endtask

  task automatic arming_point(int offset);
    longint tlast;
    longint armed;
    longint offered;
    longint first;
    longint second;
    longint done;
    longint commit;
    int first_kind;
    int swaps;
    bit expect_wait;
    logic [7:0] status;
    logic [7:0] count;
    logic [7:0] last;
    string observed;

    arming_setup(tlast);
    armed = tlast + arm_after_tlast;
    offered = armed + offset;
    expect_wait = offset <= 0;
    fork
      drive_arming_beats(SET_1, offered);
    join_none

    // the first report tells which way the DUT went
    first = 0;
    while (fault_events.size() == 0 && cycle - tlast < 40000) begin
      @(posedge bench_clk);
    end
    first_kind = fault_events.size() != 0 ? fault_events[0].kind : -1;
    expect_fault(expect_wait ? KIND_DEAD : KIND_ABORTED, ARM_CHAIN, 100, first);
    if (expect_wait) begin
      if (arm_first_gram != offered) begin
        fail($sformatf("offset %0d: first Gram beat offered in clock %0d taken in %0d", offset, offered,
                       arm_first_gram));
      end
      wait_arming_beats(2000);
      commit = load_commit_cycle;
      if (first <= commit) begin
        fail($sformatf("offset %0d: downdate started %0d clocks before the session's ld_last", offset,
                       commit - first));
      end
      watch_ready(commit + 2, "from a commit through its downdate to the swap");
      second = first;
      expect_done(DOWNDATE_LIMIT + 6000, done);
      expect_swap(SET_ARM_NEW, done);
    end else begin
      for (longint clock = armed + 1; clock <= first && clock < armed + 256; clock++) begin
        if (ld_ready_history[clock % 256]) begin
          fail($sformatf("offset %0d: ld_ready high in clock %0d, between the arming clock and the abort", offset,
                         clock));
        end
      end
      if (arm_first_gram != 0 && arm_first_gram <= first) begin
        fail($sformatf("offset %0d: first Gram beat taken in clock %0d, before the abort", offset, arm_first_gram));
      end
      watch_ready(first, "from an abort until its swap");
      expect_fault(KIND_DEAD, ARM_CHAIN, 400, second);
      expect_done(DOWNDATE_LIMIT + 6000, done);
      expect_swap(SET_0_DD5, done);
      commit = 0;
    end
    if (done - tlast > DOWNDATE_LIMIT) begin
      fail($sformatf("offset %0d: chain %0d corrected %0d clocks after the tlast", offset, ARM_CHAIN, done - tlast));
    end
    queue_symbols(1, 96, BINS, 100);
    wait_output_drained(20000);

    // an aborted session is dropped through its ld_last, and nothing is committed
    wait_arming_beats(4000);
    swaps = swaps_seen;
    queue_symbols(2, 96, BINS, 100);
    wait_output_drained(20000);
    clocks(200);
    expect_no_reports($sformatf("after the session's ld_last (offset %0d)", offset));
    if (swaps_seen != swaps) begin
      fail($sformatf("offset %0d: a swap after the session's last beat", offset));
    end
    if (current_set != (expect_wait ? SET_ARM_NEW : SET_0_DD5)) begin
      fail($sformatf("offset %0d: %s live, expected %s", offset, current_set >= 0 ? set_names[current_set] : "no set",
                     expect_wait ? set_names[SET_ARM_NEW] : set_names[SET_0_DD5]));
    end

    ring_clocks(33);
    ring_read(REG_STATUS, status);
    ring_read(REG_FAULT_COUNT, count);
    ring_read(REG_LAST_FAULT, last);
    if (status[0] !== !expect_wait) begin
      fail($sformatf("offset %0d: STATUS %h, session aborted bit should be %0d", offset, status, !expect_wait));
    end
    if (count !== 8'd1) begin
      fail($sformatf("offset %0d: FAULT_COUNT %0d after one downdate", offset, count));
    end
    if (last !== {1'b0, 2'(KIND_DEAD), 5'(ARM_CHAIN)}) begin
      fail($sformatf("offset %0d: LAST_FAULT %h", offset, last));
    end

    observed = $sformatf("first report kind %0d at tlast+%0d, first Gram beat taken at A%s%0d", first_kind,
                         first - tlast, arm_first_gram >= armed ? "+" : "", arm_first_gram - armed);
    if (commit != 0) begin
      observed = {observed, $sformatf(", ld_last at tlast+%0d, ld_ready low %0d clocks in the Gram beats",
                                      commit - tlast, arm_ready_low)};
    end else begin
      observed = {observed, $sformatf(", downdate start at tlast+%0d", second - tlast)};
    end
    observed = {observed, $sformatf(", fault_done at tlast+%0d, bench's live set %s, STATUS %h, FAULT_COUNT %0d", done - tlast,
                                    current_set >= 0 ? set_names[current_set] : "none", status, count)};
    if (expect_wait) begin
      $display("ARMING offset %0d expected wait, observed %s", offset, observed);
    end else begin
      $display("ARMING offset %0d expected abort, observed %s", offset, observed);
    end
  endtask

  // ---------------------------------------------------------------------------
  // a waiting first beat against a downdate flagged in a swap's guard
  // Set 1 commits during symbol 2, and the first word of a session of set 0 follows its ld_last at once
  // and is taken in the next clock. Chain 5 is flagged at the tlast of symbol 2, and symbol 3 follows with
  // no gap, so the swap to set 1 comes first and the flag lands in its guard. The waiting beat opens no
  // session before that downdate: nothing is aborted, set 1 loses chain 5, and then the session of set 0
  // commits and goes live without chain 5 (kind 3).

  localparam int GUARD_FLAG_SYMBOL = 2;

  task automatic guard_flag_case();
    longint start;
    longint commit;
    longint report;
    longint done;
    longint tlast;
    longint swap_first;
    longint first_report;
    longint first_done;
    int commits;
    logic [7:0] status;
    logic [7:0] count;
    logic [7:0] last;

    core_reset(150.0);
    load_set(SET_0);
    discard_symbol();
    queue_symbols(GUARD_FLAG_SYMBOL, 96, BINS, 200);
    dead_chains = 32'(1) << ARM_CHAIN;
    queue_symbols(1, 384, BINS, 200);
    dead_chains = '0;
    queue_symbols(1, 96, BINS, 0);
    queue_symbols(24, 96, BINS, 200);
    wait_symbols_started(GUARD_FLAG_SYMBOL + 1, 20000);

    // set 1, then set 0 with its first beat right behind set 1's ld_last
    commits = load_commits;
    queue_session(SET_1, 0, 0, 0);
    queue_session(SET_0, 0, 0, 0);
    start = cycle;
    while (load_commits == commits && cycle - start < 20000) begin
      @(posedge bench_clk);
    end
    commit = load_commit_cycle;
    clocks(3);
    if (load_commits != commits + 1 || load_last_accept_cycle != commit + 1) begin
      fail("guard case not reached: the next session's first beat was not taken right after ld_last");
    end
    if (symbols_started_max() != GUARD_FLAG_SYMBOL + 1) begin
      fail("guard case not reached: set 1 committed outside the flagged symbol");
    end
    watch_ready(commit + 2, "between a commit and its swap");
    expect_swap(SET_1, commit);

    // the downdate of chain 5, after the guard and with no session open
    start = cycle;
    while (fault_events.size() == 0 && cycle - start < 40000) begin
      @(posedge bench_clk);
    end
    if (fault_events.size() != 0 && fault_events[0].kind == KIND_ABORTED) begin
      fail($sformatf("guard case: session aborted (kind 2) by chain %0d, flagged in the guard with no session open",
                     fault_events[0].chain));
      void'(fault_events.pop_front());
    end
    expect_fault(KIND_DEAD, ARM_CHAIN, 2000, report);
    tlast = last_tlast_cycle();
    while (current_set != SET_1 && cycle - report < 4000) begin
      @(posedge bench_clk);
    end
    swap_first = symbol_first_cycle(GUARD_FLAG_SYMBOL + 1);
    if (current_set != SET_1 || swap_symbol != GUARD_FLAG_SYMBOL + 1) begin
      fail("guard case not reached: set 1 did not go live at the symbol after the flagged tlast");
    end
    if (report < swap_first + SWAP_GUARD) begin
      fail($sformatf("guard case: downdate started %0d clocks after the swap", report - swap_first));
    end
    watch_ready(commit + 2, "from a commit through a downdate flagged in its guard to the next swap");
    expect_done(DOWNDATE_LIMIT + 6000, done);
    if (done - tlast > DOWNDATE_LIMIT) begin
      fail($sformatf("guard case: chain %0d corrected %0d clocks after the tlast", ARM_CHAIN, done - tlast));
    end
    expect_swap(SET_ARM_NEW, done);
    first_report = report;
    first_done = done;
    queue_symbols(24, 96, BINS, 200);

    // the waiting beat's session, then chain 5 removed from it again
    wait_load_idle(40000);
    if (load_commits != commits + 2) begin
      fail("guard case: the session of set 0 did not commit");
    end
    commit = load_commit_cycle;
    watch_ready(commit + 2, "from a commit through the re-removal to the swap");
    expect_fault(KIND_REQUEUED, ARM_CHAIN, 2000, report);
    expect_done(DOWNDATE_LIMIT + 6000, done);
    expect_swap(SET_0_DD5, done);
    wait_output_drained(60000);
    queue_symbols(2, 96, BINS, 100);
    wait_output_drained(20000);
    expect_no_reports("after the guard case");
    if (current_set != SET_0_DD5) begin
      fail($sformatf("guard case: %s live, expected %s", current_set >= 0 ? set_names[current_set] : "no set",
                     set_names[SET_0_DD5]));
    end

    ring_clocks(33);
    ring_read(REG_STATUS, status);
    ring_read(REG_FAULT_COUNT, count);
    ring_read(REG_LAST_FAULT, last);
    if (status[0] !== 1'b0 || count !== 8'd2 || last !== {1'b0, 2'(KIND_REQUEUED), 5'(ARM_CHAIN)}) begin
      fail($sformatf("guard case: STATUS %h, FAULT_COUNT %0d and LAST_FAULT %h, expected the aborted bit clear, 2 and %h",
                     status, count, last, {1'b0, 2'(KIND_REQUEUED), 5'(ARM_CHAIN)}));
    end
    $display("ARMING guard case: flagged symbol's tlast at +0, swap at +%0d, downdate start at +%0d, fault_done at +%0d, STATUS %h",
             swap_first - tlast, first_report - tlast, first_done - tlast, status);
  endtask

  task automatic run_arming();
    int from;
    int to;
    watchdog_cycles = 400000;
    from = -2;
    to = 2;
    void'($value$plusargs("arm_from=%d", from));
    void'($value$plusargs("arm_to=%d", to));
    read_model_sets();
    check_downdate(SET_0, ARM_CHAIN, -1, SET_0_DD5);
    copy_gram(SET_1, GRAM_ARM);
    downdate_set(SET_1, SET_ARM_NEW, GRAM_ARM, ARM_CHAIN);
    set_names[SET_ARM_NEW] = "set1 without chain 5";
    for (int word = 0; word < WORDS; word++) begin
      if (weight_sets[SET_ARM_NEW][word] !== weight_sets[SET_0_DD5][word]) begin
        break;
      end
      if (word == WORDS - 1) begin
        fail("the two outcomes give the same weights");
      end
    end
    start_run(150.0);
    write_thresholds(THR_DEAD, 12'hFFF);
    arming_calibrate();
    for (int offset = from; offset <= to; offset++) begin
      arming_point(offset);
    end
    guard_flag_case();
  endtask

  `include "ulc_tb_handshakes.svh"

  // ---------------------------------------------------------------------------

  task automatic run_test();
    case (test_name)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "load_swap": run_load_swap();
      "ordering": run_ordering();
      "faults": run_faults();
      "ring": run_ring();
      "resets": run_resets();
      "reset_length": run_reset_length();
      "extremes": run_extremes();
      "arming": run_arming();
      "handshakes": run_handshakes();
      default: fail({"unknown run ", test_name});
    endcase
    finish_run();
  endtask
