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
