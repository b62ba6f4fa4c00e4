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
build/signoff/ulc_part`` from commit 8523ee8, ran from 01:17 to 04:31 (3 hours 14 minutes, beside the top's
flow) and ended::

    SIGNOFF PASS ulc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its 17 recorded figures equal r24a's in ``runs/signoff.csv`` (setup +31.21 ps at SS, hold +7.35 ps at FF, IR
drop 0.56%, clock skew 84.3 ps, worst clock-pin slew 27.9 ps). Scan shift passed on r25a (4 chains, 2,089
cycles, 0 mismatches).

r25t: the top on r25a's abstract
--------------------------------

``make top-final`` wrote the abstract (one session a corner) and ran from 01:15 to 04:31 (3 hours 16 minutes,
beside r25a's sign-off run).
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
routed again in a second attempt, and the router ended with 0 violations. On the stage's own extraction of
the new wires no pin stood over the slew or capacitance limit, setup was +10.7 ps at SS and hold +0.9 ps at
FF. The final stage wrote 132,388 cells with fill, 15,881.5 um2.

r25t: sign-off
--------------

The first whole recorded run, ``signoff run signoff/ulc_top.toml -j 14 --record --out build/signoff/ulc_top``
from commit 7ceb8be, started at 04:32. Its electrical check passed all 13 of its own items in both modes at
every corner (worst slew 311.9 ps at SS against 320, on ``u_ctrl/u_downdate/_25687_/B2``; worst capacitance
12.6 fF against 23.0) and failed on the fourteenth: nothing failed under the pending row
``ulc_top:electrical`` any more. The run was stopped after 8 minutes, the row was taken out of
``signoff/pending`` (commit 45da48f), and the whole recorded run started again at 04:39 with ``-j 15``.

That run had not ended when this record was written. The 18 checks that had ended had all passed: lock,
placement, size, grid, design, structure, macros, crossings, equiv, parasitics, electrical, slack (setup +10.7 ps at SS,
+95.3 ps at TT and +134.0 ps at FF; hold +15.5 ps at SS, +12.1 ps at TT and +0.9 ps at FF, the same in
shift mode for hold), corners, constrained, clocks, exceptions, sdc and lvs.

Flat timing, views and project checks on r25a with r25t
-------------------------------------------------------

``make flat-timing`` read both sign-off runs' netlists and parasitics (the top's from the run above, once its
parasitics check had passed) with the top's hand-off SDC, one session a mode and corner (make's ``-o`` on both
levels' final files, so that no stage was rebuilt), and ended ``flat timing: FAIL`` on two clock figures:

    setup            +10.7 ps at SS in func (u_ctrl/thr_power[11]_reg to u_detector/dead[25]_reg),
                     +505.4 ps in shift; +134.0 and +596.4 ps at FF
    hold             +15.5 ps at SS in both modes, +0.9 ps at FF in both modes
                     (u_final_add/word_data[116]_reg to the scan input of u_ctrl/u_fault_ctrl/requeue[19]_reg)
    tap spread       1.2 ps at SS (the four partition taps 212.4 to 213.6 ps from the clk port), met
    flop skew        151.4 ps at SS against 100, missed
    insertion delay  626.1 ps at SS against 595, missed (u_detector/sum_square[124]_reg)
    registers        partitions 474.6 to 568.8 ps, spine 477.3 to 626.1 ps at SS

Hold at FF is met by less than the 2 ps margin that the flow aims at, on a scan path. The two clock figures
stay open in the row ``flat_timing``.

``make views`` built the hand-off views again from r25a and r25t, and their SDC comparison passed in all eight
sessions (record ``runs/views.rst``, section Run r25). The project's checks passed on the final netlists and
databases: SLVT share (partition 2.0%, top 3.1%), hold buffers (7.00% and 1.38%), floorplan (channels 5.4 to
5.508 um, 0 logic cells over a channel, spine utilization 57.4%), partial-sum hop and the four-state
simulation (400 cycles after both resets).

Scan shift passed on r25t with its four partition copies linked in (21 chains, 2,960 cycles, 0 mismatches).

Not run on r25t: the IR share check (``make checks-ir``), which reads the top's sign-off report, and the
co-simulation on its final netlist.
