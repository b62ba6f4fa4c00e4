Partition clock tree and global route
=====================================

The partition of commit 44a2169 was taken from placement through the clock tree (``make part-cts``, 3 min 22 s
on six threads) and into global routing, which overflowed. No routed database, GDS or whole sign-off run came
out of it.

Clock tree
----------

The stage buffers the ports and the scan controls first, since the placed database left ``scan_en`` driving
7,560 pins with an 83 ns slew. It takes the SRAM clock pins off the net, builds a BUFx12 LVT tree from the
centre ``clk`` pin with clock wire estimated on M5, and hangs each SRAM clock pin on the nearest register leaf.
Scan chains stitched by location hopped between gated clock subtrees, so the stage regroups each chain by clock
leaf. That cut the hold-violating endpoints from 5,294 to 1,941 and the hold buffers from 10,060 to 5,144.
After the tree the SDC is read again, so the port budgets follow the clock arrival, and setup and hold are
repaired at SS and FF with 10 ps margins.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Setup WNS (ps)
     - +6.8
     - +168.1
   * - Hold WNS (ps)
     - +21.7
     - +2.6
   * - Mean register clock arrival (ps)
     - 307.8
     - 181.9

Register clock pins arrive between 256 and about 366 ps at SS, a spread of about 106 ps against the 100 ps
flop-skew target, and the SRAM clock pins up to 416 ps. ``signoff run --early`` on ``5_cts.odb`` passed lock,
placement, constrained, exceptions and sdc.

Global route
------------

A diagnostic global route with three iterations overflowed by 24,392, almost all on M2 and M4:

.. list-table::
   :header-rows: 1

   * - Layer
     - Overflow
     - Usage
   * - M2
     - 19,206
     - 47%
   * - M3
     - 134
     - 47%
   * - M4
     - 4,993
     - 18%
   * - M5
     - 59
     - 13%

The full stage with 30 iterations kept restarting and was stopped after 22 minutes. Every overflow lies in the
SRAM row, in horizontal edges of zero capacity over the four SRAMs that nets must cross. The write-data nets
reach all five SRAMs, whose pins sit at the same heights, and the placer put their buffers in the channels
between the SRAMs. A net such as ``net4208``, driven at x = 65.9 um, then loads ``wd_in[50]`` of two SRAMs at
x = 17.8 and 28.6 um at one height, across an SRAM that blocks M1 to M4. Widening the SRAM channels from
10.8 to 18.4 um made it worse (30,806), so channel width is not the cause.

The fix belongs in the floorplan: keep logic out of the SRAM row so the write data runs below it, or give each
SRAM its write-data register in its own channel, or lay the row out so that no net crosses a macro. This is the
next work on the partition, together with the 6 ps of flop skew and the 2.6 ps of hold at FF.
