Shishi-ULC specification
========================

Shishi-ULC is the uplink combiner of a 32T32R massive-MIMO radio unit. It takes the frequency-domain
samples of 32 receive chains for one 100 MHz carrier, combines them into four MIMO layers one subcarrier
at a time, and repairs its own combining weights when a chain fails. The radio ASIC carries two of them,
one per carrier. The block is built in ASAP7 as a top level (the spine) around four copies of one
hardened partition, each owning eight chains, and runs at 1,105.92 MHz.

The ports and registers, with every rule a testbench needs, are in the interface specification. This
document explains how the design works and why its sizes are what they are.


Numbers
-------

Every other figure in this document follows from the few in the table below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Quantity
     - Value
     - Derivation
   * - Sample rate
     - 122.88 Msps
     - 4,096-point FFT at 30 kHz spacing
   * - Core clock ``clk``
     - 1,105.92 MHz
     - nine times the sample rate, a period of 904.22 ps (904.2 ps in the constraints)
   * - Symbol
     - 39,456 clocks
     - 4,096 + 288 samples of 9 clocks each
   * - Carrier
     - 3,276 subcarriers
     - 273 PRBs of 12 subcarriers
   * - Groups
     - 69 used, 72 held
     - 4 PRBs (48 subcarriers) share one weight set, 3,276 / 48 = 68.25
   * - Combining time
     - 8 clocks a subcarrier
     - 32 clocks for a block of four subcarriers (section Combining)
   * - Load
     - 66%
     - 3,276 x 8 = 26,208 of 39,456 clocks
   * - Register ring clock ``ring_clk``
     - 100 MHz
     - asynchronous to ``clk``

A lane from a realistic FFT carries eight chains whose transforms each give one bin every nine clocks,
so it delivers eight samples in nine clocks while bins are valid and nothing during the cyclic prefix
and guard bins. The 3,276 subcarriers of a symbol then arrive in 29,484 clocks and leave 9,972 clocks
idle. We design for lanes at one sample per clock as well.


Combining
---------

Data flow
~~~~~~~~~

Each of the four sample lanes carries the eight chains of one partition, subcarrier-major and
chain-minor. A subcarrier is thus eight consecutive samples. The spine takes each lane into its own
four-entry skid FIFO and pops all four lanes together. The popped samples go to the detectors and, one
lane each, to the four partitions (lane 0 to ``u_part_nw``, 1 to ``u_part_sw``, 2 to ``u_part_ne``, 3 to
``u_part_se``). The partitions run in lockstep and never stall, and the only flow control is at the lane
join.

No lane input reaches logic. ``rxN_tvalid`` and ``rxN_tlast`` go into plain registers, and while ``rxN_tready``
is high the FIFO entry under the next write pointer takes the data at every edge. The registered valid then
only decides whether the write pointer moves on, and a sample can still leave in the clock after it arrived.

The combining weights are stored conjugated, so that layer l of the output is the plain sum over the 32
chains of v(n,l) x(n). Each partition forms the sum over its own eight chains, adds the sum of the
partition above it, and passes the result down. The spine's final adder adds the two lower partitions'
sums and writes one 128-bit word per subcarrier into the output FIFO.

Block schedule
~~~~~~~~~~~~~~

A partition has ``NUM_CMAC`` complex multiply-accumulators (CMACs), written N below, and works on blocks
of N consecutive subcarriers. Blocks start at the first subcarrier of every symbol. Because 3,276 and 48
are multiples of 3 and of 4, a block never crosses a group or a symbol.

The samples of a block are written into one half of a double-buffered sample store as they arrive. In the
clock after the last one arrives (block completion), processing starts and takes exactly 32 clocks. In
processing clock t = 4n + l (chain n from 0 to 7, layer l from 0 to 3), CMAC k multiplies the sample of
subcarrier k and chain n by v(n,l) and adds the product to its layer-l accumulator. One weight word holds
all four layers of one chain. The weight bank is therefore read once every four clocks, and each word serves
all N CMACs. After processing, the N results leave on ``ps_out_`` one per clock, in subcarrier order.

The join lets block completions follow each other by at least 32 clocks and pops at most 8N samples in any
32 clocks. A block of the store is then free in time. Say block b-1 completes at clock C. It reads its half
of the store in clocks C to C+31. Block b completes at C+32 or later, and block b+1, which writes the same
half, sends its first sample after block b's last, which is no earlier than C+32. The weight copy that a block
uses is the one selected at its first sample and travels with the block.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ``NUM_CMAC``
     - Per subcarrier
     - Symbol
     - Load
   * - 4
     - 32 / 4 = 8 clocks
     - 26,208 clocks
     - 66% of 39,456
   * - 3
     - 32 / 3 = 10.67 clocks
     - 34,944 clocks
     - 89% of 39,456

Both counts keep up with a full carrier. At N = 3 the join runs slower than a realistic
lane (one subcarrier in 9 clocks). The lanes are then held back during the symbol and catch up in the 4,512
clocks of the cyclic prefix and guard bins.

``NUM_CMAC`` is a package parameter in {3, 4}, planned at 4. It was set at the first synthesis to the value
whose cell count is nearest the estimate of 28,000 cells a partition, which is 3 (section Size).

Partial sums and the lower feed
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ps_out_data`` is driven straight from registers and ``ps_in_data`` goes straight into registers. The
hop from an upper partition to the one below is register to register with only wire and buffers between.
The upper sum of subcarrier k sits in the upper ``ps_out_`` register one clock after the upper partition
has finished it, and in the lower ``ps_in_`` register one clock later. We therefore give the lower
partitions (sw, se) every sample and every ``smp_`` control exactly two clocks after the upper ones (nw,
ne). The lower partition then finishes subcarrier k in the very clock its ``ps_in_`` register holds the
upper sum, and the four partitions stay identical. The upper partitions' ``ps_in_`` pins are tied to zero
at the top. The output FIFO's credit counts the two extra clocks.

Final adder and output FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final adder adds the sw and se sums per layer and component, rounds, saturates and writes one word into
the output FIFO, with ``out_tlast`` on the last subcarrier of a symbol. The join takes one output slot at the
first sample of every subcarrier that it pops and gets it back when a word leaves the output port. The
FIFO therefore never overflows. It holds 16 words, with 17 slots counting the output register. With ``out_tready``
high, four words leave every 32 clocks at N = 4, and the FIFO only fills when the consumer stalls.

``out_tready`` drives the output register's load enable and the FIFO pop directly. A ready taken through a
register would repeat or drop a beat.

Fixed-point formats
~~~~~~~~~~~~~~~~~~~

Qm.n is signed two's complement with m integer bits, sign included, and n fraction bits. Rounding is half
up, round(v, s) = (v + 2^(s-1)) >> s with an arithmetic shift, and round(v, 0) = v. sat(v, N) clamps v to
the N-bit signed range. The model, the RTL and the testbench follow these formats bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Quantity
     - Format
     - Rule
   * - Sample I, Q
     - Q1.11
     - 12 bits each, from the lane as ``{Q, I}``
   * - Weight v, Re and Im
     - Q1.15
     - stored conjugated, 16 bits each
   * - Combining accumulator
     - 32 bits at 2^-26
     - re += vr xr - vi xi, im += vr xi + vi xr, exact over eight chains
   * - Partial sum
     - Q6.18
     - sat(round(acc, 8), 24), then ``ps_out`` = sat(that + ``ps_in``, 24)
   * - Output
     - Q5.11
     - sat(round(sw + se, 7), 16) of the two lower partial sums, added exactly in 25 bits
   * - Gram entry
     - Q7.9
     - Gs = conj(G), 16 bits
   * - a
     - Q4.12
     - a_l = sat(round(sum_k Gs(l,k) conj(v_f,k), 12), 16), the sum exact at 2^-24
   * - p, alpha
     - 2^-27
     - p = sum_l (vr_l ar_l - vi_l ai_l), alpha = 2^27 - p clamped to [2^13, 2^27]
   * - m (reciprocal)
     - unsigned Q2.14
     - m = floor(2^41 / A) with A = alpha << e in (2^26, 2^27]
   * - b, exponent
     - Q2.14, 4 bits
     - b_l = sat(round(v_f,l m, 15), 16), true value b x 2^exp with exp = e
   * - c
     - Q1.15
     - c = sat(round(sum_l v_n,l a_l, 12), 16), the sum exact at 2^-27

