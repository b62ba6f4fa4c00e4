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
