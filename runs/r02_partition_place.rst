Partition placement
===================

The first placement of the partition, on a netlist from before the partition's timing rework, missed setup by
174 ps at the slow corner. The worst path was a single-cycle multiplier in a CMAC fed by the shared weight
register, through about 150 ps of buffering on the register's fanout. The placement stage then repaired
only design rules, so the netlist's weak drivers stayed in place.

We added setup repair after global placement (``repair_timing -setup`` with SLVT allowed, besides the LVT
and RVT of synthesis). On the same netlist the worst slack went from -174 ps to -8 ps with 1.8% SLVT.

The partition RTL was then reworked for timing (carry-save multipliers with the final add in the next stage,
downdate controls decoded a clock ahead), and the placement of commit 44a2169 at NUM_CMAC = 3 met 904.2 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier netlist, no repair
     - Earlier netlist, with repair
     - 44a2169
   * - Setup WNS at SS (ps)
     - -174
     - -8
     - +3.1
   * - Setup TNS (ps)
     -
     -
     - 0
   * - Hold WNS, ideal clocks (ps)
     -
     -
     - -9.2
   * - Cells placed
     -
     -
     - 60,154 (7,560 scan flops, 2,300 buffers)
   * - Cell area (um2)
     -
     -
     - 7,882 and 7,022 of SRAM
   * - Utilization
     -
     -
     - 55.9% (56.1% at the floorplan)

Report lines from ``build/ulc_part/reports/4_place.summary.rpt`` of 44a2169::

    worst slack max 3.1
    tns max 0.0
    worst slack min -9.2

The three worst paths, all met, run from the combiner's weight read register through about 150 ps of
buffers into the sample-store select and the 13-bit pre-add of the three-multiply CMAC (+3.1 ps, +14.2 ps),
and from ``ps_in`` into the ``ps_out`` adder (+38.6 ps). The hold figure is before the clock tree and
is not judged here. Routing, the clock tree and IR drop were not run in this record.

The picture is ``runs/ulc_part_place.png``: the five SRAMs stand in a row at the north-west corner, paired pin
edge to pin edge, with the logic below and towards the spine-facing east edge.