The accumulator cannot overflow. One real or imaginary part is at most 2 x 2^11 x 2^15 = 2^27 in magnitude,
and eight of them at most 2^30, which 32 bits hold. The partial sums can clamp. With every weight field at
-32768 and every sample component at -2048, each imaginary part is 2^27, a partition's rounded sum is 2^22,
and the lower partitions' 24-bit sums clamp at 2^23 - 1, so every layer of the output word reads 0x7fff0000.
Only the lower clamp is out of reach, because the least sum of two partitions is -2^23 + 2^7. The output has
the same LSB as a sample.


Load and swap
-------------

The weight bank
~~~~~~~~~~~~~~~

Each partition keeps two copies of its 576 weight words (72 groups of eight chains) in five 256x128 SRAMs.
Word i = 8g + c of copy k is held in SRAM (i mod 5) at row 128k + (i div 5). Rows 0 to 115 and 128 to 243
are used. One copy is active and feeds the combiner, and the other is idle and takes loads and
corrections. A copy-select bit in each partition follows ``smp_swap``. It starts at copy 0 after a core
reset.

Read data from the SRAM is registered after the five-way select, because the SRAM's clock-to-output time
(218 ps typical, taken 10% slower) and the select leave no room for a multiplier in the same clock. The SRAM
wrappers register read data only in the clock after a read with ``ce_in`` high.

SRAM arbitration
~~~~~~~~~~~~~~~~

The combiner's read always takes its SRAM. Load writes, downdate reads and writes, and readback reads share
one further access a clock, on any SRAM that the combiner leaves free, granted round robin. The combiner
reads once in four clocks. In three clocks of four every SRAM is free, and an eligible requester waits
at most a few clocks. The order among these three requesters is free. The rules of section Ordering rules
keep them from meeting on one word.

The two Gram SRAMs in the spine have no combiner. The Gram beats of a load write them, and the downdate
front end reads and rewrites them. These never overlap, because ``ld_ready`` is low while a downdate runs
and a downdate never starts during Gram beats.

Load sessions
~~~~~~~~~~~~~

The host sends weights and Gram matrices on the 128-bit load stream. A session writes weight words into the
idle copy, then the 144 Gram beats (two for each of the 72 groups) into the Gram SRAMs by row, in any order,
and marks its last beat with ``ld_last``, which commits it. Any beat opens a session. A commit arms a swap.

Weight beats leave the spine through a small beat buffer and a credit of eight writes for each partition,
and each partition reports when all its accepted writes have reached the SRAMs. A credit comes back eight
clocks after it is spent, so eight credits keep up with one write a clock, and a write loses its SRAM to the
combiner's read for at most one clock in four. A weight beat therefore waits at most one clock for its credit.
A swap is armed only when every partition reports that its writes are done and the Gram writes are done. A set
committed with ``ld_last`` right before a symbol's first sample therefore never swaps in ahead of its own last
write.

The load inputs meet at most a load enable. ``ld_valid`` goes into a plain register, and each beat into a
capture register that loads while ``ld_ready`` is high, with a skid register behind it for the older beat while
the head waits for a credit. The spine learns of a transfer one clock after it, so ``ld_ready`` falls one clock
later after ``ld_last``, and a beat taken in that clock opens the next session. It waits in the buffer until
the swap's guard has passed, and through any downdate that is wanted by then and that downdate's swap.

Swap and guard
~~~~~~~~~~~~~~

The spine swaps copies at the first sample of a symbol, by sending ``smp_swap`` with that sample to all
four partitions. A symbol therefore never mixes two sets. After a swap the partitions still read the old
copy, now idle, for the previous symbol's last block. That block can complete just before the swap and then
reads for 32 clocks of processing, two clocks of lower feed and a few clocks of pin registers and read
pipeline, about 40 clocks. For 80 clocks after a swap, twice that, ``ld_ready`` stays low and no downdate
starts.

``ld_ready`` is low during a core reset, from the second clock after the ``ld_last`` transfer of a commit, or
from a ``fault_done``, until its swap and the guard, while a downdate runs, and while one is being armed. The
last rule has one exception. While a session sends its Gram beats, a waiting downdate holds nothing, and the
beats go on to ``ld_last``. So at most one set waits for a swap.


Detectors
---------

The spine taps every popped sample into the detector of its chain. Over one symbol a detector sums the power
I^2 + Q^2 in 36 saturating bits and counts clipped samples, those with either component at -2048 or 2047, in 12
saturating bits. At the popped ``tlast`` it flags the chain dead when (power >> 4) < ``THR_POWER`` and
saturated when the clip count exceeds ``THR_CLIP``. A chain that is both is reported dead. The thresholds
come from the register ring. Their reset values (0 and 0xFFF) can never flag.

A detector compares only at the end of a symbol whose first sample it saw since the last core reset. A reset
released in mid-symbol would otherwise compare a partial power sum and flag every chain.

The 36 bits hold the largest sum with room to spare. One sample gives at most 2 x 2^22 = 2^23, and 3,456
subcarriers (72 groups) give less than 2^35.


Fault handling
--------------

The downdate
~~~~~~~~~~~~

With channel matrix H and noise power sigma^2, the MMSE combiner is W = H G^-1 with G = H^H H + sigma^2 I (4
x 4, Hermitian). The host loads v = conj(W) as weights and Gs = conj(G) as Gram matrices. Every step
below then works on stored words as they are. When chain f fails, we remove it from every group by a
Sherman-Morrison update instead of waiting for the host. For each of the 72 groups the spine

1. fetches the failed chain's word v_f over ``rb_`` from the partition that owns it,
2. reads Gs and forms a = Gs v_f^H, which is the conjugated channel row of chain f,
3. forms alpha = 1 - v_f a, which lies between 0 and 1 for a valid Gs, its reciprocal, and b = v_f / alpha,
4. writes Gs - a a^H back, so that a later fault works on the reduced matrix,
5. broadcasts a, b, its exponent, the group and f on ``dd_`` to all four partitions.

Each partition then rewrites every chain n of that group as v' = v + (v . a) b in the idle copy, and writes
zero for chain f itself. The formats are in section Fixed-point formats. In the partition,
d_l = c b_l is exact at 2^-29, and v'_l = sat(v_n,l + round(d_l, 14 - exp), 16). The Gram update is
Gs'(k,l) = sat(Gs(k,l) - round(a_k conj(a_l), 15), 16) for the ten stored entries with k <= l, real part
only on the diagonal. The model checks the bit-exact result against an MMSE solution recomputed without
chain f.

The exponent
~~~~~~~~~~~~

1/alpha has no upper bound, and b cannot be sent in a fixed format. The front end shifts alpha left by e
places (0 to 14) into (2^26, 2^27], takes the mantissa m = floor(2^41 / A) in [2^14, 2^15), and sends b as a
Q2.14 mantissa with exp = e on ``dd_exp``. The partitions shift each product by the exponent before adding it
to the weight. Take one layer where the failed chain has h = 1, the 31 others h = 0.1 and sigma^2 = 0.023.
In exact values v_f = 0.75, every survivor has v = 0.075, a = 1 and alpha = 0.25, which give e = 2, m = 1.0
and b = 0.75 x 2^2 = 3, and each survivor becomes 0.075 + 0.075 x 3 = 0.3, as an MMSE solution without chain f
gives. Stored in the interface's formats, v_f = 24,582 (Q1.15) and Gs00 = 682 (Q7.9) give a = 4,093 and
alpha = 0.2504. The front end then finds e = 1, m = 32,720 (1.997) and b = 1.498 x 2^1, still 3 in true value,
and every survivor ends at 0.2996 (9,817). In a fixed Q1.15 format b would saturate at 1 and the survivors
would get half of 0.3.

Alpha is clamped at 2^-14. Random channels give alpha near 0.88, far above.

Budget
~~~~~~

Each partition has one real 16 x 16 multiply-accumulator for the downdate. A chain takes 16 real products for
c = v . a and 16 for d = c b, 32 in all, and a group of eight chains takes 256. Two chains are interleaved to
keep the multiplier from waiting for a sum to finish. The spine front end has two real multipliers and needs about 118
real products a group. It computes group g+1 while the partitions apply group g, and broadcasts it once all
four have raised ``dd_done``.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Part
     - Clocks
   * - Multiply-accumulates, 8 chains x 32 x 72 groups
     - 18,432
   * - Overhead, at most 40 a group (broadcast, pipeline, ``dd_done``)
     - 72 x 40 = 2,880
   * - Start (detector compare, arming, first readback, group 0 front end, or a wait for ``ld_last``)
     - 300
   * - Total from the flagged symbol's ``tlast`` to ``fault_done``
     - 21,612

