Shishi-ULC integration notes
============================

Shishi-ULC is one block of the radio ASIC, and the chip carries two of them, one per carrier. It is a
355.32 x 370.44 um rectangle in ASAP7 at 1,105.92 MHz, built as a top level (``ulc_top``, the spine) around four
copies of one hardened partition (``ulc_part``). The ports and what is seen at them are given in the interface
specification, and the specification derives the budgets below. The block is not signed off, and the misses are
listed under Open items. Every figure names the run that made it, and the runs table lists the runs.

Pins and edges
--------------

Signal pins stand at least two tracks (0.096 um) apart. The supplies are the top's M9 straps.

.. list-table::
   :header-rows: 1
   :widths: 14 10 30 46

   * - Edge
     - Layer
     - Span (um)
     - Ports
   * - South
     - M5
     - x 164.7 to 188.9
     - ``rx0_`` to ``rx3_``, ``ld_``, ``rst_n`` (253 pins)
   * - South
     - M7
     - x 177.616
     - ``clk``, 0.16 um wide, at the middle of the spine
   * - North
     - M5
     - x 150.6 to 204.6
     - ``out_``, ``fault_``, ``scan_en``, ``scan_mode``, ``scan_in[20:0]``, ``scan_out[20:0]`` (184 pins)
   * - West
     - M4
     - y 184.3 to 186.1
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_``, ``ring_out_`` (20 pins), in the channel between nw and sw
   * - Top of the block
     - M9
     - 33 straps a rail, 1.6 um wide
     - ``VDD``, ``VSS``

The spans are those of the final layout of run r14b. The pin placer chooses the order within each span, so the
hand-off LEF, not this table, is the reference for a pin's place.

Clocks
------

``clk`` runs at 1,105.92 MHz (904.2 ps in the constraints) and ``ring_clk`` at 100 MHz, asynchronous to it. In scan
shift both run at 10 ns. Every crossing between them goes through a synchronizer or a handshake, and its wire is
bounded to one core clock.

``clk`` enters on M7 at the south edge and an H-tree in the spine carries it to the ``clk`` pin at the center of
each partition. Each partition then builds its own tree, and the spine's registers hang on three taps off the
trunk. The table gives the arrival counted from the ``clk`` port, taken from flat timing on the extracted views
of run r14.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Arrival (ps)
     - SS
     - FF
   * - Partition ``clk`` pins, nw, sw, ne, se
     - 211.3, 209.3, 210.9, 209.3
     - 147.8, 146.1, 147.3, 146.1
   * - Partition registers behind the ``clk`` pin, mean (abstract of r14a)
     - 258.2
     - 154.4
   * - Partition registers
     - 450.6 to 530.1
     -
   * - Spine registers
     - 443.9 to 540.1
     -
   * - Flop skew across both levels
     - 96.1
     - 75.6
   * - Insertion delay, latest register
     - 540.1
     - 342.7

At TT the partition's registers arrive 191.8 ps behind its pin (abstract of r14a). The weight SRAMs in the
partitions are clocked about 200 ps before the registers on purpose, and the SRAMs are left out of flop skew and
insertion delay.

Port budgets count from the mean clock arrival at the block's own port registers, which is how sign-off measures
them. At SS that arrival is 485.1 ps after the ``clk`` port (top sign-off run r14b). The chip's clock tree must
clock the neighbouring blocks' port registers at the same mean arrival, and then input hold needs only the skew
between the two blocks' port registers. The plain SDC of the hand-off views carries this arrival as a number.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Notes
   * - ``rst_n``
     - 100 ns
     - Asserted asynchronously, released through a synchronizer on ``clk``. Clears the core and ends any load
       session. Weights and Gram matrices must be loaded again afterwards.
   * - ``ring_rst_n``
     - 100 ns
     - Asserted asynchronously, released through a synchronizer on ``ring_clk``. Clears the ring node and its
       registers, and combining goes on.

100 ns is 110 ``clk`` periods and 10 ``ring_clk`` periods, and both clocks must run during a reset. The resets may
be applied alone, together or overlapping. From the moment ``rst_n`` falls the handshake outputs (``rxN_tready``,
``ld_ready``, ``out_tvalid``, ``fault_valid``, ``fault_done``) are low, and they stay low until at most 16 clocks
after it rises, so a source never sees a transfer taken while the core is in reset. The release of either reset
must reach its synchronizer within 904.2 ps of the pin. After a core reset each lane drops its samples up to and
including its first ``tlast``, and combining resumes at a symbol start.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 904.2 ps, ``ring_clk`` 10 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

