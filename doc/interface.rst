Shishi-ULC interface
====================

Shishi-ULC takes four lanes of samples, a load stream of weights and Gram matrices from the host, and register
accesses on a daisy-chained ring. It gives a stream of combined subcarriers and a fault report. The core ports are
synchronous to ``clk`` (1,105.92 MHz) and sampled on its rising edge. The register ring runs on ``ring_clk``
(100 MHz), asynchronous to ``clk``. The rules below are what a testbench checks, and the specification derives
the figures behind them.

A transfer on a valid/ready port takes place at a rising edge where both valid and ready are high. A source
that has raised valid holds it and its data until the transfer. The block drives every output from a register,
so no ready depends on a valid in the same clock.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Bits
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1,105.92 MHz (10 ns in ``shift``)
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``rxN_tdata`` (N = 0 to 3)
     - in
     - 24
     - ``clk``
     - sample ``{Q[11:0], I[11:0]}``
   * - ``rxN_tvalid``
     - in
     - 1
     - ``clk``
     - sample valid
   * - ``rxN_tlast``
     - in
     - 1
     - ``clk``
     - last sample of a symbol
   * - ``rxN_tready``
     - out
     - 1
     - ``clk``
     - lane ready
   * - ``ld_data``
     - in
     - 128
     - ``clk``
     - one weight word, or two Gram words
   * - ``ld_addr``
     - in
     - 13
     - ``clk``
     - beat address (section Load stream)
   * - ``ld_last``
     - in
     - 1
     - ``clk``
     - last beat of a session, which commits it
   * - ``ld_valid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``ld_ready``
     - out
     - 1
     - ``clk``
     - beat ready
   * - ``out_tdata``
     - out
     - 128
     - ``clk``
     - combined subcarrier, four layers
   * - ``out_tvalid``
     - out
     - 1
     - ``clk``
     - output valid
   * - ``out_tlast``
     - out
     - 1
     - ``clk``
     - last subcarrier of a symbol
   * - ``out_tready``
     - in
     - 1
     - ``clk``
     - output ready
   * - ``fault_valid``
     - out
     - 1
     - ``clk``
     - one-clock pulse, a fault report
   * - ``fault_chain``
     - out
     - 5
     - ``clk``
     - chain of the report, 0 to 31
   * - ``fault_kind``
     - out
     - 2
     - ``clk``
     - kind of the report
   * - ``fault_done``
     - out
     - 1
     - ``clk``
     - one-clock pulse, a downdate has written its last word
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous node
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next node
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - ring byte valid
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, 0 in functional operation
   * - ``scan_in``
     - in
     - 21
     - ``clk``, ``ring_clk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 21
     - ``clk``, ``ring_clk``
     - scan chain outputs, meaningless in functional operation

Scan chains 0 to 15 run through the partitions (four each, in the order nw, sw, ne, se), chains 16 to 19 through
the spine's core logic, and chain 20 through the ring node on ``ring_clk``. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``, and chain 4p + k is chain k of partition p. In the ``shift`` mode ``scan_en`` and
``scan_mode`` are 1 and both clocks run at 10 ns. Every stage inverts, because the kit's scan flop has only an
inverted output. A bit shifted in therefore leaves a chain of n flops n clocks later, inverted when n is odd.
The lengths follow the layout, and ``make scan-shift`` prints them for the routed netlists.


Sample lanes
------------

Lane N carries the eight chains 8N to 8N+7, subcarrier-major and chain-minor. A subcarrier is eight consecutive
transfers (chain 8N first), and a symbol of 3,276 subcarriers is 26,208 transfers with ``rxN_tlast`` on the last.
The block counts subcarriers from ``tlast`` to ``tlast``, and takes any symbol of 12 to 3,456 subcarriers in steps
of 12. A testbench can therefore use short symbols. Subcarrier k of a symbol belongs to weight group k div 48.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Format
   * - ``[11:0]``
     - I
     - Q1.11, two's complement
   * - ``[23:12]``
     - Q
     - Q1.11, two's complement

All four lanes carry ``tlast`` on the same transfer. The block takes the symbol end from lane 0.