The requirement is 24,000 clocks, which leaves 2,388. The start allowance holds the longest of the waits
that can come first: the 144 Gram beats of a session that sends them without pauses, or the 80-clock swap guard.
The two never occur together, because ``ld_ready`` is low during the guard.

Two chains flagged at one ``tlast`` are handled one after the other, and the second ``fault_done`` comes within
2 x 21,612 = 43,224 clocks. With one multiplier per partition the 36,864 clocks of work cannot be shortened,
and the interface states this bound.

Fault controller
~~~~~~~~~~~~~~~~

A flagged chain that is neither excluded nor already queued joins a queue. The controller handles one chain
at a time, lowest number first, whatever the reason for it. It arms a downdate by lowering ``ld_ready`` and
holding swaps for a few clocks, so that beats and swaps already under way settle, and then starts it. The
chain joins the exclusion mask and ``fault_valid`` pulses when its downdate starts. ``fault_done`` pulses when
the last corrected word of group 71 has been written in all four partitions.

A chain in the exclusion mask raises no new downdate. Only a write to the ring register ``CONTROL`` clears the
mask.

Ordering rules
~~~~~~~~~~~~~~

These rules decide every case where a load, a downdate and a swap can meet.

1. After a core reset no downdate starts until a set has been committed. Chains flagged before that wait in
   the queue without lowering ``ld_ready`` or aborting anything, and run on the first committed set before
   its swap.
2. A downdate fixes its read copy when it starts. It reads the idle copy if a swap is pending and the active
   copy otherwise, and it always writes the idle copy. In the first case it works in place, which is safe
   because each word depends only on itself, a and b.
3. A fault flagged while a session has sent no Gram beat aborts the session. Its words are dropped, the abort
   is reported, and the downdate runs at once from the active copy into the idle copy, which it rewrites
   entirely. The Gram SRAMs still hold the active set's matrices, because no Gram beat was written. Whether
   the session has sent a Gram beat is decided when the downdate is about to start. A Gram beat accepted
   while the downdate is being armed therefore makes the fault wait as in the next rule.
4. A fault flagged during the Gram beats waits for ``ld_last`` (at most 144 beats) and then runs on the
   committed set.
5. After an abort the spine accepts and drops every beat through that session's ``ld_last`` without
   committing. The host finishes the aborted session before it sends it again. A fault during the dropped
   beats starts at once.
6. At every commit, each chain in the exclusion mask is queued again and removed from the committed set
   before its swap (reported as a re-removal). A set computed before the fault, sent again after an abort,
   would otherwise put the failed chain back for good. If the host already removed the chain, its word is zero,
   and then a = 0, alpha = 1 and b = 0 leave the set exactly as it was.
7. A pending swap is held while a downdate runs or another is queued, so exactly one swap follows the last
   ``fault_done``, at the first sample of a symbol.
8. A swap is armed only when every load write and Gram write of the committed session has reached its SRAM.
9. For 80 clocks after a swap, ``ld_ready`` stays low and no downdate starts.
10. While a downdate is wanted and no session is in its weight beats, no beat leaves the beat buffer. A beat
    that would open a session therefore waits for the downdate, its swap and the guard, and the downdate aborts
    nothing.

For example, a session commits during symbol s, and chain 5 is flagged at its ``tlast``.
With the swap pending, the downdate reads the committed set from the idle copy and corrects it in place. The
swap waits until ``fault_done``, and the first symbol after it runs on the committed set without chain 5. This
holds when chain 5 is queued before the join takes the first sample of symbol s+1. Otherwise the swap comes
first, and the downdate corrects the new active set into the idle copy for a second swap.


Resets
------

``rst_n`` resets the core clock domain and ``ring_rst_n`` the register ring. Each is asserted asynchronously
and released through a two-stage reset synchronizer. Below that, every flip-flop takes a synchronous reset
from a short pipeline (two stages in the spine, one more at the partition pins). The exceptions are the
port flags that a handshake or a frame depends on. They clear asynchronously from the synchronizer, so that
they are low from the moment the reset pin falls. All other flops outside the synchronizers can be scan
flops. ASAP7 has no scan flop with an asynchronous reset.

A core reset alone clears the datapath, the lane FIFOs and join, the detectors, the fault queue and
exclusion mask, the session state, the swap and copy-select state, and the core half of the ring crossing. It
leaves the SRAM contents undefined for use, and weights and Gram matrices must be loaded again. Once released,
each lane drops samples through its first ``tlast`` and the join starts at the next symbol, where combining
resumes aligned. The ring keeps working, reads core values as their reset values, and sends its thresholds
to the core again when the core comes back.

A ring reset alone clears the ring node, its registers and its half of the crossing, and combining goes on.
The core keeps its thresholds during the reset. When the ring is back, it sends its thresholds to the core
again, and these are the reset values, which flag nothing until the host writes them.

Each side learns of the other's reset through a synchronizer, and no transfer between the clocks waits
forever. While a domain is in reset, including its reset pipeline, its ports accept nothing:
``rxN_tready``, ``ld_ready``, ``out_tvalid`` and ``fault_valid`` are low for the core, and the ring input is
ignored with ``ring_out_valid`` low for the ring.

Minimum length
~~~~~~~~~~~~~~

A reset must last long enough that its own pipeline passes, that every register it clears sees it, and that
the other clock domain sees it through its synchronizer. The slower clock sets the last part. A level in one
domain is always caught by a two-stage synchronizer in the other when it lasts three periods of the other
clock.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - What the reset must clear
     - ``rst_n``
     - ``ring_rst_n``
   * - Synchronizer and reset pipeline
     - 2 + 2 + 1 clocks
     - 2 + 2 ring clocks
   * - Lane FIFOs, join and output FIFO, or the ring node
     - 1 clock
     - 1 ring clock
   * - The other side's half of the crossing
     - 3 ring clocks, 30 ns
     - 3 clocks, 2.7 ns
   * - Sum
     - 6 x 0.904 + 30 = 35.4 ns
     - 5 x 10 + 2.7 = 52.7 ns

We set the minimum for both to 100 ns, which is 110 ``clk`` periods and 10 ``ring_clk`` periods, almost twice
the longer sum. The same length for both lets the testbench apply them together.


Test modes and scan
-------------------

The block has two modes. In ``func``, ``scan_mode`` and ``scan_en`` are held at 0. In ``shift``, both are held
at 1, and ``clk`` and ``ring_clk`` both run at 10 ns. Scan flops and chains are inserted after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Where
     - Chains
     - Clock
   * - Each partition
     - 4
     - ``clk``
   * - Spine core logic
     - 4
     - ``clk``
   * - Ring node and registers
     - 1
     - ``ring_clk``
   * - Top, in all
     - 4 x 4 + 4 + 1 = 21
     -

A chain never mixes clocks and needs no lockup latches. Synchronizer and reset-synchronizer flops stay
out of the chains, and no chain ends on a synchronizer's first stage. Clock gates are ICGx1 cells behind a
wrapper, with their test enable on ``scan_en``.

Each level's floorplan swaps every flop outside the synchronizers for the kit's scan flop (SDFH), so the
placer sees the final cells, and the chains are stitched by location right after global placement. The
partition cuts its flops into four vertical bands of equal size and walks each band row by row. At the top
the partitions' chains pass from ``scan_in`` through the partition pins to ``scan_out`` as the RTL connects
them. The spine's flops are sorted by the clock port that their clock pin reaches through buffers and clock
gates. Those on ``clk`` are cut into four vertical bands, and each band is walked south along its western
half and back north along its eastern half, so both ends of a chain stay near the scan ports on the north
edge. The flops on ``ring_clk`` form chain 20 in the same way. The kit's scan flop has only an inverted
output, so every stage inverts. Eleven port flags have no scan twin and stay out of the chains: the four
lanes' ``tready``, ``ld_ready``, ``out_tvalid``, ``fault_valid`` and ``fault_done``, cleared asynchronously by
the core reset, and the ring node's ``ring_out_valid`` with its two-bit count of bytes still to leave, cleared
asynchronously by the ring reset. The placed netlists give the lengths below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Chains
     - Flops a chain
     - Clock
   * - 0 to 15, a partition's four
     - 1,890
     - ``clk``
   * - 16 to 19, the spine
     - 2,760
     - ``clk``
   * - 20, the ring
     - 250
     - ``ring_clk``

