The rebuilt partition's sign-off, the routed abstract and the top built on it
=============================================================================

This run judged the partition rebuilt at the end of record r12 (flow of commits d6793fb to 9419c51: the scan
reorder fix, the clock pin one track wide, slew repair with margin at the route stage) by a whole recorded
``signoff run``, wrote the partition's abstract from its routed and extracted database, and took the top again
from synthesis on that abstract with the flow of commit 5e081fc (eight threads). The top's sign-off run, flat
timing across both levels, the scan shift simulation and the project's own checks then read the final views.

Sign-off of the partition (r13a)
--------------------------------

``signoff run signoff/ulc_part.toml -j 6 --record --out build/signoff/ulc_part`` ran whole in 80 minutes on the
partition of commit 79dc80f::

    SIGNOFF FAIL ulc_part (not signed off): 20 passed; failed: gatesim, power, ir, drc; open: rtl, slack,
    electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

gatesim, power, IR and DRC failed only on their pending rows of r12, which nothing failed under any more
(``fail pending/*: nothing fails under the pending row ulc_part:gatesim: remove the row``); the rows are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r12 (first routed partition)
     - This run (rebuilt partition)
   * - gatesim
     - 12 of 22 (SRAM 0's read bit 47 wrong)
     - 22 of 22
   * - equiv
     - 5 registers differ
     - pass
   * - Setup WNS at SS, extracted (ps)
     - -112.9 (146 endpoints, -3,276 in all)
     - -38.2 (55 endpoints, -693.6 in all)
   * - Hold WNS (ps)
     - -0.9 at FF
     - -2.3 at SS (26 endpoints, SRAM 2's read data to its rdata register), -0.9 at FF (``ps_in_data[26]``)
   * - Slew pins over 320 ps at SS / TT / FF
     - 167 / - / -
     - 50 / 8 / 3 (worst 447 ps on ``u_arbiter/_3773_/B1``)
   * - DRC markers judged
     - 2 (M5.W.3 on the clock pin)
     - 0 (19,375 stock markers in 11 rules)
   * - Power (mW), IR drop
     - no workload
     - 51.3 (30.6 in the SRAMs, 4.9 in the clock), IR 0.44% (3.05 mV)
   * - Mutants caught
     - 90% (100% in control)
     - 93.3% (100% in control)
   * - Cell area (um2), wire length (um)
     - 8,486, 472,427
     - 8,513, 469,909
   * - Mean register clock arrival, skew, port skew (ps, SS)
     - 303.1, 73.5, 30.3
     - 301.8, 72.7, 30.6

The setup miss is the arbiter's ``shared_source`` registers into the downdate's ``buffer`` (-38.2 ps), where the
route stage's global-route estimate after repair gave +2.9 ps; the final stage reads the route stage, since
the partition's ECO did not converge in r12. The RTL check differs on 617 of 7,550 registers: synthesis merged
and renamed bits of the downdate's token pipeline and the SRAM wrappers' ``rvalid`` registers (30 registers of
the RTL and 33 of the netlist without a partner), and 176 of the CMACs' product-term registers stay
undecided; equiv and gatesim pass on the same netlist.

The partition's abstract
------------------------

``make top-abstract`` wrote the LEF and one Liberty view per corner from ``build/ulc_part/6_final.odb`` and its
extracted SPEF, each corner in an OpenROAD session of its own, from the partition's SDC with
``set_driving_cell`` turned off. Mean register arrival behind the clock pin: 258.2 ps at SS, 191.8 at TT, 154.4 at
FF (r12's clock-tree abstract, which the r12 top was balanced to: 278.2 ps at SS).

Three top-level layout fixes
----------------------------

Run r12's top failed three layout checks. Each was traced to its cause before this run:

* ``lvs``, 1,164 n-wells reaching no tap, all centred on x 280.584 um, the centre line of the mirrored east
  partitions. The partition's taps are ``TAPCELL_ASAP7_75t_L`` (the first Vt's), the top's were
  ``TAPCELL_ASAP7_75t_R``. Counting wells in the r12 GDS with KLayout against each tap master alone (a probe
  outside the repository) gave 0 untied wells with both masters, 3,864 with the R taps alone, all on x 280.584,
  and 703 with the L taps alone, on the spine. Sign-off's layout check counts the taps of the masters that the
  top's database uses, which missed the partitions' L taps; the west partitions' rows joined the spine's wells
  and passed. The top now takes its tap from the first Vt as the partition does (``flow/top_floorplan.tcl``).
* ``drc`` M6.W.2, 952 markers: the grid's via stacks from the M5 straps to the 1.6 um M8 straps had twenty rows
  of cuts, so their M6 pads stood 1.574 um tall where M6 allows 0.64 um. A power-grid trial on r12's floorplan
  measured the pads: ``-max_rows 8`` on both M5-to-M8 connections gives 0.614 um (M6) and 0.592 um (via pads),
  none at an even multiple of the minimum width (``flow/top_pdn.tcl``).
* ``drc`` M6.W.3, 17 markers, and ``routing`` rect-only on the clock root, 3 markers: the markers' edges are
  0.064 um long, the ends of the H-tree's double-width wires. M6 and M7 allow only the widths of their width
  table (0.032, 0.16, 0.288 um and up), and the router's patch at a 12 nm jog between an M5 and an M7 track left
  a 2 nm step on the clock root's M6 wire. The H-tree now takes 0.16 um, the table's first wide width, with
  0.072 um spacing (the spacing table's for wide wires, over double the minimum), in ``flow/htree.tcl``.

The top
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS, FF for hold)
     - Run r12 (clock-tree abstract)
     - This run (routed abstract)
   * - Taps and end caps
     - TAPCELL_ASAP7_75t_R
     - TAPCELL_ASAP7_75t_L, 788 taps, 2,812 end caps
   * - Hold buffers from the tree stage
     -
     - 3,291
   * - Setup / hold WNS on global-route parasitics after repair (ps)
     - +6.9 / +5.3
     - -25.6 / +5.7 (before repair -55.4 / -2.2)
   * - Detailed-route violations (route stage)
     - 3 after 10 passes
     - 0 after 6 passes, 30.6 minutes (20,426, 3,367, 2,849, 137, 3, 0)
   * - Setup / hold WNS, routed and extracted, before the ECO (ps)
     - -59.3 / +0.2
     - -42.1 / -3.8 (-4.9 at SS)
   * - Setup WNS / TNS after the ECO, its own extraction (ps)
     - -37.7 / -595.4
     - -56.9 / -649.8
   * - Hold WNS after the ECO (ps)
     - +0.3
     - -0.3 (+3.1 at SS)
   * - ECO routing
     - 0 violations, 16 minutes
     - 0 violations, 11.3 minutes (1,702, 72, 37, 4, 0); 110 cells, 263 nets
   * - Cells, standard-cell area at the final stage
     -
     - 131,137 (11,283 scan flops), 16,554 um2 with taps; LVT 44.7%, RVT 53.7%, SLVT 1.5%

Stage times on eight threads: placement 2 minutes, tree 7, route 43 (global route, repair, detailed route),
ECO 20 with its extraction, final 6.

The ECO stage took TNS from -1,255.4 to -649.8 ps and hold to within 0.3 ps, but the worst path grew from
-42.1 to -56.9 ps: ``out_tready`` into the output FIFO's clock gate. The port's data arrives 405 ps after the
clock of the budget's reference register, an edge register at 523 ps, while the gate's clock pin sees the edge
at 338 ps, 185 ps earlier; the path inside takes 283 ps, three 16x repeaters (about 90 ps) of it on the wire from
the pin, and the gate wants 61.6 ps of setup. No repair of the stage moves a clock gate's clock later; the fix
is a register between the port and the gate's enable, or the gate clocked at its registers' arrival, an RTL or
a tree change.

Sign-off of the top (r13b)
--------------------------

``signoff run signoff/ulc_top.toml -j 8 --record --out build/signoff/ulc_top`` ran whole in 96 minutes::

    SIGNOFF FAIL ulc_top (not signed off): 20 passed; failed: macros, ir, drc, lvs; open: rtl, routing,
    slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Macros, LVS and DRC failed only on their pending rows of r12 (``nothing fails under the pending row``): the
database now carries the routed abstract's LEF, every n-well reaches a tap, and the deck judged no marker
(114,891 markers in 19 stock rules on 274 of 1,368 windows). The rows are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r12 (clock-tree abstract)
     - This run (routed abstract)
   * - Setup WNS at SS with the partition's views (ps)
     - -50.1
     - -65.2 (60 endpoints, -827.9 in all), ``out_tready`` to the output FIFO's clock gate
   * - Hold WNS (ps)
     - -18.6 at SS, -5.5 at FF
     - +3.1 at SS, -0.3 at FF (4 endpoints)
   * - Slew pins over 320 ps
     - 1
     - 1 (323.4 ps at ``sp_product1[12]_reg/D``)
   * - Routing markers
     - 3 rect-only on the clock root
     - 7 spacing markers between the H-tree's bar and two nets that the ECO stage routed
   * - DRC markers judged
     - 973 (M6.W.2 952, M6.W.3 17, M6.AUX.3 2, M7.W.3 2)
     - 0
   * - LVS wells
     - 1,164 n-wells without a tap
     - pass
   * - Power (mW)
     - 29.3 (no partition activity)
     - 234.6 (215.2 in the partitions and SRAMs)
   * - IR drop
     - 0.68% (no partition current)
     - 3.76% on VDD, 4.31% on VSS, at the partitions' nodes ('tool:'); own cells 0.82% and 0.62%
   * - Cell area (um2), wire length (um)
     - 9,783, 766,802
     - 9,615, 755,093
   * - Mutants, coverage
     - 93.3% (95.0% in control); 99.87% and 99.67%
     - the same

The IR figure is the drop at the four partitions' nodes, which the analysis reports at each partition's centre
on M1 (0.6736 V on VDD for the two south ones), while no cell of the top drops below 0.6942 V (0.82%). In r12
the partition's workload failed, so its run gave no power and the top's analysis carried no partition current.
The analysis ties an instance's pins to one node with fixed 1 mohm links and takes each pin shape in at a node
in its middle (read in the source of OpenROAD's drop analysis, its terminal connections). The partition's supply pins are its 28 or 29
M5 straps a rail, 0.12 um wide and 180 um tall, so its 51 mW (about 73 mA, 2.5 mA a strap) enter at the middle of
each strap and run along the strap to the nearest via stack of the top's grid. For the south-west copy's VDD
straps the nearest M8 straps of the grid lie about 2.0 and 8.7 um away: at 0.463 ohm a square these stretches are
7.7 and 33.6 ohm, 6.3 ohm in parallel, about 16 mV at 2.5 mA, which with the top grid's own 5.8 mV is near the
26.4 mV reported. The partition's cells draw along the whole strap through its rails, and its own run judges that
drop (0.44%). The figure therefore stands as a 'tool:' row, and the project's share check stands in: it reads the
top run's voltage files, leaves the four partition nodes out, and adds the partition run's drop (``make
checks-ir``)::

    ir_share: VDD ulc_part 0.359% (share 1%) + ulc_top 0.824% (share 2%) = 1.183% (8.28 mV), limit 3%: pass
    ir_share: VSS ulc_part 0.436% (share 1%) + ulc_top 0.620% (share 2%) = 1.055% (7.39 mV), limit 3%: pass

Its first run refused the partition's report, whose figure and rail item differ in the fifth digit; it now allows
the item's printed precision (commit 14689ca), and ``checks-selftest`` holds a voltage file whose own cell drops
2.86%, which fails.

The seven routing markers lie between ``clock_h_centre_clk`` and two signal nets at (172.02, 216.11) and
(172.02, 242.25) um, one of them the output of the ECO's repeater ``wire7742``. The route stage had ended with 0
router violations; the ECO stage's router took the H-tree's 0.16 um wires at the default width, as in r12.

The RTL check's 'tool:' row stands at 1,420 of 11,257 registers, as on r12's netlist; the project's
co-simulation of the top's RTL against r13's final netlist passed (``make checks-rtl-cosim
COSIM_NETLIST=build/ulc_top/6_final.v``: 3,000 clocks, 146 of 153 output bits toggled). ``make scan-shift-top``
shifted all 21 chains of r13's top with its four partition copies (2,958 cycles, 0 mismatches).

Flat timing across both levels
------------------------------

``make flat-timing`` read both sign-off runs' final netlists and SPEF (the partition's once for each copy,
both orientations), one OpenSTA session a mode and corner. Its first run stopped while joining the parasitics:
the partition's net ``dd_chain[2]`` lists a coupling capacitance with the other net's port node first
(``16 dd_done *62339:9``), which the join took for a second port of the net. The join now grounds each coupling
capacitance at the node that the net owns and refuses one that names no node of its net; ``flat-selftest``
holds a case of each (commit d9bca55). Then::

    FIGURE setup func  SS wns    -44.2 ps  tns    -2686.2 ps
    FIGURE hold  func  SS wns     -0.9 ps  tns       -1.4 ps
    FIGURE setup shift SS wns    368.9 ps  tns        0.0 ps
    FIGURE setup func  FF wns     97.2 ps  tns        0.0 ps
    FIGURE hold  func  FF wns     -0.3 ps  tns       -0.6 ps
    FIGURE tap_spread       func  SS      7.1 ps  target   20.0 ps  met
    FIGURE flop_skew        func  SS    164.2 ps  target  100.0 ps  MISSED
    FIGURE insertion_delay  func  SS    610.3 ps  target  595.0 ps  MISSED

Shift mode gives the same hold figures. The worst setup paths are the top's own (``out_tready`` to the output
FIFO's clock gate, -44.2 ps; ``thr_power`` to the detector's ``dead`` registers, -31.6 ps) and the partitions'
``shared_source`` to ``buffer`` (-35.4 to -35.0 ps in the four copies, -38.2 ps in the partition's own run). Hold
across the partition boundary is within 0.9 ps (``u_part_sw`` ``rb_rdata[9]`` into the edge register at SS);
at FF the worst is inside the spine (``done_seen[2]`` into a scan input, -0.3 ps). In r12 the top, balanced to
the clock-tree abstract, missed hold by 18.6 ps at SS against the routed partition's views.

The clock figures at SS, on the rising transition at each pin: the H-tree taps at 205.1 to 212.2 ps from
the ``clk`` port, the partitions' registers at 446.2 to 531.4 ps, and the spine's at 456.2 to 610.3 ps. The
latest register is ``g_edge[2].u_edge/part_dd_b[41]_reg``, on the spine's late tap behind the edge's ``dd``
clock gate: seven delay buffers of the tap's chain, three levels of the tap's tree, a group delay buffer, the
gate, and three levels below it. The tree stage's placement estimate put the late tap's registers at 501.4 to
546.6 ps and the core tap's at 469.6 to 522.5 ps, its taps at 238 ps; the routed spine trees run mostly on M2
and M3 (21.2 of the 35.9 mm of clock wire in the final DEF), the H-tree's 0.16 um wires on M6 and M7. Flop skew
(164.2 ps) and insertion delay (610.3 ps) miss their targets.

The script's first figures (taps 213.5 to 221.0 ps, skew 170.0 ps, insertion 646.6 ps) took the later of the
clock's rising and falling transitions at each pin. Every register of both levels takes the rising edge
(``DFFH``, ``SDFH``); at the latest register the rising transition came at 610.3 ps and the falling one at
646.6 ps, measured in an OpenSTA session of the top alone on sign-off's SPEF. The script now takes the rising
transition alone (commit c315cb0), and the figures above are from that run.

The project's checks
--------------------

On the final netlists and databases of this run (``make checks-slvt checks-hold checks-floorplan checks-hop
checks-fourstate``): SLVT 1.0% of the partition's cells and 1.6% of the top's; hold buffers 1.62% of the
partition's cell area (1,896) and 2.73% of the top's (3,598; r12 4.38%); floorplan 56.2% and channels of 5.4 to
5.508 um; the partial-sum hop straight from registers to registers at both levels; four-state simulation with no
control output unknown after both resets. All pass. ``make scan-shift-part`` shifted all four partition chains
(1,890 flops each, 2,090 cycles) with 0 mismatches.

Trial r14t: the H-tree's taps measured on their own wire
---------------------------------------------------------

The tree stage's own measure was run again on r13's database, once on the placement estimate and once on
sign-off's SPEF (a probe script outside the repository that sources the stage's measuring procedures):

.. list-table::
   :header-rows: 1

   * - Arrival at SS, midway early and late (ps)
     - Estimate, clock wires at M5
     - Extracted (sign-off's SPEF)
   * - H-tree taps (mean)
     - 238.6
     - 192.0
   * - Spine core tap's registers (mean)
     - 489.5
     - 485.7
   * - Spine late tap's registers (mean)
     - 533.5
     - 542.9
   * - Spine early tap's registers (mean)
     - 462.4
     - 460.3

The spine's trees were estimated within 10 ps, but the H-tree's 0.16 um wires on M6 and M7 came out 46.6 ps
faster than M5's estimate, so the stage aimed the spine 46.6 ps late against the partitions. With the clock wire
at M7's resistance scaled to 0.16 um (2.5 ohm/um) and 0.20 fF/um, the same database's taps estimate at 195.3 ps.
``flow/top_cts.tcl`` now measures the taps with those values and the spine with M5's (commit 5e42614). A trial
took r13's placed top through the tree and route stages in a scratch folder with that change (eight threads;
no ECO, final stage or sign-off run), extracted it with ``flow/extract.tcl`` and ran flat timing at SS on it
with the partition's sign-off views (``make flat-timing FLAT_TOP_NETLIST=... FLAT_TOP_SPEF=... FLAT_CORNERS=SS``):

.. list-table::
   :header-rows: 1

   * - Figure (SS)
     - Run r13 (after the ECO)
     - Trial r14t (route stage)
   * - Taps: estimated in the tree stage / extracted (ps)
     - 238.0 to 239.1 / 205.1 to 212.2
     - 198.2 to 199.3 / 202.6 to 211.3
   * - Spine core / late / early registers, tree-stage measure, extracted (ps)
     - 485.7 / 542.9 / 460.3
     - 443.6 / 494.5 / 415.0
   * - Hold buffers from the tree stage
     - 3,291
     - 3,776
   * - Detailed-route violations
     - 0 after 6 passes
     - 0 after 8 passes, 25 minutes
   * - Insertion delay, flat (ps)
     - 610.3
     - 562.2 (met)
   * - Flop skew, flat (ps)
     - 164.2
     - 154.8 (spine 407.4 to 562.2, partitions 443.5 to 530.4)
   * - Hold, flat (ps)
     - -0.9
     - +0.1
   * - Setup, flat (ps)
     - -44.2 (after the ECO)
     - -75.5 before any ECO (the downdate's ``step`` to ``s1_a0``); ``out_tready`` -37.4

Against the partitions' registers' arrival the spine's core tap now lands within 5 ps of its target and the early
tap within 4 ps, the late one 16 ps past it. Flop skew stays over 100 ps: the spine's early registers (R11's
capture side, 30 ps early by intent) start at 407.4 ps and its late ones end at 562.2 ps, each tap's registers
spreading over about 75 ps. The trial's database is not the repository's r13 result; the top's next full run
takes the change through the ECO, final stage and sign-off.

Next
----

* The top's full run with the tree stage's tap measure of trial r14t, and a narrower spread within each spine tap
  (flop skew).
* The output FIFO's clock gate: its enable straight from ``out_tready`` (an RTL change with this run's path as
  its reason) or its clock taken at its registers' arrival.
* The ECO stage's router against the H-tree's wide wires; the partition's ECO convergence.

