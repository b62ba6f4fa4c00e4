Partition route again: the east edge window
===========================================

The build folder of r20 and r21 was gone, so the partition was built again from synthesis at eight threads.
Synthesis gave 7,324.9 um2 and placement setup +1.7 ps on estimates, as in r20a. Three ways to keep the
router out of trouble in r20a's window by the east edge were judged at the tree stage and the global route
before a full route was started.

Density by the east edge
------------------------

A map of the share of placement sites in use, in 10 um squares, on the tree stage's database (a script
outside the flow, reading ``build/ulc_part/5_cts.odb``) shows the logic below the SRAM row at 50 to 70% in
most squares and the 20 um strip along the spine-facing pins, x 130 to 149.5 um and y 40 to 95 um, at 77
to 85%. The tree stage's hold repair inserted 7,682 buffers, 1,470 of them in that strip. The input ports'
hold need comes from the port budget: the minimum input delay is the spine's 30 ps launch offset from the
mean clock arrival, so each input bit takes one to three hold buffers beside its port buffer and register.

r22a and r22b: padding at the tree stage (stopped)
--------------------------------------------------

The tree stage padded the logic cells of a window before its last legalization, with the padding code that
the ECO's spread step uses (``flow/spread.tcl``): one site each side, hold buffers two.

- r22a, window x 136 to 149.5 um, y 44 to 74 um: r20a's window went from 83% to 71.7%, and the square just
  north of it (y 66 to 80 um) rose to 82.7%.
- r22b, window x 128 to 149.5 um, y 40 to 95 um (4,913 cells padded, 1,620 of them hold buffers two sites):
  the window went from 76.0% to 73.4%, the squares by the pins to 72 to 74% and those 10 um west of them to
  77 to 81%. Setup at the tree stage fell from +6.5 ps to -35.4 ps at SS, on an input path whose three hold
  buffers the legalization had moved apart (``ld_data[10]`` to ``load_data[10]_reg``).

In both, the route stage's first global route did not converge: after 30 extra iterations it took the
non-default rule off the readback clock's root net (``clknet_0_u_readback/rdata_clk``), then off a load
queue entry's, and began again. Both runs were stopped in their third round, after 30 and 40 minutes. The
same global route, with the route stage's layer adjustments, on a tree stage without padding (run at four
threads outside the flow) ended in 2 minutes 36 seconds with no overflow. A three-iteration global route on
r22b's tree database left 4,398 overflowed tracks in 2,963 gcells, most of them over and beside the last
SRAM (x 113 to 129 um), outside the padded window.

Padding before the routes moves more wires into the crowded part than it takes out, so the flow does not
pad. ``flow/spread.tcl`` stays as the ECO's spread step.

Region adjustment (trial)
-------------------------

A global route on the unpadded tree database with the capacity of M4 lowered by a further 0.5 and M5 by 0.4
in x 136 to 149.4 um, y 44 to 80 um (the layers of r20a's violations) also did not converge in 30 extra
iterations and took the non-default rule off a load queue entry's clock root. It was stopped, and the flow
does not lower capacity there.

r22c: the route stage with more passes
--------------------------------------

The flow of r20a, with the detailed router's pass limit raised from 24 to 40, since r20a's count was still
falling (99 at pass 17, 39 at pass 24) and the router ends on its own once none are left.
Its detailed router read 21,903, 5,477, 4,800 and 1,230 violations over its first four passes (r20a: 22,937
after the first), then 695, 477, 387, 341, 230, 88, 51, 35 and 35 by pass 13, when this record was last
written; its first global route had ended with no overflow, and the
repair rounds had gone from 62 pins over the slew limit, setup -48.8 ps and hold -8.0 ps to 4 pins, +10.1 ps
and +10.3 ps on the global routes' parasitics, with 2 congested gcells after repair. No final layout or
sign-off run exists for r22c, and the run ends with the session that started it.

r22t: the top's spine tree (trial)
----------------------------------

The top was built through its tree stage in a folder of its own (``build/trial_top``), at six threads, on an
abstract written from r22c's tree database with placement parasitics, to find why the spine's core tap stood
84 ps above its target in r20b. The core tap's gated groups came 150 ps after its ungated registers (built:
registers 378.3 to 570.5 ps at SS), and the group balancing then lifted the whole tap to its latest group.
The tree builder gives a tap's clock gates a tree of their own beside its registers' tree (net names without
and with ``_regs``). With about 50 gates over the spine's 370 um, that tree's leaves stood far from their gates:
``g_lane[1].u_lane/g_entry[0].u_gate`` at y 37 um hung on a leaf at y 187 um fed from a branch at y 105 um,
334 um of path for 165 um of distance behind twelve buffers, and 42 of the 67 gates had over 60 um of detour
(a script outside the flow summed each gate's hops against its distance from the tap).

The tree stage now moves each of the core tap's gates onto the nearest branch net of the core tap's register
tree above its leaves and removes the gate tree's buffers left without a load
(``rehang_spine_clock_gates`` in ``flow/clock_groups.tcl``). Moving the early and late taps' gates as well
put them up to 250 um from their branches, since those taps' register trees are small, and raised the taps'
means by 104 and 132 ps, so only the core tap's move. At SS after the stage's repair::

                          core tap mean   core registers    late registers   early registers   setup
    flow of 5b29e4e       556.9 ps        538.9 to 607.0    501.4 to 572.8   465.5 to 475.1    +6.9 ps
    core gates moved      522.2 ps        504.0 to 573.3    502.3 to 573.7   466.9 to 476.7    +5.3 ps

The core tap's target was 495.9 ps, so it still stands 26 ps above it, with the lanes' entry gates at the
spine's south end its latest. The spine's registers span 106.8 ps at this stage against 141.5 ps before. These
are placement estimates on a tree-stage abstract; flat timing after routing decides the skew and insertion
delay figures.

The trial went on through the route stage in its folder: the global route had no overflow and the detailed
router ended with 0 violations. On the global routes' parasitics after repair, the spine's registers came at
445.1 to 559.7 ps at SS (core 494.0 to 559.2, late 484.9 to 559.7, early 445.1 to 472.3), setup +8.9 ps, hold
+23.3 ps at SS and +9.7 ps at FF. The trial's abstract is not the routed partition's, so these are not
figures of record.