``make scan-shift`` checks every chain on the routed netlists, the top with the partition netlist linked into
its four copies. It traces each chain back from ``scan_out`` to ``scan_in`` to find its length, its inversion and
its clock, and fails on a chain that is broken, mixes clocks or lands on another port. It then simulates the
netlist in Icarus on the kit's cell models with ``scan_en`` and ``scan_mode`` at 1, shifts a random pattern
through every chain and compares each ``scan_out`` bit with the bit shifted in one chain length earlier. The
SRAMs stand as their ports with unknown outputs, since they hold no scan flop. Flops and latches get 20 ps
of clock-to-output, so the zero-delay clock tree cannot race the data. The partition takes about four
minutes and the top about 40 minutes. ``SCAN_PART_NETLIST`` and ``SCAN_TOP_NETLIST`` select other netlists,
and the script's ``--break-chain`` option holds one flop's scan enable low to show the check failing.


Size
----

The first synthesis with the flow's settings (LVT and RVT at the slow corner, hierarchy kept) gave the counts
below, buffers and ties included. The partition was synthesized at both MAC counts on commit 44a2169 and the
top on commit d620f6f (runs, record r01).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Estimate
     - First synthesis
     - At four MACs
   * - Cells in a partition
     - 28,000
     - 60,499
     - 72,406
   * - Cells at the top, partitions aside
     - 17,000
     - 53,124
     -
   * - Cells in all, with 22 SRAMs
     - 129,000
     - 295,120
     - 342,748
   * - ``NUM_CMAC``
     - 4
     - 3
     -

Three MACs bring the partition nearest its estimate, so ``NUM_CMAC`` is 3 and a partition combines one
subcarrier every 10.67 clocks. Both levels are about twice their estimates. Every ASAP7 flop has only a QN
output, so each state bit also costs an inverter, and the carry-save multipliers that meet 904.2 ps are
larger than the estimate allowed for. The downdate front end (15,000 cells) and the detectors (13,000) are the
spine's largest parts.

The planned sizes were then corrected from this first synthesis: 60,000 cells a partition and 54,000 at the
top, partitions aside. The specification's cell ceiling at each level is twice its planned size, 120,000 and
108,000 cells, and a synthesized netlist is held to 1.5 times the planned size, 90,000 and 81,000 cells. The
outline fixed at RTL freeze (section Floorplan) is a goal on the die area at both levels: at most
27,282 um2 for a partition (149.472 x 182.52 um) and 131,625 um2 for the top (355.32 x 370.44 um).

Each partition holds five fakeram_256x128 macros of 16.72 x 84 um, 7,022 um2 in all. The spine holds two
fakeram_256x64 macros of 16.72 x 42 um, 1,404 um2 together. A partition's core area is its cell area and
SRAM area divided by the starting utilization of 56%, within the limits of section Partition, and the die
follows from the partitions and the spine (section Floorplan). Both follow from the first synthesis.


RTL freeze
----------

The RTL is frozen at commit 07e976b. Its last two changes let Icarus read five selects for the four-state
simulation and wired the partitions' scan chains to the top's ``scan_out``. From here on an RTL change needs a
reason from a report, a review or a failing test, and the die outline given under Floorplan joins the
specification's limits as a goal.

Changes after the freeze:

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Commit
     - Change
     - Reason
   * - 1aa6753
     - The output FIFO's data register takes a load enable on the free clock instead of a clock gate.
     - The top's sign-off run r13: ``out_tready`` into the gate's enable missed setup by 65.2 ps at SS, since a
       clock gate is clocked ahead of its registers and the port's data comes 405 ps into the cycle.
   * - a785d10
     - ``ld_valid``, ``rxN_tvalid`` and ``rxN_tlast`` go into plain registers on the free clock, the load beat
       into a capture register on a load enable with a skid register behind it, and the lane entries' clock
       gates open on registers alone. ``ld_ready`` falls one clock later after ``ld_last``, and both readies
       may fall one clock early while a transfer can still arrive (Shishi-ULC interface, sections Sample
       lanes, Ready and Where requests meet).
     - The top's sign-off run r14b: ``ld_valid`` into the load router's ``slot_open[0]`` missed setup by
       19.1 ps at SS, through about 85 ps of logic and three repeaters in its 495 ps budget. Flat timing
       missed by 32.9 ps on the same path, with ``rxN_tvalid`` into the lanes' entry clock gates at -22.9 ps.
   * - 8ff5644
     - While a downdate is wanted and no session is in its weight beats, the fault controller holds the load
       beat buffer. A beat that would open a session waits through the downdate and its swap (Shishi-ULC
       interface, sections Ready and Where requests meet).
     - A review of a785d10: a session commits, the next session's first beat is taken in the clock right
       after ``ld_last``, and a chain is flagged at the ``tlast`` just before the swap, so inside the guard. At
       the guard's end the beat opened a session in the clock the downdate became wanted, and the downdate
       aborted it (kind 2, ``STATUS`` bit 0), where the interface lets it wait and abort nothing. The arming
       run's guard case failed on a785d10 and passes now.
   * - dbc7b1f
     - ``ring_out_valid`` and the count of the frame's bytes still to leave clear asynchronously from the ring
       reset synchronizer, as the core's port flags do from the core's. A flag on a chain that is already
       queued leaves the kind it was queued with (Shishi-ULC interface, sections During a reset and Where
       requests meet).
     - Two failing cases. ``ring_out_valid`` stayed high for up to three ring clocks after ``ring_rst_n`` fell,
       since the synchronous ring reset reaches the node two ring clocks behind the synchronizer, so a frame
       left a node in reset. A chain queued as saturated and then flagged dead while queued was reported
       dead. The ring run's resets at random phases and the faults run's chain flagged again while queued fail on
       the RTL before this change.

The first change adds 107.8 um2 to the spine (9,532.2 um2). The die outline below stays as fixed at the freeze,
and the spine's starting utilization rises from 56.0% to 56.6%, within the floorplan check's 1.5 points. The
second adds 153 cells and 3.1 um2 to the synthesized top (53,879 cells), too little to move that figure. The
third adds 11 cells to the fault controller. In the same synthesis ABC maps the unchanged downdate front end
and detectors 159 cells smaller, so the top comes to 53,731 cells (7,276.0 um2).

Floorplan
---------

The die is a rectangle with the spine as a vertical strip at its center and two partitions on each side. The
right pair is the left pair mirrored about the vertical axis (MY), so one partition abstract serves all four
and must time in both orientations. The upper partitions stand straight above the lower ones and feed their
partial sums down. Channels between partitions, and between partitions and the spine, are plain and 5.4 um
wide (20 rows), enough for the H-tree's tap buffers at double spacing and a column of repeaters, against a
limit of 12 um. The channel between upper and lower partitions is rounded up to a multiple of 2.16 um, the
common multiple of the row height and the M4 track pitch, so that the upper copies' M4 pins stay on tracks.

The spine runs the die's full height. Its width holds its cells at the starting utilization and at least one
Gram SRAM with its keep-out. The die height is twice the partition height plus the channel, and the die width
is twice the partition width, the spine and two channels.

At RTL freeze the outline comes out as follows. The partition's synthesized cells (7,862.8 um2 with scan flops)
and its five SRAMs (7,022.4 um2) need a core of 26,580.7 um2 at 56%. The core must be at least
2 x (84 + 1.08 + 5.4) = 181 um tall, so it is 180.36 x 147.312 um on the row and site grid, and with a 1.08 um
margin the partition is 149.472 x 182.52 um. The spine's 52,571 cells (9,424.4 um2) at 56% over the die height
give a spine 45.468 um wide. The die is then 2 x 149.472 + 2 x 5.4 + 45.468 = 355.32 um wide (after the
partitions are moved onto the M5 track grid) and 2 x 182.52 + 5.4 = 370.44 um tall, 131,624.7 um2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Die edge
     - Pins
   * - South, across the spine and its channels
     - sample lanes, load stream, ``rst_n``, and ``clk`` on M7 at the middle of the spine
   * - North, across the spine and its channels
     - output stream, fault report, scan ports
   * - West, in the channel between nw and sw
     - register ring

Along the spine from south to north, the detectors, lane FIFOs, load router and final adder sit at the south
end, next to their pins. The Gram SRAMs, the downdate front end and the ``dd_`` broadcast registers sit at
mid-height, from where the broadcast reaches all four partitions over about half the die height. The Gram SRAMs stand
against the spine's east edge with their pins toward its logic. The output FIFO and the fault report sit at
the north end.

Partition
~~~~~~~~~

