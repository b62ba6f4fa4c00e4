Shishi-ULC integration notes
============================

Shishi-ULC is one block of the radio ASIC, and the chip carries two of them, one per carrier. These notes
collect what the chip team needs beyond the port list of the interface specification. The hand-off views
(GDS, LEF, Liberty, netlist, SPEF and SDC) are not built yet. This page states the rules they will follow.

Clocks and timing budgets
-------------------------

The block takes ``clk`` at 1,105.92 MHz (904.2 ps in the constraints) on the south edge of the spine and
``ring_clk`` at 100 MHz, asynchronous to ``clk``, on the west edge. In scan shift both run at 10 ns.

Port budgets count from the mean clock arrival at the block's port registers, which is how sign-off measures
them. The sample lanes may arrive 360 ps after that arrival, the load stream 495 ps, and ``out_tready`` 405 ps.
Outputs leave 405 ps for the outside. The chip's clock tree must therefore clock the neighbouring blocks'
registers at the same arrival as ours. An output register clocked at arrival T then has 904.2 - 405 - 27 =
472 ps after T for its own clock-to-output and wire, and input hold needs only the skew between our port
registers and theirs, not the tree's insertion delay.

Every output is driven straight from a register and every input enters a register through at most an enable
or a select, so no path runs from an input port to an output port. ``out_tready`` drives the output register's
load enable and the FIFO pop, which is the one input that reaches logic ahead of its register.

Resets
------

``rst_n`` and ``ring_rst_n`` are asserted asynchronously and released through synchronizers in their own clock.
Each must stay low for at least 100 ns with both clocks running. From the moment ``rst_n`` falls, the
handshake outputs (``rxN_tready``, ``ld_ready``, ``out_tvalid``, ``fault_valid``, ``fault_done``) are low, so
a source never sees a transfer taken while the core is in reset. After a core reset the weights and the Gram
matrices must be loaded again, and each lane drops its samples up to and including its first ``tlast`` before
combining resumes aligned at a symbol start.

Sources and sinks
-----------------

The FFT block feeds the four lanes. At ``NUM_CMAC`` = 3 the block takes a subcarrier every 10.67 clocks, slower
than the 9 clocks a realistic lane delivers while bins are valid, so ``rxN_tready`` holds the lanes back during
a symbol and they catch up in the cyclic prefix and guard bins. The FFT side must accept that backpressure, up
to about 5,500 clocks a symbol.

The host writes each weight set as one session of weight beats followed by the 144 Gram beats back to back,
with ``ld_last`` on the last. A session aborted by a fault must be finished (the block drops its remaining
beats) before it is sent again.

Register ring
-------------

The block is one node of the 8-bit register ring. Frames addressed past it are forwarded after a fixed delay
of a few ``ring_clk`` cycles, and its own frames are answered in place in the stream. Software must not depend
on the exact delay.

Power and floorplan
-------------------

The block is a rectangle with its spine at the centre and two hardened partitions on each side. Its supply
grid runs on M8 and M9 and is fed from the chip's bumps, 16 um pads at a 50 um pitch for each rail. The static
drop target of 3% per rail is shared as 1% inside a partition and 2% at the top level.
