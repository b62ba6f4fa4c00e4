Closure: the late tap's group balancing, and the top on r18a's abstract
=======================================================================

This run found one cause behind both of r18b's remaining faults, the late spine tap at up to 684.8 ps and the
ECO router's 27 violations by ``g_edge[2]``, changed the tree stage's group balancing, and took the top from
r18b's placement on r18a's abstract to GDS (r19a). Top stages ran on eight threads. The figures below name the
run that made them; the lines quoted are the tools' own.

Probe r19p: what stands where the router failed
-----------------------------------------------

r18b's route stage had already ended with 74 violations (r18b's ECO router with 27), all within x 185 to
195 um and y 235 to 245 um, the place where r18t's three shorts were. An OpenROAD session on r18b's routed
database (``6_route.odb``), outside the repository, listed the cells that touch the window x 183 to 197 um,
y 231 to 248 um (238 um2): 1,548 cells with 249.3 um2 of cell area, so the window was full. Of them, 513 were
hold buffers (291 ``hold*`` at the top level and 222 ``u_ctrl/u_downdate/hold*``, all BUFx2), 85 were
BUFx16f repeaters, and the rest mostly the registers that the buffers served: ``g_edge[2].u_edge``'s
``part_dd_b`` (91) and ``rb_rdata`` (71), and the downdate's ``dd_b`` (58) and ``b_real`` (48).

Hold paths between the downdate (core tap) and the edge's downdate and read-back registers (late tap) needed
that many buffers because the late tap was clocked far after the core tap: r18b's tree stage ended with the
late tap at a mean of 637.9 ps (up to 684.8 ps) against the core tap's 507.0 ps, and its hold repair read
-249.3 ps at SS before repair and stopped at -162.0 ps. A second session walked the late tap's tree in r18b's
tree database (``5_cts.odb``)::

    clock_spine_late          one buffer below it
      clock_delay_group_* x 8 the ungated registers' chain
        clock_far_24920       1,808 registers and all 12 clock gates below it
          clkbuf_0_clock_spine_late_clk    the gates' tree: 1,684 registers, 12 gates
          clkbuf_regs_2_                   the ungated registers' tree: 124 registers

The tree stage's buffer for far sinks (``buffer_far_clock_sinks``, commit d4a6b61) had put one buffer
ahead of both subtrees of the late tap, since both lay over 40 um from the tap's driver. The group balancing
entered the ungated registers' group at the first buffer below the tap, which was now that far-sink buffer, so
the eight buffers that brought the 124 ungated registers to the latest gated group delayed the whole tap, and
each gated group's own chain came on top. The core and early taps drive their two subtrees directly and were
not affected.

The group balancing (commit 1ee2725)
------------------------------------

An ungated group is now entered at the highest buffer below the tap with no clock gate anywhere below it, so a
chain ahead of it delays no gated group; each such entry is a group of its own. The tree report now lists each
tap's groups before and after balancing. r19a's tree stage (r18b's placement, unchanged)::

    built slow spine late    13 groups (1 ungated), earliest 380.9 ps (registers_clkbuf_regs_2_), latest 539.6 ps (g_edge[3].u_edge/u_ld_gate/u_icg)
    grouped slow spine late  13 groups (1 ungated), earliest 526.8 ps (g_edge[0].u_edge/u_dd_gate/u_icg), latest 540.1 ps (g_edge[0].u_edge/u_ld_gate/u_icg)
    grouped slow spine core  52 groups (1 ungated), earliest 499.0 ps, latest 519.2 ps
    repaired slow spine core   8354 registers, mean 507.3 ps, 490.1 to 579.3 ps
    repaired slow spine late   1808 registers, mean 529.3 ps, 503.5 to 573.1 ps
    repaired slow spine early   896 registers, mean 450.8 ps, 446.6 to 456.8 ps

Against r18b: late tap mean 637.9 to 529.3 ps and latest 684.8 to 573.1 ps (insertion target 595 ps), hold
before repair -249.3/-159.1 ps to -117.0/-78.2 ps at SS/FF, and after the tree stage's repair -162.0 to
-35.4 ps at SS (137 hold buffers, r18b 36 before its repair stopped).

r19a: the top
-------------

The route stage's repair on the global route met setup and hold (+5.7 ps, +16.4/+7.4 ps at SS/FF, 467 hold
buffers) with no congested gcell, and detailed routing ended clean in its tenth pass::

    [INFO DRT-0199]   Number of violations = 18108.   (first pass; r18b 20154)
    [INFO DRT-0199]   Number of violations = 0.       (r18b: 74 after ten passes, all in the window above)