In a partition (the left copy, with the spine to the east) the five weight SRAMs stand in one row along the
north edge, starting at the west corner, away from the spine. All five are mirrored (MY, shown as FN in the
database), never rotated, with their pin edges facing east. Each SRAM has its own channel of 11.34 um on its pin
side, open to the south onto the logic, kept free of placed logic by a soft blockage. The width holds the 267
signal pins of one SRAM at 60% of the vertical M3 and M5 tracks, plus both halos. The write data reaches all five
SRAMs, and a net that joined them along the row had to cross SRAMs, which block M1 to M4. Each SRAM therefore
gets its own BUFx3 for every write-data bit, fixed at the foot of its channel, so every net leaves the row to the
south. The M4 power pins of the SRAMs cross vertical M5 straps. The read select, the read register and the CMAC
array lie below the row, and the downdate, load and readback logic along the spine edge.

The last SRAM's pins face the strip between the row and the spine-facing edge. That strip is kept free of
placed logic like the channels, and all spine-facing pins stand on the east edge below the SRAM row, so the
strip's vertical tracks serve the last SRAM's nets alone. While the load and readback pins shared the strip,
global routing sent about a thousand nets across that SRAM (record r09).

The architecture placed the SRAMs in pairs, pin edge to pin edge across shared channels. The first routing of
that row overflowed in it (runs, record r04), and the row above replaced it (records r06 and r09).

The partition's ``clk`` pin is an M5 pin at its center, under the H-tree tap, and must fall among rows below the
SRAM row. The partition is therefore at least 2 x (84 + 1.08 + 5.4) = 181 um tall. Its area otherwise follows
from its cells and SRAMs at 56% utilization, as close to square as these limits allow.

All partition signals except the partial sums face the spine. Pins stand at least two tracks (0.096 um) apart.

.. list-table::
   :header-rows: 1
   :widths: 30 12 34 24

   * - Edge
     - Layer
     - Pins
     - Length at 0.096 um
   * - Partition, spine side
     - M4
     - 594 (scan, reset, ``smp_``, ``dd_``, ``rb_``, ``ld_``, south to north)
     - 57 um, spread over the edge
   * - Partition, north
     - M5
     - 192 (``ps_in_``)
     - 18.4 um
   * - Partition, south
     - M5
     - 193 (``ps_out_``)
     - 18.5 um
   * - Die, south
     - M5
     - 253 and ``clk``
     - 24.3 um
   * - Die, north
     - M5
     - 184
     - 17.7 um

``ps_in_`` and ``ps_out_`` pins stand at the same x near the spine-side corner, so the upper partition's
``ps_out_`` pins sit straight above the lower one's ``ps_in_`` pins and the hop is one straight wire across the
channel. The load and readback pins end nearest the SRAM row that they write and read. About 2,760 bits cross
the spine edges in all (4 x 594 and the two lower ``ps_out_`` buses of 193).

Partitions route on M1 to M5. The top routes signals up to M7, runs the H-tree on M6 and M7, and carries power
on M8 and M9.


Clocking
--------

Tree
~~~~

``clk`` enters at the south edge and runs up the spine on M7 to the die center. There an H, made of an M7 bar
along the spine and M6 spurs over the partitions, ends at the four partition centers. Its buffers stand only in
the spine and in the channels, and its wires have double width and spacing. The four taps arrive within 20 ps
of each other at SS. Each partition builds its own tree from its center pin. The spine's registers and the Gram
SRAMs hang on a local tree off the trunk, delayed to the partitions' register arrival.

Inside a partition the weight SRAMs are not on the register tree. A short trunk of their own starts at the
``clk`` pin, with one buffer there and one at the foot of each SRAM's pin edge, which drives the 84 um up the
channel to the clock pin. The SRAMs are then clocked about 200 ps before the registers. Their inputs need 50 ps
of hold, and hung on register leaves they took about 4,000 hold buffers. Clocked early they need none, and
their read data leaves early, which its setup needs since the SRAM's clock-to-output takes most of a cycle.

``flow/htree.tcl`` builds the tree from queries: the clock port, the four partition instances and their ``clk``
pins, and the spine's outline between the channels' blockages. Every buffer is a BUFx16f (LVT) and is fixed
after legalization. Trunk, bar and spurs carry a non-default rule of double width and spacing on M6 and M7
(on M2 to M5, which hold rectangles only, wide drops to the pins break that rule). The global
router keeps nets that drive only buffers, the trunk and the bar, on M6 and M7. A spur ends on a register clock
pin of the partition abstract, so it takes the signal layers, and over the partitions only M6 and M7 are free.
In the first global route the north spurs ran on M6, while the south spurs took 58 um of M4 inside the spine
before they climbed to M6.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Level
     - Buffer
     - Wire
   * - Root
     - spine, south edge, under the ``clk`` pin
     - trunk on M7, 185 um up the spine
   * - H center
     - spine, die center
     - bar on M7, 94 um up and down the spine
   * - Bar ends
     - spine, at the height of the partition ``clk`` pins
     - spurs on M6, 103 um west and east, each onto an M5 pin
   * - Spine taps
     - three at the die center, each behind a chain of BUFx2
     - local trees of BUFx12 (LVT)