There are 21 chains. No chain mixes clocks, so there are no lockup latches, and synchronizer flops stay out of
the chains. The kit's scan flop has only an inverted output, so every stage inverts and a bit leaves a chain of
n flops inverted when n is odd. Chain 4p + k is chain k of partition p (0 nw, 1 sw, 2 ne, 3 se). The lengths are
those of the placed netlists of runs r20a and r20b, and the longest chain sets 2,760 shift cycles.

.. list-table::
   :header-rows: 1
   :widths: 24 30 16 14 16

   * - Chains
     - Where
     - Flops each
     - Clock
     - Inverts
   * - 0 to 15
     - four in each partition
     - 1,890
     - ``clk``
     - no
   * - 16 to 19
     - spine core logic
     - 2,760
     - ``clk``
     - no
   * - 20
     - ring node and registers
     - 250
     - ``ring_clk``
     - no

``make scan-shift`` shifted a random pattern through all 21 chains of the top with its four partition netlists
linked in, 2,958 cycles with no mismatch (run r14, with the chain lengths of that run). Eleven port flags have
no scan flop and stay out of the chains: eight cleared asynchronously by the core reset, and ``ring_out_valid``
with its two count bits, cleared asynchronously by the ring reset. Capture is not constrained as a mode of its own, and
there is no test compression.

Power
-----

The block takes one supply pair, VDD and VSS, at 0.70 V nominal and 0.63 V at SS. The top's grid runs on M8
(horizontal) and M9 (vertical), pairs of 1.6 um straps every 10.8 um, and is meant to be fed from the chip's
bumps, 16 um pads at a 50 um pitch for each rail with VSS offset by half a pitch in x, 56 pads a rail over the
block. The top's power grid stage writes the bump feed points (three a pad on each M9 strap under it) into
``bumps.toml`` beside its database.

Below M8 the spine carries M1 and M2 rails and 0.12 um M5 straps every 5.4 um. Each partition's supply pins are
its own 28 M5 straps a rail, 0.12 um wide, 5.4 um apart and 180.4 um long. The top joins each partition strap to
every M8 strap of its rail that crosses it, 17 via stacks a strap, 10.8 um apart. A stack has eight cuts on each
of V5, V6 and V7 (3.53 ohm) and stays eight rows tall, because M6 may be at most 0.64 um tall.

Sign-off's drop analysis feeds each rail over its 33 M9 straps. The 3% a rail is shared as 1% for the partition
and 2% for the top. The path between them, the top's M8 straps and via stacks and the partition's M5 straps
between two stacks, is judged by neither level's analysis, so the project's share check adds it.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Static drop, % of 0.70 V
     - VDD
     - VSS
   * - Partition's own run, from its straps (r14a)
     - 0.36
     - 0.44
   * - Top's own cells (r14b)
     - 0.76
     - 0.78
   * - M8, via stack and M5 strap above a partition (r14)
     - 1.13
     - 1.34
   * - Sum (``make checks-ir``), limit 3
     - 2.25
     - 2.56

Power is 235.0 mW at TT on the workload run, 51.35 mW of it in each partition (runs r14b and r14a). The SRAMs
have only typical models and their power is taken from estimates, so power and drop are estimates. With the
strap's current drawn at the far point of every segment, the sum would be 3.24% on VSS (run record Static drop
along the partitions' M5 straps).

The partition abstract and its orientations
-------------------------------------------

One abstract serves all four copies. The west pair stands unmirrored and the east pair mirrored about the
vertical axis (MY, ``FN`` in DEF), so every copy faces its signal pins toward the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 30 16 34

   * - Instance
     - Origin (um)
     - Orient
     - Lanes and chains
   * - ``u_part_nw``
     - 0, 187.92
     - N
     - lane 0, chains 0 to 7
   * - ``u_part_sw``
     - 0, 0
     - N
     - lane 1, chains 8 to 15
   * - ``u_part_ne``
     - 205.848, 187.92
     - FN
     - lane 2, chains 16 to 23
   * - ``u_part_se``
     - 205.848, 0
     - FN
     - lane 3, chains 24 to 31