Each lane has a four-entry FIFO. The block learns of a transfer only in the clock after it, so ``rxN_tready`` falls
when the FIFO holds three samples and a fourth may be arriving, and stays low while the FIFO is full. With three
samples held and none arriving, ``rxN_tready`` is high in every other clock. The join pops the four lanes together
only when each holds a sample. Lanes may run apart by a few samples, and the lane ahead is simply held. A lane
may be fed at any rate up to one sample per clock, and may pause anywhere.

Alignment after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset empties the lane FIFOs, which may have held different numbers of samples. After the reset each lane
accepts and drops samples up to and including its first ``tlast``, with ``rxN_tready`` high. It then keeps
samples for the join, which waits until all four lanes have dropped through a ``tlast``. The four sources must
stand within 16 samples of one another when the reset ends. Each lane counts the samples that it dropped, its
``tlast`` included, up to 63, and the lanes are compared by these counts. A lane on the near side of a ``tlast``
therefore counts a few samples, and a lane past it counts the rest of the next symbol, which reaches 63 for any
allowed symbol. A lane that counted more than 16 fewer than another was still in the previous symbol. It discards the
samples that it has kept since its ``tlast`` (at most four) and drops through one more ``tlast``. Combining
resumes at a symbol start on all four lanes, and that symbol is the first that the detectors judge.


Load stream
-----------

The host writes weight words and Gram matrices with the load stream. A weight beat carries one chain's four-layer
weight word for one group and is written into the idle copy. A Gram beat carries half of one group's Gram matrix.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Beat
     - ``ld_addr``
     - Fields
   * - Weight
     - ``[12]`` = 0
     - ``[11:10]`` partition (0 nw, 1 sw, 2 ne, 3 se, equal to the lane), ``[9:3]`` group 0 to 71, ``[2:0]``
       chain within the partition. The chain number is 8 x partition + chain.
   * - Gram
     - ``[12]`` = 1
     - ``[7:0]`` row 0 to 143, ``[11:8]`` = 0. Rows 2g and 2g+1 belong to group g.

A weight word holds layer l in ``ld_data[32l+15:32l]`` (real part) and ``ld_data[32l+31:32l+16]`` (imaginary part),
each Q1.15, for l = 0 to 3. The host sends v = conj(W), the conjugate of the MMSE weights, so that the output is
the plain sum of v x over the chains.

A Gram beat holds eight 16-bit fields in Q7.9, field k in ``ld_data[16k+15:16k]``. The host sends Gs = conj(G), the
conjugate of the regularized Gram matrix, and Gs(l,k) for l > k is taken as conj(Gs(k,l)).

.. list-table::
   :header-rows: 1
   :widths: 12 11 11 11 11 11 11 11 11

   * - Row
     - k = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 2g
     - Gs00
     - Gs11
     - Gs22
     - Gs33
     - Re Gs01
     - Im Gs01
     - Re Gs02
     - Im Gs02
   * - 2g+1
     - Re Gs03
     - Im Gs03
     - Re Gs12
     - Im Gs12
     - Re Gs13
     - Im Gs13
     - Re Gs23
     - Im Gs23

Sessions
~~~~~~~~

A session is a run of weight beats, in any order, followed by the 144 Gram beats for rows 0 to 143, in any order and
each once, with ``ld_last`` on the last. Any beat opens a session, and ``ld_last`` commits it. A commit arms a swap to
the new set (section Which set a symbol uses). Weight words that a session does not write keep what the idle copy held,
and a word written twice in one session keeps the later beat's value. ``ld_valid`` may drop between Gram beats, and a
fault that waits for ``ld_last`` is then late by the length of the pauses (section Bounds). A beat with a group above
71, a row above 143, nonzero ``ld_addr[11:8]`` on a Gram beat, ``ld_last`` on a weight beat, or a weight beat after a
Gram beat is not allowed, and its effect is undefined.

A fault can abort a session while it is in its weight beats (section Where requests meet). After an abort the block
accepts and drops every beat through that session's ``ld_last`` and commits nothing. The host must finish the aborted
session and then send it again. A core reset ends any session, and the host then sends a complete one.