The local trees hang on three taps off the trunk. Registers that launch toward a partition go on the late tap
and those that capture from one on the early tap, found from the netlist as registers that reach a partition
pin through repeaters alone. A clock gate follows its registers when they all fall in one class. The tree
builder runs on the tap nets and every gated net. A gated group then arrives later than the tap's ungated
registers by its gate and its own tree, so BUFx2 chains ahead of each clock gate, and ahead of the ungated
registers' tree, bring every group of a tap within one buffer of its latest group. A chain between the trunk
and each tap then brings the tap's mean register arrival to the partitions' register arrival at SS (tap arrival
plus the midpoint of the abstract's earliest and latest clock tree paths), with the early and late taps 30 ps
either side. The Gram SRAMs hang on the nearest ungated leaf of the core tap.

.. list-table::
   :header-rows: 1

   * - At SS, placement parasitics
     - Arrival (ps)
   * - Four taps
     - 222.8 to 223.6 (spread 0.8)
   * - Partition registers (tap plus abstract)
     - 479 to 627, mid 553
   * - Spine, early tap (capture)
     - 507 to 528, mean 517
   * - Spine, core tap
     - 543 to 578, mean 560
   * - Spine, late tap (launch)
     - 567 to 649, mean 578

These figures rest on the partition abstract and on estimated wires. The tree builder's clock-net repair
added one BUFx16f on the trunk at 98 um. On the routed and extracted top the taps arrive at 200.8 and 200.9 ps
(north) and 195.6 and 195.7 ps (south) at SS, a spread of 5.3 ps, and within 5.7 ps at FF. The south spurs'
stretch of M4 makes the difference.

Flop skew across both levels must stay within 100 ps and insertion delay within 595 ps. We plan about 280 ps
from the ``clk`` pin to the taps and 280 ps inside a partition, which leaves 35 ps. The skew adds up as in the
table below, where each entry is the spread around its own target.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Contribution
     - Spread
   * - Four taps
     - 20 ps
   * - Inside a partition
     - 30 ps
   * - Spine local tree
     - 30 ps
   * - Spine boundary offsets (next section)
     - +30 ps and -30 ps
   * - Earliest spine capture to latest spine launch, with partitions between
     - 30 + 15 + 30 + 15 = 90 ps

Useful skew at the spine edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

About 2,760 bits cross the spine edges, and their launch and capture registers hang on tree branches that part
near the root, with about 470 ps of tree on each side at SS. With 5% OCV and 10 ps of hold uncertainty the worst
pair missed hold by about 10 ps at FF. One or two hold buffers on each bit would take 9 to 28% of the spine's
cell area, most of its share of the 10% hold-buffer limit.

We clock the spine's boundary registers apart instead (Shishi-ULC design review, row R11). Those that launch toward the partitions are clocked
about 30 ps after the partition registers, and those that capture from the partitions about 30 ps before. Each
crossing gains 30 ps of hold and loses 30 ps of setup, and these paths have several hundred picoseconds of setup
slack. The offsets come from the separate early and late taps of the spine's local trees (section Tree), and
stay within the 100 ps skew.
Flat timing at FF across both levels and the hold-buffer count check them from the first routed run.


Power
-----

Partitions carry their grid on M1 and M2 rails and M5 straps, with their supply pins on M5. The M5 straps also
cross the SRAMs' M4 power pins. The top carries its main grid on M8 and M9 and joins it down to the partition
straps and the spine rails by via stacks. The grid is fed at the chip's bumps, 16 um pads at a 50 um pitch for
each rail, which are given to sign-off as feed points.

The static drop may reach 3% per rail. Since the drops of the two levels add, we give 1% to a partition and 2%
to the top, which is 6.3 mV and 12.6 mV at 0.63 V. The partition's share runs from its M5 straps to its cells,
and the top's from its M9 straps to its own cells. The path between the two, the top's M8 straps and via stacks
and the partition's M5 straps between two stacks, is judged by neither level's own analysis: the partition's
holds its straps ideal, and the top's feeds each strap at its middle. The share check therefore adds that path's
worst drop to the two shares, and the sum must stay within 3%. SRAM power is taken as 3.0 mW per 256x128 and 1.8 mW per
256x64, which gives 20 x 3.0 + 2 x 1.8 = 63.6 mW on the die and 15 mW in each partition. Logic power comes from the
workload run's activity.


Timing
------

Targets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Value
   * - Corners
     - SS 0.63 V 100 C with 5% OCV, hold also at FF
   * - Uncertainty
     - 27 ps setup, 10 ps hold
   * - Starting utilization
     - 56%
   * - SLVT cells
     - at most 28%
   * - Hold buffers
     - under 10% of cell area
   * - Partial-sum hop
     - one clock, register to register
   * - Correction written
     - within 24,000 clocks of a fault flag at full load, swapped at the next symbol

Port budgets
~~~~~~~~~~~~

A port's input or output delay counts from the mean clock arrival at the registers behind the port, which is how
sign-off measures it. The clock's insertion delay therefore does not eat into an output budget, and an input's
hold needs only the skew between our port registers and the neighbouring block's. The chip's clock tree must give
the neighbouring blocks the same mean arrival at their port registers as ours, which is a rule for chip
integration.

The time left inside the block is the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Ports
     - Input
     - Output
     - Left inside
   * - ``rxN_tdata``, ``rxN_tvalid``, ``rxN_tlast``
     - 360 ps
     -
     - 904.2 - 360 - 27 = 517 ps
   * - ``ld_data``, ``ld_addr``, ``ld_last``, ``ld_valid``
     - 495 ps
     -
     - 904.2 - 495 - 27 = 382 ps
   * - ``out_tready``
     - 405 ps
     -
     - 904.2 - 405 - 27 = 472 ps to the output register's enable and the FIFO pop
   * - ``rxN_tready``, ``ld_ready``, ``out_``, ``fault_``
     -
     - 405 ps
     - 904.2 - 405 - 27 = 472 ps from the clock at the register
   * - ``ring_`` (``ring_clk``, 10 ns)
     - 5 ns
     - 5 ns
     - 10,000 - 5,000 - 27 = 4,973 ps
   * - ``scan_in``, ``scan_out`` in ``func``
     - 405 ps
     - 405 ps
     - hold only
   * - Every port but the resets in ``shift`` (10 ns)
     - 5 ns
     - 5 ns
     - 4,973 ps

Minimum delays are zero, drivers are BUFx2_ASAP7_75t_R and loads 5 fF. Every output of both levels is driven by a
register, and every input goes into a register through at most an enable or a select. No path runs from an
input port to an output port.

In ``shift`` the tester drives every port at 10 ns, so each port keeps half of that cycle, like the ring, and the
functional ports keep their paths timed at the slower clock. In ``func`` the scan ports take the output
interface's 405 ps, but only their hold is timed. The tester uses them only while shifting, where they have 5 ns,
so their setup in ``func`` carries no requirement. The scan input of the ring's chain counts from ``ring_clk`` in both
modes. ``scan_en`` and ``scan_mode`` are held constant in each mode and carry no budget.

``rst_n`` and ``ring_rst_n`` are asserted asynchronously, so only their release is bounded. It must reach the reset
synchronizers within one core clock, 904.2 ps from the pin with clock latency ignored, in both modes. The release is
sampled by the synchronizers, so it has no hold check.

Partition budgets
~~~~~~~~~~~~~~~~~

Every partition port is registered at the pin, and every signal between spine and partition leaves or enters a
spine register near the partition edge. The partition's side of such a path needs only a clock-to-output time and the
pin wire, or the pin wire and setup, about 150 ps. We give the partition 40% of the period and the spine 60%, so
the partition's spine-facing ports carry 0.6 x 904.2 = 542.5 ps of input or output delay, which leaves
904.2 - 542.5 - 27 = 335 ps inside. The spine's share holds its register, its 30 ps offset, the channel of at
most 12 um and its buffers. Since the spine's launching registers are clocked 30 ps after the partition's
registers (section Useful skew at the spine edges), the spine-facing inputs carry 30 ps of minimum input delay,
clock-to-output not counted. With zero, their hold took about 1,650 hold buffers beside the east pins, and detailed
routing there did not converge (run r11). Outputs and the hop keep a minimum delay of zero.

The hop from an upper ``ps_out_`` register to a lower ``ps_in_`` register has a partition on both sides, and each
side gets half the period. ``ps_out_`` and ``ps_in_`` carry 452.1 ps of output or input delay, which leaves
904.2 - 452.1 - 27 = 425 ps inside, and the two halves add up to one clock.

The partition's ``scan_in`` and ``scan_out`` carry the spine's 542.5 ps in ``func``, with only hold timed, as at the top.
In ``shift`` the spine stitches the partition's chains between its own scan ports, and the tester and the spine
share each 10 ns cycle evenly with the partition, so ``scan_in`` and ``scan_out`` carry 0.5 x 10,000 = 5,000 ps.
The functional ports keep the spine's 60% share at the shift clock, 0.6 x 10,000 = 6,000 ps, and the spine-facing
inputs keep their 30 ps minimum.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Partition ports
     - ``func``, max / min
     - ``shift``, max / min
     - Left inside, ``func``
   * - Spine-facing inputs (``rst_n``, ``smp_``, ``ld_``, ``dd_``, ``rb_``)
     - 542.5 / 30 ps
     - 6,000 / 30 ps
     - 335 ps
   * - Spine-facing outputs (``ld_credit``, ``ld_drained``, ``dd_done``, ``rb_rvalid``, ``rb_rdata``)
     - 542.5 / 0 ps
     - 6,000 / 0 ps
     - 335 ps
   * - ``ps_in_data``, ``ps_out_data``, ``ps_out_valid``
     - 452.1 / 0 ps
     - 6,000 / 0 ps
     - 425 ps
   * - ``scan_in``, ``scan_out``
     - 542.5 / 0 ps, hold only
     - 5,000 / 0 ps
     -

Inside paths
~~~~~~~~~~~~

Two paths inside the block set its timing. The weight read has 904.2 - 27 - 240 = 637 ps after the SRAM's derated
clock-to-output time for the five-way select, its wire and the register's setup. The ``dd_`` broadcast (256 bits of
vector and its control) runs from the front end at mid-height to one edge register near each partition, so it
crosses at most half the die height in one clock before the partition's pin register takes it.


Own checks
----------

Sign-off measures most targets. Short scripts of our own in ``checks/`` hold the rest, and ``make checks`` runs them
on the final netlists and databases of both levels and on the two sign-off reports. Each prints its figure against the
target and fails on a miss, or when it cannot read its input. ``make checks-selftest`` shows each failing on a small
bad input in ``tests/cases/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Target
     - Script
     - Rule
   * - SLVT at most 28% of cells
     - ``slvt_share.py``
     - Cells whose names end in ``_ASAP7_75t_SL`` are counted against all standard cells of each level. Taps, fill,
       decaps, SRAMs and partitions are left out.
   * - Hold buffers under 10% of cell area
     - ``hold_buffers.py``
     - A hold buffer is a buffer whose instance is named ``hold`` and a number, which is how OpenROAD's
       ``repair_timing -hold`` names what it inserts. Their area is taken over the standard-cell area of each level.
   * - Starting utilization 56%, plain channels at most 12 um
     - ``flow/checks/check_floorplan.py``
     - Cell and SRAM area over the core at the partition's floorplan, and over the spine strip (its width times the die
       height) at the top's, within 1.5 points of 56%. The channels are the gaps between the two partitions of a column
       and between each column and the spine strip, whose edges the channels' blockages mark. In the placed top
       no cell other than a buffer, inverter, tap or fill may overlap a channel.
   * - Partial-sum hop from register to register
     - ``ps_hop.py``
     - In the partition every ``ps_out_`` bit is driven by a flop through buffers and inverters alone, and every
       ``ps_in_data`` bit reaches only flop D pins the same way. At the top every ``ps_out_data`` bit of nw and ne
       reaches the same ``ps_in_data`` bit of sw and se through wire and buffers alone.
   * - No control output unknown after reset
     - ``fourstate.py``
     - An Icarus simulation holds ``rst_n`` and ``ring_rst_n`` low for 100 ns, releases them and runs 400 ``clk``
       cycles, 100 idle and 300 with random lane traffic, a short load session and a ring read. Every ready, valid,
       last and done output, ``ring_out_valid`` and ``scan_out`` must be 0 or 1 in the middle of every cycle.
   * - Static IR drop within 3% per rail
     - ``ir_share.py``
     - The worst drop of each rail in the partition's and the top's sign-off runs (items ``drop/VDD`` and
       ``drop/VSS`` of the check ir) add up to at most 3% of the supply.

