Partition route with delay cells and plain gated roots
=====================================================

Run r23 rebuilt the partition from r22c's placement (``build/ulc_part/4_place.odb``, synthesis and placement
unchanged since r22) with two changes aimed at the strip along the spine-facing pins, where r20a's and r22c's
detailed routers stopped at 39 and 35 violations.

Hold repair with delay cells
----------------------------

The tree stage's and the route stage's hold repair now also use the kit's RVT delay cells, HB1xp67 to
HB4xp67, which the platform's dont-use list bars with every other ``*xp*`` cell (``repair_hold`` in
``flow/corners.tcl``). At FF an HB4xp67 gives about 34 ps against a BUFx2's 13 ps, for 1.4 times its area.
A script outside the flow (``build/tools/density.tcl``) read both tree databases::

                                 hold cells   in the strip x 130+, y 40 to 95   cells    cell area   setup at SS   hold at FF
    r22c (BUFx2)                 7,682        1,495                             71,538   9,055.7     +6.5 ps       +16.4 ps
    r23 (HB4xp67 and others)     6,172        1,093                             70,028   9,125.6     -4.5 ps       +18.1 ps

Every hold cell that the repair inserted was a delay cell (the stage's area report counts only BUF cells as
buffers, so it reads 5,782 buffers against r22c's 13,464). The worst setup path at the tree stage, -4.5 ps,
runs from ``rb_valid`` through its delay cell into the readback clock gate's enable; the route stage's repair
rounds take setup back to its margin. The strip's share of used sites did not fall
(80 to 88% in its densest 10 um squares, as before), since each delay cell is larger, but it holds 402 fewer
cells and as many fewer nets.

Gated clock roots without the non-default rule
----------------------------------------------

The tree builder gives every tree's root net a non-default rule of double spacing. A list of those nets on
the tree database (``build/tools/ndr.tcl``, outside the flow) showed the roots of the load queue's eight entry
clocks each spanning x 110 to 143 um and y 57 to 91 um, and the readback, load, update, write and output
clocks' roots reaching the same strip. The first route stage of r23 (r23a) stopped in its second repair round:
the incremental global route ended on ``clknet_0_u_load_queue/g_entry[6].entry_clk`` with GRT-0183 (heap
underflow during 3D maze routing). In r22c, eleven of the router's 88 violations at its tenth pass lay on
such roots. The route stage now takes the rule off every gated root whose pins reach east of x = 130 um
before the first global route (14 nets); the main tree's roots keep it.

r23b: the route stage
---------------------

The route stage ran on twelve threads (eight in r22c). Its first global route had no overflow; the repair
rounds went from 24 pins over the slew limit, setup -56.0 ps and hold -27.8 ps to 0 pins, +10.0 ps and
+10.0 ps on the global routes' parasitics in three rounds, with 5 congested gcells after repair (r22c: 2).
The detailed router read::

    pass      0        1       2       3       4     5     6     7
    r22c      21,903   5,477   4,800   1,230   695   477   387   341   (35 at passes 12 and 13, unfinished)
    r23b      18,205   3,204   2,679   178     33    8     8     0

and ended after its eighth pass with no violation, in 2 hours of detailed routing (peak 28.0 GB) and 2 hours
21 minutes for the whole stage. Setup and hold after detailed routing, on the global routes' parasitics, are in
the stage's summary report; the routed figures of record come from the sign-off run below.

r23b: swap and final stages
---------------------------

On the route stage's extracted parasitics the swap stage read setup +31.2 ps at SS and hold +25.8 ps at SS
and +7.3 ps at FF. Its hold round found 18 endpoints under its 10 ps margin and moved 6 cells to RVT; no pin
was over the slew limit, and all 71,016 routed nets kept their wires. The final stage wrote the layout, GDS,
netlist and parasitics (routed area 9,168.3 um2, 70,413 cells); its picture is ``runs/ulc_part_route.png``.

r23b: first whole sign-off run
------------------------------

``signoff run signoff/ulc_part.toml -j 6 --out build/signoff/ulc_part_r23b_first`` ran whole on r23b's final
stage at commit 77a6832, with that commit's pending list. Every check that ran on the layout passed: routing,
drc (0 violations), lvs, slack (36 of 36 items), bench (15 of 15 runs), coverage, gatesim (24 of 24), mutants
(93.3%) and ir (0.56%) among them. The verdict was ``SIGNOFF FAIL``, from two sources only: the pending list
still held the rows ``ulc_part:routing``, ``ulc_part:drc`` and ``ulc_part:lvs`` of r20a, whose checks now
passed, and the run was not recorded, so the record check read the old wire length. Its figures::

    setup at SS              +31.21 ps
    hold at FF / at SS       +7.35 ps / +32.8 ps
    power                    51.88 mW
    wire length              482,569 um
    cell area                9,168.3 um2 (synthesis: 59,952 cells)
    clock at SS              skew 84.3 ps, latency 311.9 ps, worst clock-pin slew 27.9 ps

The three rows came out of the pending list after this run. A recorded whole run of the same layout was
started afterwards and had passed 21 checks when the session that ran it ended, so it has no verdict.

r23t: the top on r23b's abstract
--------------------------------

``make top-final`` at commit 77a6832 (eight threads) built the top on r23b's abstract:

- floorplan: spine 55,101 cells, 9,661.1 um2, 57.4% of the spine strip;
- placement: setup -36.0 ps at SS with 87 endpoints under zero;
- tree stage at SS: core tap 521.8 ps against its target of 472.3 ps, early tap 433.9 against 442.3, late
  tap 508.5 against 502.3;
- route stage: 0 congested gcells, 0 router violations; setup +9.7 ps and hold +8.7 ps at FF on the global
  routes' parasitics;
- ECO stage on the extracted parasitics: setup -16.8 ps and hold at FF -8.3 ps before, +8.5 ps and +0.2 ps
  after; one driver resized, 8 flavour swaps, 102 cells changed, 0 router violations;
- final stage: H-tree taps spread 4.8 ps at SS, 134,895 cells in the area report.

A sign-off run of the checks that need no simulation (``--only``, its own ``--out``) passed size, design,
electrical (13 of 13, so the row ``ulc_top:electrical`` came out of the pending list), slack (48 of 48: setup
+8.511 ps at SS, hold +0.235 ps at FF and +21.5 ps at SS), routing (6 of 6, wire length 694,684 um),
constrained and exceptions; its power check stopped when the kernel ended a compile for want of memory (below).

The project's checks on r23b and r23t (``make checks`` and ``make scan-shift``):

- SLVT share: partition 2.0%, top 2.7% (pass);
- hold buffers: partition 7.00% of cell area (6,284 cells), top 1.48% (1,993) (pass);
- floorplan: **fail** on r23t: 19 logic cells, AO22 cells of the spine's readback selection under
  ``u_ctrl/u_downdate``, stand in the channel between the east partitions at x about 206 um and y 183 to
  187 um, 17 of them there already after placement;
- partial-sum hop and four-state simulation (400 cycles): pass;
- scan shift: pass at both levels (partition 4 chains, 2,089 cycles; top 21 chains, 2,960 cycles; 0
  mismatches).

The IR share check, flat timing and the co-simulation were not run on r23b and r23t.

Trial r23p: the channel between the east partitions
---------------------------------------------------

The channel between the east partitions had a soft blockage and rows, like the west channel, which carries
the ring and its repeaters. The floorplan stage now gives it a hard blockage and cuts its rows
(``flow/top_floorplan.tcl``); with the blockage alone the detailed placer stopped on taps inside it
(DPL-0033). Placement of r23t's netlist on r23b's abstract with the change (three threads, its own folder;
the same stage at eight threads in ``build/ulc_top`` gave a byte-identical database) read setup -34.3 ps at
SS, total -651.8 ps over 113 endpoints, hold +18.8 ps, and the floorplan check passed: no logic cell in any
channel. No top has been routed with the change in this record.

Runs ended by the session's end
-------------------------------

Whole recorded sign-off runs of r23b (``-j 4``) and r23t (``-j 8``) ran side by side. Beside a third, partial
run, the kernel ended Verilator compiles of two of them for want of memory (each whole run compiles the
testbench, coverage, gate-level and mutant builds of the full design, 9 to 11 GB each); run again, two whole runs
side by side fitted, with a watchdog outside the flow set to stop the partition run's compiles while less than 5
GB was free, which never had to act. Both runs and the hand-off views were still running when the session ended,
so neither layout has a recorded verdict, and the builds were lost with the machine. The layouts are rebuilt from
their commits in run record r24.