Ready
~~~~~

``ld_ready`` is low

- during a core reset and its reset pipeline,
- from the second clock after a commit (the ``ld_last`` transfer) until 80 clocks after its swap,
- from a ``fault_done`` until 80 clocks after its swap,
- while a downdate is being armed, for at least one clock, and while it runs,
- for one clock at a time while the beat buffer is full because its head waits for a partition's write credit,
  and in every other clock while one beat waits in the buffer.

The block learns of a transfer only in the clock after it, so ``ld_ready`` can still be high in the clock right
after an ``ld_last`` transfer, and it is low in the second clock after it. A beat taken in that first clock is the
first beat of the next session. After a committing ``ld_last`` it waits in the block, and it is written and its
session opens no earlier than 80 clocks after the swap. The ``ld_last`` of an aborted session commits nothing, and a
beat taken after it waits for no swap.

While a session sends its Gram beats, a queued downdate does not lower ``ld_ready``, and the beats go on to
``ld_last``. This does not cover the dropped beats of an aborted session. A fault during them starts its downdate
at once, and the rest of that session waits until 80 clocks after that downdate's swap. Before the first commit
after a core reset, queued chains do not lower ``ld_ready`` either. A Gram beat of an open session, accepted at the
last rising edge at which ``ld_ready`` is high before it falls for a downdate or at the edge before, does not stop
the fall. The fault then waits for ``ld_last``, and ``ld_ready`` rises again within three clocks after every beat
accepted before the fall has left the beat buffer. A weight beat ahead of the Gram beat can wait there for a
partition's write credit.


Output stream
-------------

The block writes one word for every subcarrier, in order, with ``out_tlast`` on the last subcarrier of each symbol. Each
component is Q5.11, which has the LSB of a sample.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Field
   * - ``[32l+15:32l]``
     - layer l, real part (I), l = 0 to 3
   * - ``[32l+31:32l+16]``
     - layer l, imaginary part (Q)

Each word is formed in partial sums, per layer l and per component:

1. each partition P sums v(n,l) x(n) over its eight chains exactly, at 2^-26 (weights Q1.15, samples Q1.11),
2. p_P = sat(round(sum, 8), 24), where round(v, s) = (v + 2^(s-1)) >> s with an arithmetic shift,
3. the lower partitions add the upper ones, sw = sat(p_sw + p_nw, 24) and se = sat(p_se + p_ne, 24),
4. the output is sat(round(sw + se, 7), 16).

The testbench compares each word bit for bit with the reference model. Weights corrected by a downdate follow the
specification, section The downdate, bit for bit.

``out_tvalid`` stays high with its word and ``out_tlast`` unchanged until the transfer. ``out_tready`` may change in any
clock. With ``out_tready`` held high from the clock in which the first lane accepts the block's first sample, the last
word of a block of ``NUM_CMAC`` subcarriers is presented at most 160 clocks after the clock in which the block's last
sample is accepted on the last of the four lanes. When ``out_tready`` is low the block fills its output FIFO and then
holds the lanes, and nothing is lost.

Until a committed set has gone live after a core reset, the words carry undefined values with correct framing.

Throughput
~~~~~~~~~~

At ``NUM_CMAC`` = 4 the block takes one subcarrier every 8 clocks, and at 3 every 32 / 3 = 10.67 clocks, averaged over a
symbol with the lanes and ``out_tready`` never holding it back. The testbench's workload run measures it.


Fault report
------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - ``fault_kind``
     - Meaning
     - ``fault_valid`` pulses
   * - 0
     - dead chain
     - when the chain's downdate starts
   * - 1
     - saturated chain
     - when the chain's downdate starts
   * - 2
     - session aborted
     - when the abort takes place, with the chain whose fault caused it
   * - 3
     - re-removal at commit
     - when the downdate of an excluded chain, run on a newly committed set, starts

``fault_chain`` and ``fault_kind`` are valid in the clock of ``fault_valid``. A chain that is both dead and saturated is
reported dead. An abort gives two reports, first kind 2 and then, in a later clock, kind 0 or 1 for the same chain.
``fault_done`` pulses once for every downdate, when its last corrected word has been written in all four partitions.
Downdates run one at a time, and reports of kinds 0, 1 and 3 alternate with ``fault_done`` pulses.

