Both levels rebuilt on a new machine
====================================

The build folder of r23b and r23t was lost with their machine before either had a recorded sign-off run, so
both levels were built again from synthesis at commit ecda235, whose partition flow is that of commit 77a6832
(r23b) and whose top floorplan gives the channel between the east partitions a hard blockage and no rows
(trial r23p in run record r23). Thread counts are the flow's own: eight for every partition stage but the
route stage's twelve, and eight at the top.

r24a: the partition
-------------------

``make part-final`` ran from 06:34 to 09:07 (2 hours 33 minutes). Every stage read as in r23 and r23b:

    synthesis        7,324.9 um2
    placement        setup +1.7 ps at SS on estimates
    tree stage       70,028 cells, 9,125.6 um2; setup -4.5 ps at SS, hold +18.1 ps at FF
    route stage      5 congested gcells after repair; setup +10.0 ps at SS, hold +10.0 ps at FF on the
                     global routes' parasitics; router 18,205, 3,204, 2,679, 178, 33, 8, 8 and 0 violations,
                     1 hour 52 minutes of detailed routing (peak 27.3 GB)
    swap stage       setup +31.2 ps at SS, hold +25.8 ps at SS and +7.3 ps at FF; 6 cells to RVT for hold;
                     71,016 nets keep their wires
    final stage      154,166 cells with fill, 18,460.1 um2 with fill

So r24a is r23b's layout built again, and its sign-off figures below are those of r23b's layout.

r24t: the top on r24a's abstract
--------------------------------

``make top-final`` wrote the abstract (one session a corner) and ran from 09:07 to 11:49 (2 hours 42
minutes, beside r24a's sign-off run):

    floorplan        spine 55,101 cells, 9,661.1 um2, 57.4% of the spine strip (as in r23t)
    placement        setup -34.3 ps at SS, total -651.8 ps over 113 endpoints, hold +18.8 ps (as in trial r23p)
    tree stage       at SS: core tap 501.0 ps against its target of 474.1 ps (r23t: 521.8 against 472.3),
                     early tap 453.6 against 444.1, late tap 496.7 against 504.1; setup +5.7 ps at SS,
                     hold -29.6 ps at FF before the route stage's repair
    route stage      0 congested gcells; after repair on the global routes' parasitics setup -0.5 ps at SS
                     and hold +10.0 ps at FF; router 17,764, 2,699, 1,943, 95, 15, 2, 2 and 0 violations
                     (45 minutes, peak 10.6 GB)
    ECO stage        on the extracted parasitics setup -6.4 ps at SS and hold -9.3 ps at FF before, +10.1 ps
                     and +0.9 ps after; 6 drivers resized for the slew limit, 11 flavour swaps, 108 cells
                     added, changed or moved, 239 nets routed again; the first routing attempt stopped on one
                     pin without access (the scan input of u_ctrl/u_load_router/capture_data[102]_reg), its
                     net was routed again, and the router ended with 0 violations
    final stage      132,392 cells with fill, 15,881.5 um2 with fill

The moved channel blockage took the spine's readback selection out of the channel between the east
partitions: the project's floorplan check passes on r24t's final database (0 logic cells over any channel).

r24a: whole recorded sign-off run
---------------------------------

``signoff run signoff/ulc_part.toml -j 6 --record --out build/signoff/ulc_part`` ran whole from 09:07 to
11:49 (2 hours 42 minutes, beside the top's flow) at commit ecda235 and ended::

    SIGNOFF PASS ulc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures, written to ``runs/signoff.csv`` by ``--record``, equal those of r23b's first run: setup +31.21 ps
at SS, hold +7.35 ps at FF and +32.77 ps at SS (shift mode the same for hold, setup +3,621.4 ps), power 51.88
mW, wire length 482,569 um, 0 router and 0 drc violations, IR drop 0.56%, cell area 9,168.3 um2 in 70,413
cells, 59,952 synthesized cells, clock latency 311.9 ps and skew 84.3 ps at SS, worst clock-pin slew 27.9 ps,
bench 15 of 15, lines and branches 100%, mutants 93.3% (control 100%), gatesim 24 of 24.

r24t: whole recorded sign-off run
---------------------------------

``signoff run signoff/ulc_top.toml -j 9 --record --out build/signoff/ulc_top`` ran whole from 11:50 to 14:04
at commit ecda235 and ended::

    SIGNOFF FAIL ulc_top (not signed off): 26 passed; failed: electrical; open: rtl, ir

electrical failed on one pin over the slew limit in both modes at every corner,
``u_final_add/word_data[69]_reg/D`` at 411.3 ps at SS against 320 ps (row ``ulc_top:electrical``). Its driver
is the repair buffer wire780 in the spine, 259 um south of the register; the ECO stage's drivers step had read
the pin over the limit and resized that buffer from BUFx12 to BUFx24, which does not mend the wire's own delay,
and the design step's repair_design, on placement estimates, did not split the net. rtl (4 of 6) and ir
stayed open on their 'tool:' rows, tried again with signoff 1.6d. Every other check passed: slack (setup
+10.1 ps at SS, hold +0.9 ps at FF and +14.9 ps at SS), routing (wire length 698,887 um), drc, lvs, bench 16
of 16, coverage, mutants, gatesim 24 of 24, clocks (worst clock-pin slew 44.7 ps), power 238.2 mW; cell area
9,780.2 um2, 55,101 synthesized cells. Figures are in ``runs/signoff.csv``.

Scan shift passed on r24a and r24t (top: 21 chains, 2,960 cycles, 0 mismatches). The IR share check, flat
timing, the hand-off views and the co-simulation were not run on r24a with r24t.