The partition is 149.472 x 182.52 um and routes on M1 to M5. In its own coordinates (unmirrored) its spine-facing
pins are on M4 along the east edge from y 2.16 to 87.58 um, ``ps_out_`` on M5 on the south edge and ``ps_in_``
on M5 on the north edge, both from x 128.78 to 147.24 um, and ``clk`` is an M5 pin at 74.75, 91.26 um. The upper
copies' ``ps_out_`` pins stand straight above the lower copies' ``ps_in_`` pins, so the hop is one straight wire
across the 5.4 um channel. The upper copies' ``ps_in_data`` is tied to zero at the top.

Mirroring changes no wire length, so one Liberty view a corner (SS, TT, FF, written by ``flow/abstract.tcl``
with the arrival file that the top's tree stage balances to) serves both orientations. Flat timing links all four
copies and times both orientations at once.

Port budgets
------------

Budgets are input or output delays counted from the mean clock arrival at the registers behind the ports, with
minimum delays of zero unless given, drivers BUFx2_ASAP7_75t_R and loads of 5 fF. The specification derives
them (sections Port budgets and Partition budgets). In ``func`` the scan ports are timed for hold only.

.. list-table:: Top ports
   :header-rows: 1
   :widths: 40 10 25 25

   * - Ports
     - Dir
     - ``func``, max / min (ps)
     - ``shift``, max / min (ps)
   * - ``rxN_tdata[23:0]``, ``rxN_tvalid``, ``rxN_tlast``
     - in
     - 360 / 0
     - 5,000 / 0
   * - ``rxN_tready``
     - out
     - 405 / 0
     - 5,000 / 0
   * - ``ld_data[127:0]``, ``ld_addr[12:0]``, ``ld_last``, ``ld_valid``
     - in
     - 495 / 0
     - 5,000 / 0
   * - ``ld_ready``
     - out
     - 405 / 0
     - 5,000 / 0
   * - ``out_tready``
     - in
     - 405 / 0
     - 5,000 / 0
   * - ``out_tdata[127:0]``, ``out_tvalid``, ``out_tlast``
     - out
     - 405 / 0
     - 5,000 / 0
   * - ``fault_valid``, ``fault_chain[4:0]``, ``fault_kind[1:0]``, ``fault_done``
     - out
     - 405 / 0
     - 5,000 / 0
   * - ``ring_in_data[7:0]``, ``ring_in_valid`` (``ring_clk``)
     - in
     - 5,000 / 0
     - 5,000 / 0
   * - ``ring_out_data[7:0]``, ``ring_out_valid`` (``ring_clk``)
     - out
     - 5,000 / 0
     - 5,000 / 0
   * - ``scan_in[19:0]``
     - in
     - 405 / 0, hold only
     - 5,000 / 0
   * - ``scan_out[19:0]``
     - out
     - 405 / 0, hold only
     - 5,000 / 0
   * - ``scan_in[20]``, ``scan_out[20]`` (``ring_clk``)
     - in, out
     - 5,000 / 0, hold only
     - 5,000 / 0
   * - ``rst_n``, ``ring_rst_n``
     - in
     - release within 904.2
     - release within 904.2
   * - ``scan_en``, ``scan_mode``
     - in
     - held at 0
     - held at 1

.. list-table:: Partition ports (sign-off of ``ulc_part`` holds these)
   :header-rows: 1
   :widths: 30 8 8 27 27

   * - Port
     - Dir
     - Bits
     - ``func``, max / min (ps)
     - ``shift``, max / min (ps)
   * - ``clk``
     - in
     - 1
     - clock, 904.2 period
     - clock, 10,000 period
   * - ``rst_n``
     - in
     - 1
     - 542.5 / 30
     - 6,000 / 30
   * - ``smp_data``
     - in
     - 24
     - 542.5 / 30
     - 6,000 / 30
   * - ``smp_valid``, ``smp_first``, ``smp_swap``
     - in
     - 1 each
     - 542.5 / 30
     - 6,000 / 30
   * - ``ld_valid``
     - in
     - 1
     - 542.5 / 30
     - 6,000 / 30
   * - ``ld_group``
     - in
     - 7
     - 542.5 / 30
     - 6,000 / 30
   * - ``ld_chain``
     - in
     - 3
     - 542.5 / 30
     - 6,000 / 30
   * - ``ld_data``
     - in
     - 128
     - 542.5 / 30
     - 6,000 / 30
   * - ``ld_credit``, ``ld_drained``
     - out
     - 1 each
     - 542.5 / 0
     - 6,000 / 0
   * - ``dd_valid``, ``dd_zero``, ``dd_read_idle``
     - in
     - 1 each
     - 542.5 / 30
     - 6,000 / 30
   * - ``dd_group``
     - in
     - 7
     - 542.5 / 30
     - 6,000 / 30
   * - ``dd_chain``
     - in
     - 3
     - 542.5 / 30
     - 6,000 / 30
   * - ``dd_a``, ``dd_b``
     - in
     - 128 each
     - 542.5 / 30
     - 6,000 / 30
   * - ``dd_exp``
     - in
     - 4
     - 542.5 / 30
     - 6,000 / 30
   * - ``dd_done``
     - out
     - 1
     - 542.5 / 0
     - 6,000 / 0
   * - ``rb_valid``, ``rb_read_idle``
     - in
     - 1 each
     - 542.5 / 30
     - 6,000 / 30
   * - ``rb_group``
     - in
     - 7
     - 542.5 / 30
     - 6,000 / 30
   * - ``rb_chain``
     - in
     - 3
     - 542.5 / 30
     - 6,000 / 30
   * - ``rb_rvalid``
     - out
     - 1
     - 542.5 / 0
     - 6,000 / 0
   * - ``rb_rdata``
     - out
     - 128
     - 542.5 / 0
     - 6,000 / 0
   * - ``ps_in_data``
     - in
     - 192
     - 452.1 / 0
     - 6,000 / 0
   * - ``ps_out_data``
     - out
     - 192
     - 452.1 / 0
     - 6,000 / 0
   * - ``ps_out_valid``
     - out
     - 1
     - 452.1 / 0
     - 6,000 / 0
   * - ``scan_in``
     - in
     - 4
     - 542.5 / 0, hold only
     - 5,000 / 0
   * - ``scan_out``
     - out
     - 4
     - 542.5 / 0, hold only
     - 5,000 / 0
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - held at 0
     - held at 1

The 30 ps minimum on the spine-facing inputs is the spine's late launch (review finding R11). The spine's side of
each of these paths is the port's 542.5 ps, which holds its register, its 30 ps offset, the channel and its
buffers. The hop's two halves of 452.1 ps add up to one clock.

Hand-off views
--------------

``make views`` collects the hand-off views of both levels into ``build/views`` and writes ``MANIFEST`` there, with
the size and digest of every file. It reads the final databases and the sign-off runs' outputs and builds nothing
upstream, so each view is rebuilt by the stage that makes its source.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - Contents
     - Rebuilt by
   * - GDS
     - the top with the partition's layout merged into its four copies (the fakeram SRAMs stay empty cells,
       since the kit has no layout for them)
     - ``make part-final top-final``
   * - LEF
     - the block's abstract (pins, obstructions, supply straps) and the partition's
     - ``make views`` from the top's final database, ``make top-abstract`` for the partition
   * - Liberty
     - timing models of the block and the partition at SS, TT and FF
     - ``make views`` from the top's final netlist and SPEF, ``make top-abstract`` for the partition
   * - Netlists
     - the final netlist of each level, the top with the partition as a module
     - ``make part-final top-final``
   * - SPEF
     - one file a level for each extraction corner of the kit, which has one (``rcx_patterns.rules``)
     - ``make part-final top-final``, whose final stages extract with the kit's rules
   * - SDC
     - one plain file a mode (``func``, ``shift``), each port delay counted from the ideal clock edge with the
       block's port register arrival added, so it needs no sign-off helper
     - ``make views`` from the final database, its SPEF and ``constraints/``