Bounds
~~~~~~

A chain flagged at the end of a symbol, after a first commit and with no downdate running or queued, gets its
``fault_done`` within 21,612 clocks
of the clock in which that symbol's ``tlast`` is accepted on the last of the four lanes, at any combining load up to
full. The requirement is 24,000 clocks. The bound holds when the fault falls within the swap guard, and when it waits
for a session's Gram beats sent back to back, with ``ld_valid`` high in every clock from the first Gram beat to
``ld_last``.

A re-removal (kind 3) gets its ``fault_done`` within 21,612 clocks of the committing ``ld_last`` transfer, and 21,612
more for each downdate ahead of it. So does a chain flagged before the first commit after a core reset.

Two chains flagged at one ``tlast`` are handled one after the other, lowest number first, and the second ``fault_done``
comes within 2 x 21,612 = 43,224 clocks of that ``tlast``. One multiply-accumulator per partition cannot do better.
Each further chain adds at most 21,612 clocks in the same way.


Which set a symbol uses
-----------------------

A new weight set goes live at a swap, at the first sample of a symbol. A symbol never mixes two sets. A swap is armed
by a commit, or by a ``fault_done``, and is held while any downdate runs or is queued (section Where requests meet).
Once it is armed and no longer held:

- every symbol of which each lane had accepted 16 samples before that point uses the old set,
- the first symbol whose first sample is accepted on every lane at least 32 clocks after that point uses the new set,
- a symbol between these two may use either, and the bench accepts both.

The point is the clock of the ``ld_last`` transfer or, when downdates run between the commit and the swap, the clock
of the last ``fault_done``. ``ld_ready`` stays low until at least
80 clocks after the first sample of the first symbol on the new set has been accepted on every lane.

A chain flagged at a symbol's ``tlast`` joins the queue at some clock between the clock in which that ``tlast`` is
accepted on the last lane and the clock in which the symbol's last word is presented. Within that window its order
against a swap due at the next symbol's first sample, a ``CONTROL`` clear, or a held beat leaving the buffer is
free.


Register ring
-------------

The register ring is a daisy chain of nodes, and this block is one node. A byte moves with ``ring_in_valid`` high, one
per ``ring_clk``. A frame is three bytes sent in three consecutive clocks, and frames are separated by at least one idle
clock. A run of valid bytes that ends before its third byte is dropped whole.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - Byte
     - Bits
     - Meaning
   * - 0
     - ``{resp, hop[6:0]}``
     - resp = 0 for a command, 1 for a response
   * - 1
     - ``{write, addr[6:0]}``
     - write = 1 for a write
   * - 2
     - ``data[7:0]``
     - write data, ignored for a read

Forwarding
~~~~~~~~~~

A command with hop not zero leaves with hop - 1. A command with hop 0 is executed here, and its response takes its place
in the stream: ``8'h80``, the command's byte 1, and the register's value after the access (read data, or the value now
held after a write). Responses pass unchanged. The node delays the whole stream by a fixed number of ``ring_clk``
cycles, at most 8, and frames keep their order and spacing. The bench must not depend on the exact delay.

Registers
~~~~~~~~~

