Repeaters on long wires in the top's ECO stage
============================================

The build folder of r24a and r24t was lost with their machine, so both levels were built again at commit
8523ee8, whose partition flow is that of commit ecda235 and whose top ECO stage mends each pin over the slew
limit on the extracted wires with the repair that its wire needs: a chain of repeaters, one every 100 um at
most, for a load farther than 100 um from its driver, and a stronger driver only on a shorter wire (the
drivers step, ``flow/eco_drivers.tcl``). Thread counts are the flow's own: eight for every partition stage
but the route stage's twelve, and eight at the top.

r25a: the partition
-------------------

``make part-final`` ran from 22:32 to 01:15 (2 hours 43 minutes), alone but for short tests. Every stage
read as in r24a: synthesis 7,324.9 um2, placement setup +1.7 ps at SS, the router's 18,205, 3,204, 2,679,
178, 33, 8, 8 and 0 violations, the swap stage's setup +31.2 ps at SS and hold +25.8 ps at SS and +7.3 ps at
FF with 6 cells to RVT, and 154,166 cells with fill. So r25a is r24a's layout built again.

Its whole recorded sign-off run, ``signoff run signoff/ulc_part.toml -j 6 --record --out
build/signoff/ulc_part``, started at 01:17 beside the top's flow and had not ended when this record was
written; every check that had ended by then passed (slack, electrical, lvs, routing, bench and 16 more).

r25t: the top on r25a's abstract
--------------------------------

``make top-final`` wrote the abstract (one session a corner) and ran from 01:15, beside r25a's sign-off run.
Every stage up to routing read as in r24t:

    floorplan        spine 55,101 cells, 9,661.1 um2, 57.4% of the spine strip
    placement        setup -34.3 ps at SS, total -651.8 ps over 113 endpoints, hold +18.8 ps
    tree stage       core tap 501.0 ps against its target of 474.1 ps, early tap 453.6 against 444.1, late
                     tap 496.7 against 504.1 at SS; setup +5.7 ps at SS, hold -29.6 ps at FF before the route
                     stage's repair
    route stage      router 17,764 violations after its first pass and 0 at the end; after repair on the
                     global routes' parasitics, hold +10.0 ps at FF

The ECO stage read 14 pins over the slew limit on the extracted parasitics (setup -6.4 ps at SS and hold
-9.3 ps at FF before any repair). Its drivers step put two repeaters (BUFx12f, LVT) on each of the two wires
longer than 100 um, to ``u_final_add/word_data[39]_reg/D`` (231.5 um from its driver, 379.6 ps at SS) and
``u_final_add/word_data[69]_reg/D`` (258.0 um, 326.5 ps), resized five inverters whose own outputs or short
wires were over the limit, and left one register's output (``u_detector/sum_square[39]_reg``, which has no
stronger flavour-mate) to the design step; after the step only that register's two loads stood over the limit,
by 5.5 ps, on the placement estimates of the changed nets. Setup repair then read +11.0 ps at SS. In all, 110
cells were added, changed or moved and 241 nets were routed again. As in r24t, the first routing attempt
stopped on the scan input of ``u_ctrl/u_load_router/capture_data[102]_reg`` (DRT-1231), whose net was then
routed again in a second attempt.

r25t's final stage and its whole recorded sign-off run had not ended when this record was written.
