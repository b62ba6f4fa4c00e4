Top-level placement
===================

The top was first placed on an abstract written from the partition's power-grid database, before the
partition had been placed, and on the first control-group RTL. Setup missed by 258.6 ps (TNS -79,085 ps,
579 endpoints). Two groups of paths made almost all of it. ``ld_valid`` passed about ten gates behind a
long buffered wire before its register in the load router (288 endpoints, -259 ps), which also broke the rule
that an input enters a register through at most an enable or a select. Inside the downdate front end about
fifteen levels of logic stood in one cycle (280 endpoints, -219 ps).

The load router was changed so that the beat buffer takes the port under a registered slot enable and
``ld_valid`` only selects between two precomputed ready outcomes. The front end's multipliers became four
registered byte products summed in the next stage, and its Gram write-back subtract got a register ahead of
its saturation. Both changes kept the arithmetic bit-exact and every latency.

The second placement used the abstract of the placed partition (commit 44a2169) and the reworked control
group. Its placement stage had no setup repair, and the worst path read -122 ps: a front-end operand select
whose AO21 and NOR2 gates drove 13 fF of wire along the 370 um spine with 200 ps edges. We added
``repair_timing -setup`` after placement as in the partition, which gave -35.4 ps. The 15 paths left all ran
from the join's sample register into one lane's squarer in the detector, since that register also feeds the
partitions and sits away from the detector. The detector got an input register of its own (commit 6f8fb84),
and the third placement read -9.3 ps.

The third placement's picture showed spine cells spread along the channel between the upper and lower
partitions, up to 150 um from the spine, although the channels are meant to stay plain. Hard blockages over
the channels stopped detailed placement (DPL-0036) on 33 port buffers and repeaters of the ring, whose pins
enter that channel at the die's west edge. Soft blockages keep the placer's logic out and still let repair
legalize repeaters there. With them the fourth placement read -4.0 ps, since the spine's logic now sits in
one strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Partition abstract, no repair
     - With repair
     - Detector input stage
     - Plain channels
   * - Setup WNS at SS (ps)
     - -258.6
     - -122.0
     - -35.4
     - -9.3
     - -4.0
   * - Setup TNS (ps)
     - -79,085
     -
     - -283.8
     - -155.5
     - -16.8
   * - Failing endpoints
     - 579
     -
     - 15
     - 29
     - 10
   * - Hold WNS, ideal clocks (ps)
     - +35.7
     -
     - +41.4
     - +42.0
     - +41.5

Report lines from ``build/ulc_top/4_place_summary.rpt`` of the fourth placement (commit 6f8fb84 with the
plain channels)::

    setup_wns_ps -4.0
    setup_tns_ps -16.8
    hold_wns_ps 41.5
    setup_violations 10

The paths left run inside the downdate front end's operand select (-4.0 ps) and from the threshold register
into the detectors' compare (-2.7 ps), both within the 5% of the period that this stage allows. The die is 356.184 x 370.44 um (131,945 um2):
two partitions of 149.904 x 182.52 um on each side, a spine of 45.576 um that holds the spine's 9,450 um2 of
cells and SRAMs at 56%, and channels of 5.4 um. Scan flops were swapped in at the floorplan (11,187 of them).
Routing, the clock tree and IR drop were not run in this record. The picture is ``runs/ulc_top_place.png``.
