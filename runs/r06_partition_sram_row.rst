Partition SRAM row for routing
==============================

Global routing of the partition overflowed in its SRAM row (record r04). Measured again on the placed database
with the route stage's settings (M2 to M5, an adjustment of 0.25 on every layer, 30 iterations), the paired row
of commit 44a2169 overflowed by 15,221. The write data is the only signal net that reaches more than one SRAM, and
its nets and repair buffers joined the SRAMs along the row, across SRAMs that block M1 to M4.

The row was rebuilt (commit 1dc5cdf). All five SRAMs face east, each into its own 11.34 um channel that opens
south onto the logic under a soft blockage, and each SRAM gets a fixed BUFx3 for every write-data bit at the
foot of its channel (640 buffers), so that every write-data net leaves the row to the south. Hard blockages in
the channels made detailed placement fail on 97 to 122 repair buffers left over the SRAMs, so the blockages are
soft.

.. list-table::
   :header-rows: 1

   * - Figure
     - Paired row (44a2169)
     - East-facing row (1dc5cdf)
     - Same, adjustments 0.5, 0.35, 0.2, 0.15
   * - Overflow
     - 15,221
     - 4,031
     - 5,465
   * - M2
     - 10,106
     - 2,307
     - 3,036
   * - M3
     - 2,098
     - 731
     - 985
   * - M4
     - 2,716
     - 729
     - 958
   * - M5
     - 301
     - 264
     - 486
   * - Placed setup WNS at SS (ps)
     - +3.1
     - -1.3
     - -1.3

Layer adjustments heavier on the low layers did worse, so the stage keeps 0.25 on every layer. Of the 2,833
congested cells left, 2,330 still lie over SRAMs, 302 in the 18.8 um logic strip east of the fifth SRAM, 133
south of the row and 68 in the channels; among the nets are the fifth SRAM's read data. Keeping the placer out of
the rows north of the row's foot in that strip, or moving the read registers to the channel mouths, is the next
step. Detailed routing was not started, since global routing still overflows.
