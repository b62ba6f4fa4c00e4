Closure: two write-data roots a bit, repair on the global routes, and the ECO's cleared nets
=============================================================================================

This run took the causes that r16a left open (write-data slew from roots at the row's east end, setup and
hold not repaired on the last global route) to a partition built from the floorplan (r17a), and ran the
top's trial again on r16a's abstract with the ECO stage's narrower clearing (r17t). The partition's stages
ran on eight threads and the top's trial on six, side by side. The figures below name the session that made
them; the lines quoted are the tools' own.

The partition's routing ECO on r16a
-----------------------------------

Before the rebuild, the ECO stage ran on r16a's swapped database (commit 75e94c0's stage, full global route,
untouched nets' guides kept). On the flow's extraction it found 14 nets over 90% of the slew limit and one
hold endpoint under its 10 ps margin::

    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 4 buffers in 14 nets.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 0 cells swapped to another flavour in place, 5 cells added, changed or moved, 12 cells with pins on other nets, 0 removed, 10 nets cleared by the stage, 10 nets to route

Only 10 nets were cleared where r15a's ECO had cleared 3,326: a cell that keeps its place and footprint
now loses only the wires of the pins that changed nets. Its router still did not converge on the partition.
Each attempt stopped on a pin without access that the stage had not touched, and pin access itself had
reported none (``#stdCellPinNoAp = 0``)::

    attempt 1  [ERROR DRT-1231] Pin g_wram\[1\].u_wram/rdata\[33\]_reg/SE does not have access point  (first pass, 40%)
    attempt 2  [ERROR DRT-1231] Pin u_load_queue/entries\[399\]_reg/D does not have access point     (first pass, 90%)
    attempt 3  [INFO DRT-0199]   Number of violations = 962.   (first pass, 20 minutes)
               [INFO DRT-0199]   Number of violations = 799.   (second pass)
               [ERROR DRT-1231] Pin u_combiner/g_cmac\[0\].u_cmac/real_sum_q\[21\]_reg/SE does not have access point

At about 20 minutes a pass and 17% fewer markers a pass, the stage could not finish within the session, and
it was stopped. The top's ECO on r15a's abstract had gone from 2,816 markers to 0 in four passes (r16t); the
partition's denser routing on M2 to M5 does not. The final stage keeps reading the swap stage, and the
causes go back into the stages before routing.

Write-data roots: where a root may stand
----------------------------------------

r16a's one root a bit stood where the global placer left it: between the arbiter's pin and the span's far
end a root's wire length does not change, so the placer is free along that line, and it put every root at the
row's east end, from where each drove the whole 112 um span. The floorplan now gives each bit two BUFx6f, and
placement puts each one by its loads after global placement (``place_write_roots``). Three arrangements were
taken to the first global route of the route stage, each from the floorplan:

.. list-table::
   :header-rows: 1

   * - Arrangement
     - Wire a bit (um, between pins)
     - First global route
   * - One root at the east end (r16a)
     - 112
     - no overflow
   * - Two roots fed from the arbiter, each at its loads' middle
     - about 165; the arbiter moved west to x 100 to 109 um
     - 15 gcells over, at x 129.4 to 130 um and y 91 to 98 um (the last SRAM's south-east corner, where its read data leaves)
   * - Two roots fed from the arbiter, the western one at its loads' middle, the eastern one in the strip
     - about 165
     - 589 gcells over, most above the last SRAM (x 110 to 130 um, y 95 to 120 um): 432 of the congested cells' nets were the arbiter's write-data nets
   * - Two roots in a chain: the eastern one in the strip, driving the two eastern buffers and the western root at the third SRAM's buffer, which drives the three western ones
     - 112
     - see below

Fed from the arbiter, the western root adds the arbiter's half-row wire to the span's, so each bit takes half
as much wire again through the band under the SRAMs, and the arbiter follows the western roots west. In a
chain along the span, the wire keeps r16a's length and no root drives more than 56 um.

Top (trial r17t on r16a's abstract)
-----------------------------------

The top's stages ran again on r16a's routed abstract (six threads, in a scratch folder; a trial, since the
top of record must stand on the partition of record), to take the ECO stage's narrower clearing through a top.
The tree stage read setup -12.1 ps and hold +10.1/+8.1 ps at SS/FF on estimates (r16t: -13.8 ps), and the
route stage -28.4 ps and +2.8/+6.5 ps after its repair on the global route's parasitics, with no violation left
by the router. The ECO stage, on the route's extraction::

    slow  setup  wns    -15.3 ps   hold -22.3 ps (SS), -9.8 ps (FF)   extracted, before the ECO
    [INFO RSZ-0038] Inserted 6 buffers in 3 nets.
    [INFO RSZ-0051] Resized 12 instances: 0 up, 0 up match, 0 down, 12 VT
    [INFO RSZ-0032] Inserted 70 hold buffers.
    eco: 12 cells swapped to another flavour in place, 152 cells added, changed or moved, 151 cells with pins on other nets, 0 removed, 301 nets cleared by the stage, 327 nets to route
    eco: 64 obstructions beside the H-tree's wide wires
    [INFO DRT-0199]   Number of violations = 517.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 0.
    eco: 0 violations after detailed routing
    slow  setup  wns      6.3 ps   hold  +5.7 ps (SS), +0.5 ps (FF)   extracted, after the ECO
    extracted clock-pin slew: worst 72.2 ps at u_part_nw/clk, 4 of 11323 pins over 60 ps

r16t's ECO had cleared 1,113 nets for 721 changed cells, among them the clock leaf of each register behind a
new hold buffer, and its one FF hold miss was such a register's SI pin (``part_ld_data[122]_reg``, -13.5 ps after
routing, +6 ps on the repair's estimate). Here 301 nets were cleared, the router finished in its first attempt
in four passes, and that endpoint reads +3.2 ps. No pin is over a slew or capacitance limit, and no register
clock pin is over 60 ps (the four listed are the partitions' clock pins at the H-tree's ends). The worst hold
endpoint at FF is the input ``rx1_tlast`` into ``g_lane[1].u_lane/capture_last_reg`` (+0.5 ps), under the 2 ps
that flat timing keeps. These are flow figures of a trial, not a run of record; flat timing was not run.

The partition of this run (r17a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chain arrangement (commit beae240, route stage of 75e94c0) was built from the floorplan. Placement put the eastern roots beside
the arbiter's gates (x 113 to 132 um) and the western ones at the third SRAM's buffers (x 75 to 83 um), and read
setup +1.7 ps on estimates; the tree stage read setup +6.5 ps and hold +24.0/+16.4 ps at SS/FF. The route
stage's first global route had no overflow, and read::

    slow  setup  wns    -48.8 ps   hold +15.4 ps (SS), -8.0 ps (FF)   first global route

Its rounds now repair slew, setup and hold on each global route's own parasitics and route again::

    route: global route round 1, 34 pins over the slew limit, setup -16.9 ps, hold 5.0 ps on its parasitics
    route: global route round 2, 17 pins over the slew limit, setup -92.1 ps, hold -30.3 ps on its parasitics

The third round's repair ran, and its global route was still in its congestion iterations when this record was
written for the landing, having dropped the tree's non-default rule on three clock roots to reduce congestion
(``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_load_clk``, and
``clknet_0_u_readback/rdata_clk`` and one load-queue entry clock); the session's stop ends it. Detailed routing, the swaps and
the final stage did not run, and no extracted figure exists for r17a. Before routing, its cell area was 9,055.7 um2 at the
tree stage (71,538 cells, 13,464 buffers).

No write-data span is on the slew lists any more: the pins over the limit are the arbiter's gates (worst
460.9 ps at ``u_arbiter/_4402_/B`` in the second round), whose cells the placer spread from x 113 to 132 um
with the eastern roots. Setup and hold both moved by tens of picoseconds from one round's route to the next
(round 1 to 2: setup -16.9 to -92.1 ps, hold +5.0 to -30.3 ps) after a repair that had met both on the first
route's parasitics, and in round 2 hold repair stopped on the setup margin (RSZ-0064, 547 endpoints, one
buffer). Setup and hold falling together would fit a change in clock arrival, since each full global route
routes the tree's nets again, and legalization after each repair moves cells by up to 13 um (HPWL +2% in
round 2); the clock arrivals of the rounds were not measured in this session, so this is not shown. Keeping
the tree's routes between rounds, or routing only the changed nets, is the next change to try.

Summary
-------

.. list-table::
   :header-rows: 1

   * - Item
     - r16a (flow's extraction)
     - r17 (this record)
   * - Write-data slew
     - 20 pins over 320 ps, worst 452.7 ps
     - no write-data pin on the global routes' slew lists (r17a); not extracted
   * - Partition setup and hold
     - +10.0 ps; +1.1 ps at SS, +7.9 ps at FF after the swaps
     - global route round 2: -92.1 ps and -30.3 ps (r17a); not routed
   * - Partition routing ECO
     - not in the chain
     - stopped: pins without access in three attempts, 799 markers after two passes
   * - Top ECO (trials)
     - r16t: 1,113 nets cleared, -13.5 ps hold at FF on an SI pin
     - r17t: 301 nets cleared, 0 violations, +6.3 ps setup, +5.7/+0.5 ps hold
   * - Top's RTL check (signoff 1.6d)
     - 1,420 of 11,257 registers (r13)
     - 1,387 of 11,255 registers and 12 ld_chain macro inputs; the 'tool:' row stands
