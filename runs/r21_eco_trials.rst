ECO trials on r20a's and r20b's routed databases
================================================

Two ECO steps were added to the flow's ECO stage at commit 70a7ee3 (``flow/eco.tcl``): ``spread`` pads the
logic cells of named windows and legalizes them apart, and ``drivers`` upsizes each buffer or inverter that
drives a pin over the slew limit on the extracted wires. Both runs started from the routed databases of run
r20 and were stopped by the end of the session that ran them, so their build folders are gone and the figures
below come from their logs as read during the runs.

Cause of r20a's 39 router violations
------------------------------------

All 39 of r20a's violations lay in x 141 to 146 um, y 54 to 64 um, by the partition's east edge. A window
x 139 to 149.5 um, y 52 to 66 um held 944 cells on 83% of its placement sites, against 70% around it: 431
BUFx2, of which 340 were hold buffers, and 45 output and 37 input port buffers. 125 of the spine-facing pins
(``ld_*`` and ``rb_*``) stand on the east edge between y 50 and 68 um. The tree stage's hold repair added
about 9,600 buffers to the partition (3,824 to 13,464), and those on the port paths were legalized beside
the pins and port buffers they delay. The route stage's utilization was 60.7% over the whole core.

r21a: spread on the routed partition (trial)
--------------------------------------------

``make PART_ECO_STEPS=spread PART_ECO_SPREAD='{140 53 147.5 66 * 1} {138 48 149.5 70 hold* 2}'
PART_ECO_ROUTE_PASSES=16`` on r20a's routed database, outside the flow's folder. The step padded 583 and 476
cells, moved 736 and cleared 1,237 nets. The window's density went from 83% to 71% (74% around it, 82% at
y 66 to 80 um). The router's first attempt stopped on a pin without access (DRT-1231, a scan-enable pin of a
sample register) after about 50 minutes. In the second, the violations went 20,110, 9,722, 8,505, 6,752 and
6,298 over its first five passes, where r20a's route stage had gone from 17,806 to 5,996, 5,550, 1,474 and
1,112 on its way to 39. The run was stopped at that point, unfinished.

A routing-only ECO (no repair step, nothing cleared) on the same database re-routed from the guides and read
837 violations after its first pass; it was stopped too.

Spreading on the routed database clears too many nets for the router to finish. Padding the same cells
before any wire is drawn was tried next (run r22).

r21b: drivers on the routed top (trial, then the flow)
------------------------------------------------------

On r20b's routed top, the drivers step resized ``input273`` (the ``scan_in[2]`` input buffer, 324.4 ps at
its load against 320 ps) from BUFx2 to BUFx4 and ``g_edge[1].u_edge/_0753_`` from INVx1 to INVx2. The third
violator's driver is a register, left to the design repair. With the hold repair after it, the stage changed
69 cells and routed 150 nets again, and the router ended with 0 violations; hold at FF read +2.1 ps on the
extracted wires. The flow at commit 70a7ee3 then ran the top's ECO stage with ``drivers design setup hold``
on r20b's route and again ended with 0 violations after detailed routing. Its final stage was running when
the session ended, so no final layout, sign-off pre-check or electrical verdict exists for r21b.
