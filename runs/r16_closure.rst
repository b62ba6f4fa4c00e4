Closure: the SRAM clock risers, slew on the routed detours, and the top's ready path
====================================================================================

This run took the causes that r15a's partition left open (its write data's slew and SRAM 4's hold at FF) to
the partition, and trialled the top's changes on r15a's abstract. Partition stages ran on eight threads; the
top's trial on six. The figures below name the session that made them; the lines quoted are the tools' own.

Partition
---------

Routed detours south of the SRAM row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

r15a's slew pins were long nets in the band south of the SRAM row. We timed r15a's routed database on
placement estimates and on the flow's extraction, and measured each net's routed wire from its DEF::

    net                 driver            estimate            extracted           routed
    sram_wdata[8]       INVx2 at x 133    12.5 fF, 124.6 ps   35.5 fF, 467.7 ps   182.8 um (M2 48.1, M3 71.4, M4 48.9, M5 14.4)
    sram_rdata[592]     INVx1 at x 114    9.6 fF, 17.4 ps     29.9 fF, 211.1 ps   176.5 um (M3 105.9 of it)

The write-data net joins its four loads over 56 um of x at one height, and the read-data net its two over
46 um, yet each was routed three to four times that, mostly as vertical M3 away from the band and back. The
horizontal tracks in the band were 56% used on M4 and 26% on M2 over its width, so these are local detours,
which no placement estimate sees: capacitance scaled by a fifth covers the average net, not these.

On the first attempt of this run's route stage, the partition's second global route (after the stage's
repair) gave the write-data spans 56 to 72 fF of wire for 110 um between pins, and 91 pins read over the
320 ps slew limit on its parasitics, where placement estimates showed none. That attempt was stopped in
detailed routing, since it could only have repeated r15a's misses. The route stage now repairs slew on each
global route's own parasitics and routes again, for up to three rounds::

    route: global route round 1, 91 pins over the slew limit on its parasitics
    route: global route round 2, 19 pins over the slew limit on its parasitics
    route: global route round 3, 11 pins over the slew limit on its parasitics
    route: global route round 4, 30 pins over the slew limit on its parasitics

Each full global route detours a different set of nets, so the rounds do not converge to zero: the fourth
route, which detailed routing follows, left 30 pins over on its parasitics.

The partition of this run (r16a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition of commit 148358d's route stage (tree stage of f9fa378) was built from synthesis. Placement read
setup -0.0 ps on estimates and its floorplan check passed (56.7% placed); the tree stage read setup +5.4 ps and
hold +22.0/+17.3 ps at SS/FF on estimates, with the SRAM clock buffers 4.8 um from their pins. After the
slew rounds the last global route read::

    slow  setup  wns    -70.3 ps      global route, after the slew rounds
    slow  hold   wns     18.9 ps
    fast  hold   wns      4.3 ps

The worst setup path runs from ``u_arbiter/shared_source[3][0]_reg`` (a scan flop driving 15 loads at 215 ps of
slew) through the read select to ``u_downdate/buffer[190]_reg``: the slew rounds repair slew to 75% of the limit
and do not repair setup, which the route stage's first repair had taken to -16.3 ps. Setup repair on the last
round's parasitics is the next change. Detailed routing went from 21,675 violations after its first pass to 8 after
its twenty-fourth, the stage's limit (2 metal spacings, 4 end-of-line keep-outs, 1 end-of-line spacing, 1 cut
spacing), where r15a's router had ended with none. The swap stage first stopped on a write-data root, which is
kept from resizing (ODB-0368); it now leaves such cells' flavours alone (commit f259e00). On the flow's
extraction::

    slow  setup  wns    -93.1 ps   hold -8.0 ps (SS), +5.0 ps (FF)   before the swaps
    slow  setup  wns    +10.0 ps   hold +1.1 ps (SS), +7.9 ps (FF)   after 31 swaps
    vt_swap: slew round 0, 20 pins over the limit, 1 drivers to SLVT

SRAM 4's write data no longer misses hold at FF (r15a: -26.5 ps), and the arbiter's read-data pins are off the
slew list. The 20 pins left are all write-data spans into the fixed buffers of SRAMs 0 to 2, worst 452.7 ps at
``sram_write_buffer_0_38/A``: their roots stand at the row's east end and drive the whole span west. Hold at SS
is under the +5 ps bar by 3.9 ps. The final stage wrote the GDS and views (9,038.4 um2 of cells at the route
stage). No sign-off run was made on r16a. Next: roots at each span's middle, or one for each half of the row,
setup repair in the slew rounds, and the router's last violations.

Write-data roots
~~~~~~~~~~~~~~~~

Each write-data bit reached its five fixed BUFx3s at the channels' feet from one arbiter inverter. The
floorplan now gives each bit a BUFx6f of its own (``sram_write_root_N``), kept from removal and resizing, which
the placer puts among the loads. The placer put them at the east end of the row, near the arbiter, so each
still drives the whole 110 um span.

SRAM clock risers
~~~~~~~~~~~~~~~~~

