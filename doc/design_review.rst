Shishi-ULC design review
========================

The plan was reviewed by reading, before any design work, by reviewers who had only the requirements and the plan.
A second review worked further cases through it, and the changes that the design then made to the plan were
reviewed in the same way. Each row gives the failing case, its severity, what we did, and the test or run that
covers it. Test names are runs of the top-level testbench. The design uses ``NUM_CMAC`` = 3, and a second build of
the same bench with ``NUM_CMAC`` = 4 covers the other count. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 32 10 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The lower partitions were fed one clock after the upper ones, so each lower adder took the upper sum of the
       previous subcarrier and every output word mixed two subcarriers.
     - critical
     - The lower partitions get samples and every ``smp_`` control two clocks after the upper ones, and the output
       credit counts them.
     - Every run, each word compared bit for bit, and test=workload
   * - R2
     - A commit in symbol s and a fault at its ``tlast`` started an in-place downdate, and the next symbol swapped in a
       copy with only groups 0 to 32 corrected. A second fault one symbol after the first did the same.
     - critical
     - A downdate fixes its read copy when it starts, and a pending swap is held until ``fault_done``.
     - test=load_swap with eight-in-nine lanes, test=faults with a second fault one symbol later
   * - R3
     - ``ld_ready`` rose at ``fault_done``, so a new session overwrote the corrected copy before its swap, and a beat
       taken as a downdate started opened a session during it.
     - critical
     - ``ld_ready`` is low from a commit or ``fault_done`` until the swap and while a downdate runs, and falls before
       one starts.
     - test=load_swap (session right after ``fault_done``), test=ordering (beat as the downdate is armed)
   * - R4
     - The downdate steps were written for W instead of the stored conj(W). A small case gave alpha = -5/9 instead of 1/3.
     - major
     - The Gram SRAMs hold conj(G) and every step works on stored words.
     - The model against an MMSE solution without the chain, test=faults bit for bit
   * - R5
     - With ``ld_last`` one clock before a first sample, the swap overtook the session's last weight write, and 48
       subcarriers a symbol used a stale word.
     - major
     - A swap is armed only after every partition has drained its load writes and the Gram writes are done.
     - test=load_swap (``ld_last`` right before a first sample, last word in group 0)
   * - R6
     - A core reset released mid-symbol made every detector compare a partial sum and flag all 32 chains, queuing
       downdates on undefined SRAMs with ``ld_ready`` held low.
     - critical
     - Detectors judge only symbols whose first sample they saw, and no downdate starts after a core reset before a
       commit.
     - test=resets (core reset released mid-symbol)
   * - R7
     - The 24,000-clock bound was counted from the commit, so a fault early in a long session waited 2,448 beats or,
       with a slow host, without end.
     - major
     - Gram beats come last, and the bound holds when they are sent back to back. A fault in the weight beats
       aborts the session, and the bound counts from the flagged symbol's ``tlast``.
     - test=faults (fault in weight beats and in Gram beats, measured from ``tlast``)
   * - R8
     - Two chains flagged at one ``tlast`` need 36,864 clocks of multiply-accumulates, and both cannot meet 24,000.
     - major
     - None. The requirements fix one multiply-accumulator per partition. The interface states 21,612 clocks for one
       fault and 43,224 for two.
     - test=faults (two chains at one ``tlast``, both figures printed)
   * - R9
     - At ``NUM_CMAC`` = 3 the join fed 11 subcarriers in 88 clocks into partitions that finish 8, and the rest was
       lost.
     - major
     - The join limits its pops, now by the block schedule (row C1).
     - test=workload and test=backpressure, which run at ``NUM_CMAC`` = 3, and the same runs at 4
   * - R10
     - With ``out_tready`` taken through a register, a beat accepted at one edge was shown again and taken twice.
     - critical
     - ``out_tready`` drives the output register's enable and the FIFO pop directly, with 472 ps left after its 405 ps.
     - test=backpressure (random ``out_tready``, handshake assertions)
   * - R11
     - About 2,760 bits cross the spine edges on branches that part near the root, and OCV left the worst pair 10 ps
       short of hold at FF. Hold buffers would take 9 to 28% of the spine.
     - major
     - The spine's launching boundary registers are clocked about 30 ps after the partitions and its capturing ones
       about 30 ps before, within the 100 ps skew.
     - Flat timing at FF across both levels and the hold-buffer area check, from the first routed run
   * - S1
     - After an abort, the host sends the set again as told. That set still holds the failed chain, which is excluded
       and so never flagged again, and it stays in the sum for good.
     - major, held
     - At every commit each excluded chain is removed again from the committed set before its swap (kind 3). A chain
       that the host already removed is left exactly as it was.
     - test=faults (abort, session sent again, re-removal)
   * - S2
     - A core reset empties lane FIFOs that held different numbers of samples, and the lanes restart at different
       points. The join then pairs the wrong chains for good.
     - critical, held
     - Each lane drops samples through its first ``tlast``. A lane that dropped more than 16 samples fewer than another
       drops one more symbol.
     - test=resets (lanes held on both sides of a tlast at two core resets), test=reset_length
   * - S3
     - A fault aborts a session after 1,000 weight beats, and the host's DMA then goes on. The rest of the beats could be
       committed as a set whose first 1,000 words are old.
     - major, held
     - After an abort the block drops every beat through the session's ``ld_last``, and the host finishes the session
       before sending it again.
     - test=faults (the DMA continues after the abort)
   * - S4
     - A strong chain fails with alpha = 0.25 and b = 3, which saturates at 1 in 16 bits. The survivors get 0.15
       instead of 0.3.
     - major, held
     - b is sent as a mantissa with a shared exponent on ``dd_exp`` (row C3).
     - The model's strong-chain case, test=faults
   * - S5
     - With the port budgets counted from the ``clk`` port, up to 595 ps of insertion leaves an output register no time,
       and zero minimum input delays need about 500 ps of hold delay on each input bit.
     - not held
     - Port budgets count from the mean clock arrival at the port registers, as sign-off measures them. Insertion delay
       then does not eat the 472 ps, and input hold needs only the skew between neighbouring blocks' registers. The
       chip's tree must give those blocks the same arrival, which is a rule for chip integration.
     - Port budgets and port-register skew at sign-off, flat timing at FF
   * - S6
     - With three MACs the join allowed eight pops in each slot of 11 clocks. A subcarrier then took 11 clocks, and
       11 x 3 = 33 exceeds the limit of 32.05 on clocks times MACs. No tuning could recover it.
     - major, held
     - The block schedule (row C1), which takes 32 / 3 = 10.67 clocks a subcarrier.
     - test=workload (10.67 clocks a subcarrier at three MACs), and its ``NUM_CMAC`` = 4 build
   * - C1
     - Block schedule. We checked that a double-buffered sample store is enough. With completions 32 clocks apart, block
       b-1 reads its half in clocks C to C+31 and block b+1 writes it no earlier than C+32. The weight bank is read once
       in four clocks, which leaves every SRAM free in three clocks of four for loads and downdates.
     - sound
     - None needed.
     - test=workload (10.67 clocks a subcarrier), test=backpressure, and the ``NUM_CMAC`` = 4 build (8 clocks)
   * - C2
     - Swap guard. After a swap the previous symbol's last block still reads the old copy for about 40 clocks, so a load
       or downdate write there would change a block in flight.
     - sound
     - ``ld_ready`` stays low and no downdate starts for 80 clocks after a swap, twice the need. The cost falls within
       the downdate's 300-clock start allowance.
     - test=ordering (commit and fault right after a swap)
   * - C3
     - Shared exponent on ``dd_``. We checked the ranges. With alpha clamped to [2^-14, 1], the exponent spans 0 to 14.
       The mantissa stays below 2 in magnitude, because the weight is below 1 and m below 2. The S4 case gives
       e = 2, m = 1.0 and survivors of 0.3 in exact values. Stored, it gives alpha = 0.2504, e = 1, m = 32,720
       (1.997), b = 1.498 x 2^1 and survivors of 0.2996.
     - sound
     - None needed.
     - The model against an MMSE solution, test=faults
   * - C4
     - The SRAM row of the plan paired the five SRAMs pin edge to pin edge. The write data reaches all five at the
       same pin heights, so its nets and their buffers crossed SRAMs, and global routing overflowed by about
       15,000 in the row.
     - major
     - Every SRAM faces east into its own channel open to the south, and gets a fixed write-data buffer per bit at
       the channel's foot. The overflow fell to about 4,000; the rest is still open.
     - Global route of the placed partition (runs, records r04 and r06)
   * - P1
     - Port capture (commit a785d10) review. A beat offered in the clock right after a committing ``ld_last`` is
       taken and waits through the swap and its guard. With a chain flagged at the tlast before that swap, the
       flag lands in the guard, and at the guard's end the beat popped and opened a weight session in the clock
       the downdate became wanted, which the arming window then aborted (kind 2, then kind 0, STATUS aborted set).
     - major, held
     - The fault controller holds a session-opening beat while a downdate is wanted and no session is in its
       weight beats (commit 8ff5644), so the beat waits through the downdate and its swap as the interface's row
       Load against swap states.
     - test=arming, guard case, seen to fail on a785d10
   * - P2
     - Port capture review. After a dropped ``ld_last`` the interface's Ready list had no item for the one low
       clock, and said the next beat waits 80 clocks after a swap that never comes.
     - minor, held
     - The interface states ``ld_ready`` low in the second clock after every ``ld_last`` and limits the 80-clock
       wait to a committing ``ld_last`` (commit 8ff5644).
     - test=handshakes (abort part)
   * - P3
     - Port capture review. "``ld_ready`` rises again within three clocks" after a downdate's fall is false when a
       weight beat waits for a partition's credit ahead of the first Gram beat: the rise then waits for the credit.
     - minor, held
     - The interface counts the three clocks from the last beat accepted before the fall leaving the buffer
       (commit 8ff5644). The old two-slot buffer behaved the same way.
     - No test at the ports drives a credit wait across that fall.