Icarus cannot read a variable index into a packed array followed by a further select. Five lines of
``ulc_lane``, ``ulc_out_fifo`` and ``ulc_detector`` were written that way, so the indexed word now goes
through a named signal first and the four-state simulation reads the RTL as it is.

Flat timing
~~~~~~~~~~~

Sign-off times each level alone, the top with the partition's abstract, so it never sees a path that runs through
both levels at once or the clock from the ``clk`` pin down to a partition register. ``make flat-timing`` checks
these in OpenSTA. It reads the final netlist of each level's sign-off run, links the top with the four partition
copies as instances of the one partition netlist, and times it once for each mode (``func`` and ``shift``, with
the top's constraints) and corner (SS and FF). The mirrored copies on the right need nothing of their own, since
mirroring changes no wire length.

Both levels' extracted SPEF are joined into one file for the flat top. Read with ``read_spef -path`` for each
copy, the partition's SPEF stays apart from the top's, and every net that crosses a partition pin (about 3,100)
is then timed with the top's half of its wire only. The join makes the copy's pin and the port inside it one
node. The partitions' weight SRAMs have only a typical view, so the session gives them the same 10% derate as
the partition's own constraints.

A session fails when any input cannot be read: a missing netlist or SPEF, a cell without a timing view, or more
than 10 nets with loads that have no parasitics. Otherwise it fails on any negative setup or hold slack and on
any clock figure over its target. The clock figures are taken from the latest arrival of the rising edge of
``clk``, counted from its arrival at the ``clk`` port.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - Figure
     - Measured as
     - Limit
   * - Setup and hold slack
     - worst over all paths, each mode and corner
     - at least 0
   * - Tap spread
     - arrival at the first cell behind each partition's ``clk`` pin, latest less earliest, at SS
     - 20 ps
   * - Flop skew
     - arrival at the clock pin of every flop on ``clk`` in both levels, latest less earliest, at SS (the
       SRAMs are clocked early on purpose and left out)
     - 100 ps
   * - Insertion delay
     - latest of those arrivals, at SS
     - 595 ps
   * - Clock slew
     - slew at every pin of the clock tree from the port to the registers, each mode and corner
     - the constraints' ``set_max_transition -clock_path``, when they set one

Before routing, ``make flat-timing FLAT_ESTIMATE=1`` writes the netlists from the placed databases and takes
placement estimates in place of extracted parasitics (with ``FLAT_ESTIMATE_PARASITICS=0``, pin loads alone).
Every figure of such a run is marked as an estimate. ``make flat-selftest`` shows each check failing on a bad
input: a level without SPEF, the SRAMs without a timing view, a delay cell in front of one tap, and a clock-path
slew limit that no pin meets.


Known weaknesses
----------------

The items below are known and stay as they are for now. Each names the run where it was seen. The sign-off
misses with their figures stand in ``signoff/pending``, and the runs table lists the runs.

Function and verification
~~~~~~~~~~~~~~~~~~~~~~~~~

- The testbench's general check that the ports are quiet in a core reset starts at the sixteenth clock. Only
  the handshakes run checks the readies from the clock in which ``rst_n`` falls, and ``out_tvalid``,
  ``fault_valid`` and ``fault_done`` are not checked that early. A ring reset that falls within 10 ps before a
  ring edge is judged from the next edge, and the ring run's random phases avoid that window.
- At three MACs the block takes a subcarrier every 10.67 clocks, slower than a realistic lane (9 clocks). The
  lanes are held back during a symbol and catch up in its cyclic prefix, so the FFT side must tolerate that.
- Both levels are about twice their first cell estimates of 28,000 and 17,000 (run r01). The planned sizes were
  corrected from that synthesis (section Size), and no function was cut to reach a figure.
- Three mutant survivors of the spine have no port-level test (run r07), and no port can tell them apart
  within the specification. A probe outside the repository followed each through all twelve testbench runs.

  * The load router's ``credit_full`` with bit 2 of a partition's credit count stuck at 0 reads a count of 12
    as full. A partition returns one credit for every write sent to it, so after a core reset the count never
    passes 8, the largest the probe saw. Sign-off's proof leaves the credit returns free and cannot decide it.
  * The fault controller's ``arm_end`` with its arming-state term stuck at 1 fires outside the arming state.
    It keeps ``downdate_running`` high one clock after ``fault_done`` when another chain is queued, a clock
    with no Gram write, so only STATUS bit 2 differs for one core clock, within the ring copy's allowed lag.
  * The status sender's ``load`` enabled in reset reloads its held word while its side of the crossing is in
    reset. A transfer whose request rose just before a core reset then carries the reset status (6 of 30,284
    transfers in the probe), which the ring node clears one ring cycle later for that reset anyway.
- A downdate flagged in the last two clocks of the 80-clock guard after a swap still aborts the session that a
  beat held since the commit opens at the guard's end: the flag needs three clocks through the fault
  controller's registers, and the held beat leaves as the guard runs out. The interface's row Load against swap
  says a flag within the 80 clocks aborts nothing. A standalone bench of the load router and fault controller
  showed it with the flag 79 and 80 clocks after the swap; earlier flags abort nothing.
- Two mutant survivors of the partition have no test (runs r13 and r14, where the mutants check passes at 93.3%,
  100% in control). Run r12's survivor with ``token_valid[STAGES]`` stuck at 1 is now caught by the
  ``reset_length`` sweep.

  * ``rst_n`` stuck at 1 in the ``load_valid`` clear. The extra push lands only in a clock where the load
    queue's own reset overrides its pointers, count and credit, and the entry it writes is never read before it
    is written again, so no port sees it.
  * ``shared_pending[RETURN_STAGES]`` stuck at 1 in the arbiter's ``readback_return_valid``. A readback grant is
    always a read, so ``shared_owner`` (no reset) differs from ``shared_pending`` only in the three clocks after a
    partition reset cuts a granted read. A core reset of the specified length holds ``rb_rvalid`` low through
    those clocks, and by its end no grant is left in the return pipeline. The mutant then only reloads the
    partition's ``rb_rdata`` while ``rb_rvalid`` is low, which the spine's edge register ignores. Only a pulse on
    ``rst_n`` shorter than two clocks, out of specification, gives a spurious ``rb_rvalid``, and it reaches the
    spine's downdate within six clocks of the reset, in its idle state, where no readback is captured. A probe
    outside the repository swept a 100 ns, a one-clock and a sub-clock core reset over a readback at 11
    offsets, and every port trace of the mutant matched the unchanged RTL's.

- The co-simulation of the top's RTL against its netlist (``make checks-rtl-cosim``) stands in for sign-off's
  RTL check at the top, and it has limits of its own. It runs on Verilator, which is two-state, so an unknown
  (X) value in the netlist where the RTL is known goes unseen. Its cell models are made by text edits from the
  kit's Verilog cell models without their timing, so no flop has a clock-to-output delay. Both designs
  instantiate the partition's RTL, so it covers the spine alone, and it does not compare ``scan_out``, which the
  RTL ties to zero. It runs one seed, and its faults always hit the same chains (10 and 21).
- No project check compares a partition netlist's function with its RTL. The co-simulation uses the
  partition's RTL on both sides, and the scan shift simulation only shifts. Sign-off's equiv and gatesim do.

Flow and tools
~~~~~~~~~~~~~~

- The partition's route stage does not reproduce its routing from synthesis. Built again with the flow that
  made r18a, at the same thread count and with the same synthesized area, it ended with 39 router violations in
  one window by the east edge, where r18a's route ended clean, and the final stage has no routing repair of its
  own (run r20a). The 20 um strip along the spine-facing pins holds 77 to 85% of its sites after the tree
  stage's hold repair, against 50 to 70% over most of the logic, since each input bit's 30 ps minimum budget
  takes one to three hold buffers beside its port buffer. Padding those cells before routing, or lowering the
  global router's capacity there, left the first global route unconverged (run r22), and spreading them on the
  routed database cleared too many nets for the router to finish (run r21a). Hold repair now also takes the
  kit's delay cells, one HB4xp67 for two or three BUFx2, which left 402 fewer hold cells in the strip (run r23),
  and the gated clock roots that cross the strip are routed without the tree's double-spacing rule, on which
  an incremental global route had stopped (GRT-0183). The detailed router then ended clean after eight passes
  (run r23b); the strip's share of used sites is unchanged, so the stage's margin there is small.
- The testbench is compiled in about 21 minutes, nearly all of it one generated file, and sign-off's bench
  runs take 47 s against the 40 s that keeps gatesim and mutants short.
- OpenROAD's extraction re-encodes routed wires in memory and breaks some (OpenROAD issue 11471). Every stage
  therefore writes its layout before it extracts, and the ECO stage reads its parasitics from a session of
  their own.
- The partition's routing ECO stops on a pin without an access point beside a moved cell (DRT-1231), reroutes
  that pin's net and starts again. Its passes did not converge there (run r12, a trial on r13's database with
  1,795 violations at 60% of its first pass, and one on r15a's with 15,683 at 40% after slew and hold repair
  alone, which the kernel ended for memory at 23 GB). On r16a's routed database the stage cleared only the
  10 nets whose pins changed, for 5 new cells, and its router still stopped on a pin without access in each of
  three attempts, on cells that nothing had moved (pin access itself reported none), and read 962 and then 799
  markers in its first two passes at about 20 minutes each (run r17). The partition is therefore repaired by
  flavour swaps after routing, and its slew, setup and hold are repaired on the global routes' own parasitics
  before detailed routing.