The global router keeps only non-leaf clock nets on the clock layers (M4 and M5 here); a net that clocks a
register or macro directly routes as a signal. r15a's buffer at each channel's foot drove the SRAM's clock
pin 84 um away, so that wire was a leaf: SRAM 4's was routed on M2 and M3 with detours (guides on M3 from
y 94 to 181 um in four columns between x 140.8 and 135.1 um), and took 89 ps at FF, which cost its write data 26.5 ps of
hold. A buffer now stands beside each SRAM's clock pin (``sram_clock_pin_buffer_N``, legalized 4.8 um from the
pin), so the riser up the channel is a non-leaf clock net, and its global route runs on M5 from y 98.6 to
177.8 um (``sram_clock_riser_4``).

The routing ECO
~~~~~~~~~~~~~~~

A slew-and-hold ECO on r15a's routed database (before its swaps) added 128 buffers and resized 13 cells; the
global router's incremental mode had run 31 minutes on one thread when it was stopped. With a full global
route instead, legalization had moved 1,929 cells and cleared 3,326 nets, the router stopped on a pin without
access (DRT-1231) and its second attempt stood at 15,683 violations at 40% of its first pass, when the kernel
ended it for memory (23 GB on six threads, beside the route stage). The ECO stage now keeps the guides that
the untouched nets were routed in; it is not in the partition's chain.

The RTL check
~~~~~~~~~~~~~

``signoff run signoff/ulc_part.toml --only rtl`` on the netlist that this run is built from, whose register arrays
are mapped to flip-flops ahead of synthesis::

    PASS  rtl          6 of 6 items passed, 143 s
            note: nothing fails under the pending row ulc_part:rtl in signoff 1.6d: remove the row if its fault is mended

The row is gone.

Top (trial on r15a's abstract)
------------------------------

The top's tree and route stages ran on r15a's abstract (six threads, a trial; the top of record must be built
on this run's partition). In the tree stage, ``out_tready``'s 136 capture registers are clocked 30 ps after the
port registers' mean, and a port-register delay chain for more than four registers ends in a BUFx4::

    built port registers: 701, mean arrival 476.4 ps, from 459.1 to 519.8 ps
    cts: 136 registers capture from out_tready
    balanced port registers: 701, mean arrival 477.0 ps, from 463.9 to 518.8 ps
    repaired clock-pin slew: worst 166.8 ps at u_part_nw/clk, 5 of 11323 pins over 60 ps
    slow  setup  wns    -13.8 ps

Before these two changes the same stage read -48.4 ps on ``out_tready`` and 16 register clock pins over 60 ps,
15 of them at 83.1 ps behind one BUFx2 of a port delay chain. The partitions' clock pins read over 60 ps on
placement estimates of the H-tree's spurs; sign-off's clock-pin check counts the registers' pins.

The route stage first stopped in its setup repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (273, 572) usage=65535 limit=3300

Setup repair under the global router's incremental mode now removes no buffer, and the stage then ran through
global routing::

    slow  setup  wns    -16.6 ps   hold +2.1 ps (SS), +3.5 ps (FF)   global route, after repair

The worst setup paths are now inside the spine, from the detector threshold ``u_ctrl/thr_power[14]_reg`` to
``u_detector/dead[18]_reg`` through seven repeaters; ``out_tready``'s paths are met. Detailed routing ended with no
violation.

The ECO stage on that top
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage now puts obstructions of default width along both sides of each of the H-tree's 0.16 um wire
segments while it routes (the router reads those wires back at the default 0.032 um, so it had put changed
nets 0.032 um from a wide wire's edge, the two M7 spacings of r15b's sign-off). Its first run on this top
stopped on a pin without access, and the router's second attempt, in the same session, kept the first one's
markers through all its passes::

    [ERROR DRT-1231] Pin u_ctrl/u_downdate/b_real\[0\]\[12\]_reg/SE does not have access point
    eco: 1534 violations after detailed routing

The stage now writes the repaired database before routing, and each routing attempt runs in a session of its
own (``flow/eco_route.tcl``); an attempt that stops on pins without access clears their nets in the saved
database and the next one starts anew. On the same top::

    eco: 15 cells swapped to another flavour in place, 721 cells added, changed or moved, 0 removed, 1113 nets cleared by the stage, 1148 nets to route
    eco: 72 obstructions beside the H-tree's wide wires
    eco: attempt 1 stopped on 1 pins without access: u_ctrl/u_downdate/b_real\[0\]\[12\]_reg/SE
    eco: net net3128 routed again
    eco: 72 guard obstructions removed
    eco: 0 violations after detailed routing

    slow  setup  wns     -9.8 ps   hold -20.6 ps (SS), -13.7 ps (FF)   extracted, before the ECO
    slow  setup  wns     +9.6 ps   hold  +6.6 ps (SS), -13.5 ps (FF)   extracted, after the ECO
    extracted clock-pin slew: worst 73.6 ps at u_part_nw/clk, 4 of 11323 pins over 60 ps

No register clock pin is over 60 ps; the four over are the partitions' clock pins at the H-tree's ends. No pin
is over a slew or capacitance limit. One hold endpoint misses at FF, ``g_edge[3].u_edge/part_ld_data[122]_reg``
from ``part_smp_data[14]_reg`` (-13.5 ps). These are flow figures on r15a's abstract, not the top of record.