All registers are 8 bits. Unlisted addresses read 0 and ignore writes. A write to a read-only register changes nothing,
and its response carries the current value.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``ID``
     - RO
     - 0x5C
     - block identity
   * - 0x01
     - ``VERSION``
     - RO
     - 0x01
     - register map version
   * - 0x04 to 0x07
     - ``THR_POWER``
     - RW
     - 0x00
     - dead threshold bits [7:0] to [31:24], compared with the symbol power >> 4
   * - 0x08
     - ``THR_CLIP_LOW``
     - RW
     - 0xFF
     - saturation threshold bits [7:0]
   * - 0x09
     - ``THR_CLIP_HIGH``
     - RW
     - 0x0F
     - saturation threshold bits [11:8] in bits [3:0], bits [7:4] read 0
   * - 0x0C to 0x0F
     - ``EXCL_MASK``
     - RO
     - 0x00
     - excluded chains, bits [7:0] to [31:24]
   * - 0x10
     - ``CONTROL``
     - W
     - 0x00
     - writing 1 to bit 0 clears the exclusion mask, to bit 1 clears the sticky status, reads 0
   * - 0x11
     - ``STATUS``
     - RO
     - 0x00
     - bit 0 session aborted (sticky), bit 1 core in reset, bit 2 downdate running, bit 3 swap pending (set from a
       commit or a ``fault_done`` until its swap, also while a downdate corrects the committed set in place)
   * - 0x12
     - ``FAULT_COUNT``
     - RO
     - 0x00
     - downdates started (kinds 0, 1 and 3), saturating at 255
   * - 0x13
     - ``LAST_FAULT``
     - RO
     - 0x00
     - ``{1'b0, kind[1:0], chain[4:0]}`` of the last fault report

A detector flags a chain dead when (power >> 4) < ``THR_POWER``, with power the sum of I^2 + Q^2 over the symbol (36 bits, saturating), and
saturated when its count of samples with I or Q at -2048 or 2047 exceeds ``THR_CLIP``. The reset values flag nothing.

The thresholds, ``EXCL_MASK``, ``STATUS``, ``FAULT_COUNT`` and ``LAST_FAULT`` cross between the clocks. A threshold
write, or a ``CONTROL`` write, takes effect in the core within 32 ``ring_clk`` cycles after the frame's last byte enters
``ring_in``. The values read from the core lag it by at most 32 ``ring_clk`` cycles. A chain's ``EXCL_MASK`` bit is set
when its downdate starts. Each threshold byte is passed on by itself, and a threshold rewritten byte by byte passes
through mixed values for a moment.

During a reset
~~~~~~~~~~~~~~

While the core is in reset the ring keeps working. ``STATUS`` reads 0x02, ``EXCL_MASK``, ``FAULT_COUNT`` and ``LAST_FAULT``
read 0, threshold writes are kept, and ``CONTROL`` writes do nothing. These reset values show from at most 32
``ring_clk`` cycles after ``rst_n`` falls, and the same lag of at most 32 ``ring_clk`` cycles holds after it rises.

While ``ring_rst_n`` is low, and for at most 8 ``ring_clk`` cycles after it rises, the ring input is ignored and
``ring_out_valid`` is low. A frame cut by the reset is dropped whole, and a frame that is leaving is cut on ``ring_out``
too, so the next node drops it. A ring reset returns every ring register to its reset value. ``EXCL_MASK``, ``STATUS``,
``FAULT_COUNT`` and ``LAST_FAULT`` may read their reset values until at most 32 ``ring_clk`` cycles after the ring takes
input again. The core keeps its last thresholds during the reset and combining goes on. The thresholds that the ring
sends when it is back are the reset values, so the detectors flag nothing until the host writes them.

After either reset the ring sends its thresholds to the core again within 32 ``ring_clk`` cycles after the reset ends.
It sends the thresholds that it holds at that moment, so a threshold write that meets the resend takes effect as usual.


Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Effect of this reset alone
   * - ``rst_n``
     - 100 ns
     - Clears the lanes, the datapath, the output FIFO, the detectors, the fault queue and exclusion mask, the
       session, the swap state and the core half of the ring crossing. The weight and Gram SRAMs are undefined
       for use and must be loaded again.
   * - ``ring_rst_n``
     - 100 ns
     - Clears the ring node, the ring registers and the ring half of the crossing. Combining goes on.

Both resets are asserted asynchronously and may be released at any time. 100 ns is 110 ``clk`` periods and 10
``ring_clk`` periods, and both clocks run during a reset. The resets may be applied alone, together or overlapping.

From the moment ``rst_n`` falls, and until at most 16 clocks after it rises, ``rxN_tready`` and ``ld_ready`` are
low, and ``out_tvalid``, ``fault_valid`` and ``fault_done`` are low. These registers clear asynchronously from the
reset synchronizer, so no transfer completes at an edge after ``rst_n`` has fallen. A transfer offered in the first clock after the reset
is taken once the ready rises. After the reset the lanes align as in section Alignment after a core reset, and no
downdate starts until a session has been committed.


Where requests meet
-------------------

The table gives the outcome wherever two requests can meet on one SRAM, one set or one port, or says that their order
is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Combiner, downdate and load on one weight SRAM
     - The combiner's read always wins, and combining never stalls or changes. Load writes, downdate reads and writes
       and readback reads take the free clocks, and their order among themselves is free. A downdate starts only
       after every load write accepted before it has reached its SRAM.
   * - Load against downdate
     - ``ld_ready`` falls at least one clock before a downdate starts. A beat accepted up to then belongs to the
       session and falls under the next two cases. No beat is accepted while a downdate runs. A fault is judged
       against the session at the last rising edge at which ``ld_ready`` is high before it falls for the
       downdate, not at the ``tlast``. If the session's first Gram beat has been accepted at that edge or earlier,
       the fault waits for ``ld_last``. Otherwise the session is aborted. With no session open, a beat accepted at
       that edge or the one before opens none. It waits, with any beat behind it, until the downdate and its swap
       are over, and nothing is aborted. A beat accepted one edge earlier opens its session.
   * - Load against swap
     - A swap is armed only after every load write and Gram write of the committed session has reached its SRAM.
       From the second clock after a commit until 80 clocks after its swap ``ld_ready`` is low, and at most one set
       waits for a swap. A beat taken in the clock right after the ``ld_last`` transfer waits for the next session
       (section Ready). A downdate that starts meanwhile, also one flagged within the 80 clocks after the swap,
       finds no open session and aborts nothing. The beat waits on through that downdate and its swap, and the
       chain is removed again from the beat's session at its commit (kind 3).
   * - A fault during weight beats
     - The session is aborted (kind 2), its words are dropped, and the downdate runs at once from the active set.
       ``STATUS`` bit 0 is set. The rest of the session is dropped through its ``ld_last``.
   * - A fault during Gram beats
     - ``ld_ready`` stays high, the fault waits for ``ld_last``, and the downdate runs on the committed set before its
       swap. A Gram beat accepted while a downdate is being armed makes the fault wait in the same way.
   * - A fault before the first commit after a core reset
     - The chain waits in the queue without aborting anything or lowering ``ld_ready``, and is removed from the first
       committed set before its swap (kind 0 or 1).
   * - Two faults at one ``tlast``
     - Lowest chain first. The second downdate starts after the first ``fault_done`` and works on its result. One swap
       follows the second ``fault_done``. In weight beats, one abort is reported, with the lower chain.
   * - A fault on an excluded or queued chain
     - Nothing happens. No report, no count, no downdate.
   * - A commit with chains excluded
     - Each excluded chain is removed from the committed set (kind 3), lowest first, before its swap. A chain that the
       host already removed is left exactly as it was. Clearing the mask cancels re-removals not yet started.
   * - A swap request while a downdate runs
     - The swap is held. The downdate read the idle copy, because the swap was pending when it started, and corrects it
       in place. Exactly one swap follows ``fault_done``, and it brings in the committed set without the failed chain.
   * - A fault, commit or ``fault_done`` within 80 clocks of a swap
     - The previous symbol's last block still reads the old copy, so ``ld_ready`` stays low and no downdate starts
       until the 80 clocks have passed. A fault flagged then starts afterwards, within its bound.
   * - Mask cleared while a downdate runs
     - The running and queued downdates go on. Every mask bit is cleared, that of the running chain too, so a chain that
       fails again is downdated again, which leaves a zero word as it is.
   * - Ring access during a core reset
     - The frame is served. Core values read as reset values and threshold writes are kept for the core.
   * - Ring access during a ring reset
     - The frame is ignored and no response leaves. The core keeps its thresholds until the ring is back.
   * - A transfer in the first clock after a reset
     - It is taken when the ready rises, at most 16 clocks after ``rst_n`` rises. A ring frame that starts within 8
       ``ring_clk`` cycles after ``ring_rst_n`` rises is either served whole or dropped whole.
