Ring reset and queued-kind change: both levels built again
==========================================================

Two faults at the ports were mended in the RTL (commit dbc7b1f, section RTL freeze of the specification).
``ring_out_valid`` stayed high for up to three ring clocks after ``ring_rst_n`` fell, because the ring node
cleared it only through the synchronous ring reset, two ring clocks behind the synchronizer. It now clears
asynchronously from the synchronizer, with the count of bytes still to leave, as the core's eight port flags
do. A chain queued as saturated and then flagged dead while still queued was reported dead, since the fault
controller recomputed the queued kind at every flag. The kind is now set only when a chain joins the queue.

Since the build folder of r18a and r19b was gone, both levels were built again from synthesis at eight
threads: the partition (r20a, the same partition RTL and flow as r18a) and the top on its abstract (r20b).

Testbench
---------

The new and restored checks were written against the interface and run on the RTL before the mend (commit
62a8072) and after it. The sign-off bench check (``signoff run signoff/ulc_top.toml --only bench``) read::

    62a8072's RTL   FAIL  bench  13 of 16 items passed
      run/test=faults: BENCH FAIL [165246] fault report chain 20 kind 0, expected chain 20 kind 1
      run/test=ring:   BENCH FAIL [7958] ring_out_valid high at ring_clk edge 1 of a ring reset
      run/test=reset_length: BENCH FAIL [73533] ring_out_valid high at ring_clk edge 2 of a ring reset
    dbc7b1f's RTL   PASS  bench  16 of 16 items passed

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Check
     - Commit
     - Seen to fail
   * - ``ring_out_valid`` at every ring edge while ``ring_rst_n`` is low, 96 ring resets at random phases while
       responses leave back to back (ring run)
     - bdbe246
     - on 62a8072's RTL, at edges 1 to 3 of the first resets; the restored check also fails the reset_length
       run there
   * - a queued chain flagged again with the other kind, both orders, at ``fault_valid``, ``LAST_FAULT``,
       ``FAULT_COUNT`` and ``EXCL_MASK`` (faults run)
     - 381caad
     - on 62a8072's RTL, saturated then dead: kind 0 and ``LAST_FAULT`` 0x14 for 0x34
   * - partial sums at full scale, every word 0x7fff0000 (extremes run)
     - e719eee
     - on a copy of the RTL without the upper clamp arm: ``80000000...``, expected ``7fff0000...``
   * - the handshakes run, and both reset runs from the random start, in sign-off's and CI's run list
     - d3b738b
     - not a new check; sign-off's bench and gatesim now run it
   * - combining rate over whole blocks (1,024 blocks of the workload run)
     - 1497aa5
     - not a check; prints 10.667 clocks a subcarrier

``make sim`` at commit 77a11c4 passed all twelve runs in 48.1 s. Coverage's exclusion in the combiner now
holds only the lower clamp arm, and r20a's coverage check passed with it (5 of 5 items).

r20a: the partition
-------------------

The partition netlist came out of synthesis at 7,324.9 um2, as in r15 to r18. Placement read setup +1.7 ps
on estimates, as r17a did. The route stage's first global route differed from r17a's, whose tree database
r18a had been routed from, and its repair rounds converged to about the same figures::

    route: global route round 1, 74 pins over the slew limit, setup -54.9 ps, hold -8.0 ps on its parasitics
    route: global route round 5, 4 pins over the slew limit, setup 10.2 ps, hold 7.0 ps on its parasitics
    route: 2 congested global route cells after repair
    route: 39 violations after detailed routing

Detailed routing went from 22,937 violations to 99 at pass 17 and 39 at pass 24, its last. All 39 lie in one
window, x 141 to 146 um and y 54 to 64 um by the east edge, between the readback data registers, the load
queue and the readback clock's root (``clknet_0_u_readback/rdata_clk``). r18a's router ended clean in that
stage. The swap stage changed 12 cells for hold, and the flow's extraction read setup +17.4 ps, hold +20.2 ps at
SS and +10.1 ps at FF.

The recorded sign-off run (``signoff run signoff/ulc_part.toml -j 6 --record``, started at commit be50dbb)
ended ``SIGNOFF FAIL``, 25 checks passed (slack: setup +17.4 ps, hold +10.4 ps; bench 15 of 15, coverage,
gatesim, mutants, rtl, equiv, clocks, electrical among them). The three failures come from that window::

    FAIL  routing  rules/Lef58EolKeepOut/M4: 9, Lef58CutSpacingTable/V4: 3 and more, 142 to 145 um, 55 to 62 um
    FAIL  drc      M4.S.2: 2 at (145.47, 57.47); V4.S.1-2-3: 1 at (144.47, 55.79)
    FAIL  lvs      5 shorts: net9932 to rb_rdata[71], net11449 to net6653, net3916 to net7064, ...

A trial outside the flow ran the partition's routing ECO with no repair step on r20a's routed database, so
that only the router's passes would act on the window. Its first attempt was ended by the kernel for memory
(19.3 GB) while the top's router ran beside it. The second attempt was still in its first pass at this
record's commit, so there is no result.

r20b: the top
-------------

The top was built from synthesis on r20a's abstract with the flow of commit aa8b044, unchanged. The scan
insertion reports the eleven port flags without a scan twin, chain 20 at 250 flops and the spine chains at
2,760. The router and the ECO's router both ended with 0 violations. The flow's extraction read::

    tree stage   setup  +8.9 ps   hold -26.9 ps (SS)  -39.2 ps (FF)
    route        setup  +5.6 ps   hold +19.9 ps (SS)   +1.4 ps (FF)
    ECO          setup  +8.4 ps   hold +20.0 ps (SS)   +2.1 ps (FF), 69 cells, 149 nets routed again

The core tap of the spine's tree came out at 556.6 ps against its 472.7 ps target (r19b 507.3 ps), with the
spine's core registers from 524.4 to 591.3 ps at SS after routing. A sign-off pre-check
(``--only slack,clocks,electrical,routing,levels``) passed slack (48 of 48: setup +8.4 ps, hold +2.1 ps),
clocks (16 of 16) and routing (6 of 6). It failed electrical on one pin, ``input273/Y`` at 324.4 ps against
320 ps at SS, the input buffer of ``scan_in[2]``, and levels, since r20a's run failed. The top's GDS holds r20a's layout, so its LVS and
DRC would fail on the same window. No whole sign-off run, flat timing, views, scan shift or co-simulation ran
on r20a and r20b. The layout pictures ``runs/ulc_part_route.png`` and ``runs/ulc_top_route.png`` are now
those of r20a's and r20b's final stages (written by ``flow/image.tcl``).

Open
----

- The partition's 39 router violations in one window. r18a's route of the same netlist ended clean, so the
  route stage does not reproduce it from synthesis, and the final stage has no routing repair of its own.
- The top's ``scan_in[2]`` input buffer, 4.4 ps over the slew limit.
- The spine's core tap 84 ps above its target at the tree stage, which makes the flat skew and insertion
  delay worse than r19b's.
- Whole sign-off at both levels on a clean partition, then flat timing, views, scan shift and co-simulation.