The ECO stage read setup -5.4 ps and hold -21.5/-15.5 ps at SS/FF on the route's extraction, and setup
+13.3 ps with 108 hold buffers after its repair (112 cells added or changed, 228 nets to route).
After it the flow read setup +12.5 ps and hold +6.7/-1.7 ps at SS/FF on its own extraction; its router ended
its first attempt clean::

    eco: 90 guard obstructions removed
    eco: 0 violations after detailed routing

The routed top was given a sign-off pre-check of the checks that r18b's had, and levels, from the top's own
configuration (``signoff run signoff/ulc_top.toml --only slack,clocks,electrical,routing,parasitics,corners,levels -j 4``).
It is a pre-check, not a run of record::

    PASS  parasitics   3 of 3 items passed
    FAIL  electrical   13 of 14 items passed   fail pending/*: nothing fails under the pending row ulc_top:electrical
    FAIL  slack        48 of 49 items passed   fail pending/*: nothing fails under the pending row ulc_top:slack
    PASS  corners      11 of 11 items passed
    FAIL  routing      6 of 7 items passed     fail pending/*: nothing fails under the pending row ulc_top:routing
    OPEN  clocks       14 of 16 items passed
          fail port_skew/func/SS/clk: 0.064483 ns (at most 0.04521), u_out_fifo/out_tdata[93]_reg/CLK at 0.5689, mean 0.5045; 1 of 701 port registers over
          fail port_skew/func/TT/clk: 0.049681 ns (at most 0.04521), u_out_fifo/out_tdata[93]_reg/CLK at 0.4291, mean 0.3794; 1 of 701 port registers over
    FAIL  levels       1 of 2 items passed     fail pending/*: nothing fails under the pending row ulc_top:levels
    figures: setup_slack_ns=0.012507 hold_slack_ns=0.002175

So routing, slack (setup +12.5 ps, hold +2.2 ps), electrical and levels pass, and one output register breaks
the port window. ``u_out_fifo/out_tdata[93]_reg`` stands at (176.5, 365.9) um, 45 um north of its leaf's
buffer (``clkbuf_leaf_114``, at y 320.8 um), so the far-sink step gave it a buffer of its own
(``clock_far_124930``), and it comes 64.5 ps after the port registers' mean at SS; another leaf of the same
ungated subtree (``clkbuf_leaf_113``) has its buffer 1.1 um from it. The register was as late in r18b
(569.7 ps on the tree stage's estimate), where the late tap's registers had lifted the port registers' mean
to 525.1 ps and so hid it; with the late tap in place the mean reads 506.1 ps.

The port registers' window (commit aa8b044)
-------------------------------------------

No delay makes a clock earlier, so the tree stage now moves a port register that comes over 40 ps after the
mean onto the nearest clock leaf of its own group (the same gate, or the same ungated subtree) within 25 um
whose registers come within 30 ps of the mean, and which has under 16 sinks; the latest registers choose
first, and a far-sink buffer left with no load goes. A first version of the step, which moved every register
over 30 ps late onto any leaf nearer the mean, moved 32 registers at 30 to 35 ps for 1 to 5 ps each, filled the
nearby leaves, and left ``out_tdata[93]_reg`` without one; it was stopped in the tree stage.

r19b: the top with the port registers' step
-------------------------------------------

r19b ran the top's flow of commit aa8b044 from r19a's placement (synthesis, floorplan and placement unchanged)
on r18a's abstract, eight threads. Its tree stage moved the one register::

    built port registers: 701, mean arrival 506.0 ps, from 491.6 to 569.7 ps
    clock: port register u_out_fifo/out_tdata[93]_reg/CLK from net4925 (569.7 ps) to clknet_leaf_105_clock_spine_core_clk_regs (its registers at 533.9 ps), mean 506.0 ps
    clock: clock_far_124930 removed, its only load moved
    rehung port registers: 701, mean arrival 506.0 ps, from 491.6 to 541.0 ps

and read the taps as r19a's did (late tap mean 529.3 ps, up to 573.1 ps; core tap up to 579.3 ps). The route
stage's repair met setup +5.7 ps and hold +16.4/+7.4 ps at SS/FF on the global route with no congested gcell,
and detailed routing ended clean in eight passes (17,998 violations after the first). On the route's
extraction the ECO stage read setup -2.7 ps and hold -17.4/-11.4 ps at SS/FF, repaired 144 cells, and its
router stopped on a pin without access in three attempts (``u_ctrl/u_downdate/failed_chain[2]_reg/SI`` and
two others, each net cleared and routed again in the next) and ended its fourth with no violation. After it the
flow read::

    slow  setup  wns     16.6 ps        slow  hold   wns      7.6 ps
    fast  setup  wns    145.7 ps        fast  hold   wns      5.9 ps

with no pin over a slew or capacitance limit, H-tree taps 192.8 to 196.9 ps at SS (spread 4.1 ps), and
134,008 cells (16,554.0 um2 of cell area, SLVT 2.9% of cells).

Sign-off pre-check of r19b
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the pending rows of the checks that r19a passed taken out (commit a4d870d), the same pre-check, beside the
whole run below (``--only slack,clocks,electrical,routing,levels -j 3``)::

    PASS  electrical   13 of 13 items passed
    PASS  slack        48 of 48 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  levels       1 of 1 items passed
    figures: wire_length_um=6.7657e+05 period_ns=0.9042 setup_slack_ns=0.016614 hold_slack_ns=0.003671

Flat timing on r18a and r19b
----------------------------

``make flat-timing`` read both levels' sign-off netlists and parasitics (r18a's run and r19b's whole run
below, whose extraction was written before its other checks), with the top's hand-off SDC of each mode and
corner. The port budgets count from the hand-off SDC's reference register, the one nearest the mean register
arrival, written out as its clock arrival::

    # clk: reference u_ctrl/u_downdate/s1_a0[1]_reg/CLK, arrival 541.9206 ps late 470.0660 ps early; mean of the registers 505.9914 ps

Both partition orientations are in (the four copies, their SPEF joined at the partition pins)::

    FIGURE setup func  SS wns     16.6 ps   u_ctrl/u_downdate/step[3]_reg/QN -> u_ctrl/u_downdate/s1_a0[11]_reg/D
    FIGURE hold  func  SS wns     13.2 ps   rx2_tdata[10] -> g_lane[2].u_lane/entry[10]_reg/D
    FIGURE setup shift SS wns    453.6 ps
    FIGURE hold  shift SS wns     13.2 ps
    FIGURE hold  func  FF wns      3.7 ps   scan_in[20] -> u_ctrl/u_ring_node/ring_out_valid_reg/SI
    FIGURE hold  shift FF wns      3.7 ps
    FIGURE tap_spread       func  SS      4.3 ps  target   20.0 ps  met
    FIGURE flop_skew        func  SS    148.4 ps  target  100.0 ps  MISSED
    FIGURE insertion_delay  func  SS    611.4 ps  target  595.0 ps  MISSED
      earliest 462.9 ps at u_final_add/capture_se[6]_reg/CLK
      latest   611.4 ps at u_out_fifo/flag[25]_reg/CLK
      spine       11056 registers from    462.9 to    611.4 ps
      u_part_ne    7556 registers from    471.6 to    552.1 ps   (nw, se, sw within 5.6 ps of it)

Flat setup is met at SS in both modes (+16.6 ps), and flat hold at SS and FF in both modes with at least
+2 ps (+13.2 and +3.7 ps): the closure's timing bars across both levels are met. Tap spread is met. Flop skew
and insertion delay are not. The latest register, ``u_out_fifo/flag[25]_reg`` at (155.4, 290.8) um, stands
43 um from its leaf's buffer (``clkbuf_leaf_104``, at y 334.0 um) behind a far-sink buffer
(``clock_far_114929``, three sinks), below the core tap's six-buffer group chain: the same pattern as
``out_tdata[93]_reg`` above, not a port register, so the new step leaves it. Three causes add up:

- The core tap's ungated registers are lifted to its latest gated group (519.2 ps), so the tap's mean stands at
  507 ps against its target of 474 ps (the partitions' register arrival), and its registers behind far-sink
  buffers come about 30 ps after their leaf (579.3 ps on the tree stage's estimate, 611.4 ps flat).
- The early tap stands 30 ps before the partitions by design (463 ps at its earliest).
- The partition's own registers spread over 80.5 ps (471.6 to 552.1 ps; r18a's own clock skew 73.4 ps).

So the spine's latest may come no later than about 563 ps for a skew of 100 ps. What is to change next: far
sinks moved onto a leaf of their own group within reach instead of behind a buffer (as the port registers
now are), and the group balancing held to the tap's target rather than its latest gated group, with the gated
groups' own subtrees shortened where they are the latest.

Whole recorded sign-off run of r19b
-----------------------------------

``signoff run signoff/ulc_top.toml -j 6 --record`` started at commit a4d870d, beside the pre-check above, flat
timing, the hand-off views and the project's checks. At this record's commit it had not finished: the top's DRC
runs in 274 windows, five at a time, and had written 77 of them after 56 minutes, so it needed about two hours
more, and the session's end stops it; the RTL check and the mutants were also still running. The run is to be
made again on the top of record. What it had printed::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4        PASS  size         2 of 2        PASS  grid         7 of 7
    PASS  structure    6 of 6        PASS  design      14 of 14       PASS  equiv        6 of 6
    PASS  crossings    7 of 7        PASS  lvs          7 of 7        PASS  parasitics   3 of 3
    PASS  electrical  13 of 13       PASS  slack       48 of 48       PASS  corners     11 of 11
    PASS  power        4 of 4        PASS  macros      11 of 11       PASS  bench       15 of 15
    PASS  clocks      16 of 16       PASS  exceptions   3 of 3        PASS  constrained 19 of 19
    PASS  sdc         21 of 21       PASS  routing      6 of 6        PASS  coverage     7 of 7
    PASS  gatesim     22 of 22
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 3.8309 % (at most 2), 26.8 mV at u_part_sw (74.784, 91.26) [open: tool: ...]
          fail drop/VSS: 4.386 % (at most 2), 30.7 mV at u_part_ne (280.728, 279.175) [open: tool: ...]
    N/A   rebuilt, frozen, antenna

The IR check fails only on its 'tool:' row, with the drop at the partitions' nodes where the analysis takes
each partition's current in (r14: 3.76% and 4.31%). No verdict: drc, rtl, mutants, levels, goals and faults
had not reported, and ``runs/signoff.csv`` still holds r18a's recorded figures. The project's share check
(``make checks-ir``) reads the run's ``report.json``, which is written at its end, so it was not run on r19b.

The project's other checks on r18a's and r19b's final views (``make checks-slvt checks-hold checks-floorplan
checks-hop checks-fourstate``) all passed: SLVT 1.8% and 3.1% of cells, hold buffers 6.19% and 2.67% of
standard-cell area (top 3,583 buffers, 261.2 of 9,765.3 um2), channels 5.4 to 5.508 um with no logic cell in
them, spine utilization 56.5%, the partial-sum hop at both levels, and the four-state run (400 cycles, no
control output unknown). ``make scan-shift`` passed on both final netlists (top: 21 chains, 2,960 cycles, no
mismatch), and ``make checks-rtl-cosim`` passed on r19b's netlist (three downdates, every corrected set compared).

Summary
-------

.. list-table::
   :header-rows: 1

   * - Item
     - before (record)
     - r19
   * - Late spine tap at SS (tree stage)
     - mean 637.9 ps, up to 684.8 ps (r18b)
     - mean 529.3 ps, up to 573.1 ps (r19b)
   * - Top router violations
     - 74 after routing, 27 after the ECO (r18b, by ``g_edge[2]``)
     - 0 and 0 (r19a, r19b)
   * - Top setup and hold at sign-off
     - -27.5 ps, +4.0 ps (r15b, sign-off); +10.8 ps, +3.7 ps (r18b, pre-check)
     - +16.6 ps, +3.7 ps at FF (r19b, sign-off)
   * - Top port window
     - 64.5 ps against 45.2 (r19a, pre-check)
     - met (r19b, sign-off)
   * - Flat setup and hold
     - -13.7 ps, 0.0/+0.8 ps at SS/FF (r14a with r15b)
     - +16.6 ps, +13.2/+3.7 ps at SS/FF (r18a with r19b)
   * - Flop skew, insertion delay
     - 133.8 ps, 585.1 ps (r14a with r15b)
     - 148.4 ps, 611.4 ps (r18a with r19b), both missed
   * - Top verdict
     - SIGNOFF FAIL (r15b)
     - not reached at this commit: 23 checks passed, ir open on its 'tool:' row, drc, rtl and mutants running