Each stage keeps a digest of its inputs and reruns only when they change, and ``make signoff`` rebuilds every
level from a clean checkout. The SRAMs' views are the kit's fakeram LEF and typical Liberty, read in place.

The H-tree script
-----------------

``flow/htree.tcl`` builds the top's clock H-tree, and the top's clock tree stage (``flow/top_cts.tcl``) sources it
on the placed database. It finds everything by query: the ``clk`` port and its pin, the four block instances
with a ``clk`` pin (the Gram SRAMs aside), their ``clk`` pins at two heights, the spine as the strip between the
channels' full-height blockages, and the core and row height. It then builds:

- a root buffer at the spine's south core edge under the ``clk`` pin, and a trunk on M7 up the spine with a
  repeater halfway to the die center,
- the H center, which drives the bar along the spine, and one buffer at the height of each pair of partition
  pins, which drives the M6 spurs onto both partitions' ``clk`` pins,
- three spine taps off the trunk (early, core, late), with the spine's registers sorted by whether they launch
  toward a partition, capture from one, or neither.

Every tree buffer is a BUFx16f_ASAP7_75t_L, placed, legalized and then fixed. Trunk, bar and spurs carry a
non-default rule of 0.16 um on M6 and M7, the layers' first wide width, with double spacing, and are marked
don't-touch so that repair leaves them. The rest of the stage builds the spine's local trees and balances each
tap, with BUFx2 chains, to the partitions' register arrival at SS (the tap arrival plus the abstract's arrival
file), with the early and late taps 30 ps either side.