- Long nets in the band south of the partition's SRAM row are routed three to four times their
  half-perimeter (run r15a: 176 to 183 um for 46 to 56 um between pins), and each full global route detours a
  different set of nets. The route stage's slew rounds went from 91 to 11 pins over the limit on the global
  route's parasitics and back to 30 on the last route (run r16a). With setup and hold repaired in the rounds
  too, a repair that met both on one route's parasitics read setup -92.1 ps and hold -30.3 ps on the next
  route's (run r17a, round 2). Probe r18p measured the cause: routed again from scratch with nothing
  changed, the same placement moved register clocks by -16 to +6 ps, and after a repair SRAM clocks by up
  to 103 ps at FF, since the SRAMs' clock trunk and risers cross that band too. The route stage now routes
  the design globally once and keeps those routes through its repair rounds, rerouting only what repair and
  legalization change (commit 17cbbaa): in r18a the rounds went from setup -48.8 ps and hold -8.0 ps to
  +10.1 and +10.3 ps, with no clock arrival moving after round 2. The band's routes still decide the
  SRAMs' clock arrivals, which the first route fixes: they spread over 156.5 to 206.9 ps at FF there.
- With the timing tools loaded, a master swap in this OpenROAD marks the cell's nets for the global router,
  which drops their wires in its incremental mode and stops on signal 11 outside it. The swap stage makes its
  swaps in a session with the database alone and checks that every routed net keeps its wire. Its first version
  did not, and its sign-off run found 500 and more nets open (run r14, stopped). The top's ECO stage routes its
  swapped cells' nets again with the rest.
- The ECO stage's router reads the H-tree's 0.16 um wires back at the default width. It left seven spacing
  markers beside the bar in run r13, none in r14b and two in r15b. Bounding the changed nets below M6 stopped
  the router instead (DRT-0415, run r14). The stage now puts obstructions of default width along both sides of
  each wide segment while it routes, and takes them out before it writes the layout. The trial tops r16t and
  r17t, on r15a's and r16a's abstracts, routed with them to no violation; no top of record has used them yet.
- The tree stage estimates every clock wire alike. The taps use the H-tree's own wire values, calibrated once on
  r13's extracted database (2.5 ohm/um, 0.20 fF/um), which must be measured again if the H-tree's width or
  layers change.
- Until commit c315cb0, flat timing's clock figures (``flow/checks/flat_clocks.tcl``) took the later of the
  clock's rising and falling transitions at each pin, though every register takes the rising edge. Run r13's
  first figures (skew 170.0 ps, insertion delay 646.6 ps) came from falling transitions. The script now takes
  the rising one.
- A clock gate is clocked ahead of its registers by its own subtree, so an input port into a gate's enable loses
  that time against its port budget. The output FIFO's gate is gone (commit 1aa6753). The lanes' ``rx*_tvalid``
  into their entry gates read -22.9 ps in flat timing (run r14), and the ECO stage moves no gate's clock. The RTL
  change of commit a785d10 (section RTL freeze) takes those valids into plain registers first, and it has not
  been through a layout run yet.
- The spine's core tap spreads its registers over about 80 ps once routed (441 to 483 ps on the tree stage's
  estimate). Registers on its early end lose against the port budgets' reference and against launches on its late
  end, which are the top's setup misses of run r14b.
- The tree stage balances every clock group of a spine tap up to the tap's latest group. Until commit 1ee2725 an
  ungated group was entered at the first buffer below the tap; in r18b a far-sink buffer came to drive both the
  late tap's register tree and its gates' tree, the ungated registers' chain delayed the whole tap, and the
  late tap reached 684.8 ps at SS, with 513 hold buffers heaped by ``g_edge[2]`` where the routers left 74 and
  27 violations (run r19, probe r19p). An ungated group is now entered at the highest buffer with no gate below
  it (r19b: late tap up to 573.1 ps, no router violation). The core tap was lifted to its latest gated group,
  whose gate hung on a leaf of the gates' own tree up to 150 um away (r20b: mean 556.6 ps against 472.7).
  The tree stage now moves the core tap's gates onto its register tree's branches (trial r22t: mean 522.2 ps
  against 495.9 ps, latest register 573.3 ps at the tree stage). In the top of record r23t it still stood
  49.5 ps above its target at the tree stage (521.8 ps against 472.3 ps at SS).
- Flop skew and insertion delay across both levels are missed in flat timing (148.4 ps against 100, 611.4 ps
  against 595, run r19b with r18a): the latest registers stand 40 um and more from their leaf's buffer behind
  a far-sink buffer of their own, under the core tap's group chain; the early tap sits 30 ps ahead by design;
  the partition's own registers spread over 80.5 ps. Port registers over 40 ps late are moved to a nearer leaf
  of their own group (commit aa8b044); other far sinks still get a buffer.
- OpenSTA leaves registers behind a clock gate whose test enable is held at 1 untimed in shift mode. Sign-off
  times them, the flow does not.
- ``make ci`` took 7,037 s (about 117 minutes) in the last landing's CI run (4,727 s the landing before),
  against the aim of 20 minutes and inside the cut at 180.
- The top's hold repair takes buffers only; the kit's delay cells, which the partition's repair now uses, are
  not offered to it. The top of record r23t met hold at FF by 0.2 ps in its sign-off run of the checks without
  simulation, less than the 2 ps margin that the flow aims at (its ECO stage aims at 6 ps on its own parasitics).
- The channel between the east partitions has a hard blockage and no rows, and the west one, which carries the
  ring and its repeaters, a soft blockage. The top of record r23t was built with a soft blockage and rows there,
  and placement and legalization put 19 logic cells of the spine's readback selection into that channel's mouth,
  so the project's floorplan check fails on r23t; r24t, routed with the hard blockage, has no logic cell in
  any channel.
- The top's ECO stage mends a pin over the slew limit on a wire longer than 100 um with repeaters placed on the
  straight line from its driver and legalized there; the router may still take the wire round a partition.
  A register whose output is over the limit has no stronger flavour-mate and is left to repair_design, which
  judges slew on placement estimates. The stage's result is judged only by the sign-off run's electrical check.
- ``flow/port_registers.tcl`` repeats one search for input and output registers, and ``checks/rtl_cosim.py`` two
  short stimulus loops (the ``duplicates`` tool lists both).
- The two levels' synthesis scripts, their route scripts, and a procedure of the top's clock-tree and final
  stages share runs of lines (the ``duplicates`` tool lists them). Merging them would rerun every stage, so it
  waits for the next change to those stages.

Power
~~~~~

- The share check's static drop (section Power) takes each strap segment's current where the partition's run
  draws it. With every segment's current at its far point instead, the sum would be 3.24% on VSS, over the 3%
  (run r14, run record Static drop along the partitions' M5 straps). A via stack nearer the strap ends, from an
  M8 offset in the top's power grid, would shorten the worst stretch. That was not tried.