It was tuned on these figures:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Run
   * - Wire width on M6 and M7 (0.064 um left 17 width markers)
     - 0.16 um
     - r12
   * - H-tree wire for the tap measure, calibrated on the extracted database
     - 2.5 ohm/um, 0.20 fF/um
     - r13
   * - Partition register arrival behind its pin, SS
     - 258.2 ps
     - r14a
   * - Tap arrival, extracted, SS
     - 209.3 to 211.3 ps (spread 2.0 ps)
     - r14
   * - Tap arrival, extracted, FF
     - 146.1 to 147.8 ps (spread 1.7 ps)
     - r14

For another outline or partition position, move the partitions and channels in ``flow/top_floorplan.tcl`` and run
``make top-cts`` again, which reruns the tree from the new placement. The script expects four partition instances
whose ``clk`` pins stand at two heights, the ``clk`` port inside the spine strip, and the channels marked by
full-height blockages, and it stops with a message otherwise. A new partition abstract brings its own arrival
file, which the balancing reads. If the H-tree's width or layers change, the tap measure's wire values in
``flow/top_cts.tcl`` must be calibrated again on an extracted database.

Flat timing
-----------

Sign-off times each level alone, the top with the partition's abstract. ``make flat-timing`` times the whole
block in OpenSTA with both levels' final netlists and extracted SPEF, the four partition copies in both
orientations, in both modes at SS and FF. On the views of the runs of record (partition r18a, top r19b), its
port budgets count from the top's hand-off SDC, whose reference register is ``u_ctrl/u_downdate/s1_a0[1]_reg``
(541.9 ps late and 470.1 ps early at SS, the register nearest the mean arrival of 506.0 ps):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Measured
     - Limit
     - Result
   * - Setup, ``func``, SS
     - +16.6 ps
     - 0
     - met
   * - Setup, ``shift``, SS
     - +453.6 ps
     - 0
     - met
   * - Setup, ``func`` / ``shift``, FF
     - +142.2 / +582.4 ps
     - 0
     - met
   * - Hold, SS, both modes
     - +13.2 ps
     - +2 ps (the flow's aim)
     - met
   * - Hold, FF, both modes
     - +3.7 ps
     - +2 ps (the flow's aim)
     - met
   * - Tap spread, SS
     - 4.3 ps
     - 20 ps
     - met
   * - Flop skew, SS
     - 148.4 ps
     - 100 ps
     - miss
   * - Insertion delay, SS
     - 611.4 ps
     - 595 ps
     - miss

The latest register (``u_out_fifo/flag[25]_reg``, 611.4 ps) stands 43 um from its clock leaf's buffer behind a
buffer of its own, under the spine core tap's group chain; the earliest (462.9 ps) is on the spine's early tap,
30 ps ahead of the partitions by design; the partition's own registers spread over 80.5 ps (record
``runs/r19_closure.rst``). The constraints set no clock-path slew limit, so flat timing judges none.

Open items
----------

Every miss stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 20 62 18

   * - Item
     - Figure
     - Run
   * - Flat timing
     - flop skew 148.4 ps against 100 and insertion delay 611.4 ps against 595 at SS; setup +16.6 ps, hold
       +13.2 ps at SS and +3.7 ps at FF are met
     - r18a with r19b
   * - Top verdict
     - the whole recorded run of r19b had passed 23 checks, with ``ir`` open on its 'tool:' row, when the
       notes were written; DRC, the RTL check and mutants had not reported
     - r19b
   * - Top RTL check
     - merged and recoded registers unpaired, a fault of the check shown by reduced cases (the project's
       co-simulation stands in)
     - r17
   * - Top IR
     - 3.83% on VDD and 4.39% on VSS at the partitions' nodes, a fault of the analysis (the share check stands
       in at 2.25% and 2.56%, run on r14)
     - r19b, r14
   * - Cell counts
     - both levels about twice their estimates
     - r01

At three combining MACs the block takes a subcarrier every 10.67 clocks, slower than a realistic lane, so the FFT
side must accept backpressure of up to about 5,500 clocks a symbol, which the lanes make up in the cyclic prefix.
