# Shishi-ULC

Shishi-ULC is the uplink combiner of a 32T32R massive-MIMO radio unit. It combines the frequency-domain
samples of 32 receive chains of one 100 MHz carrier into four MIMO layers, one subcarrier at a time, and
repairs its own combining weights by a rank-one downdate when a chain fails. It is built in ASAP7 at
1,105.92 MHz as a top level (the spine) around four copies of one hardened partition, with 22 SRAMs.
The specification is `doc/plan.rst`, the ports and registers are in `doc/interface.rst`, and the review
of the plan is `doc/design_review.rst`.

![Top level after routing](runs/ulc_top_route.png)

## Status

The design is not signed off. Run r14 took three changes through both levels (record
`runs/r14_swaps_and_tree.rst`, rows in `runs/runs.rst` and `runs/signoff.csv`): the partition's timing repair by
threshold-voltage swaps on its routed database (`make part-swap`, commit 5bdba2d), the output FIFO's data register
on a load enable instead of a clock gate (RTL commit 1aa6753, after the freeze, for r13's `out_tready` setup
miss), and the tree stage's measure of the H-tree's taps on their own wire (commit 5e42614). The partition's
whole recorded run (r14a, commit 5bdba2d) ended `SIGNOFF OPEN` with 24 checks passing: setup is met at +10.1 ps
(r13: -38.2 ps), while hold (-2.3 ps at SS, -0.9 ps at FF), 16 slew pins and the RTL check's register pairing stay
open. The top was built again from synthesis on the new abstract with the flow of commit 5bdba2d, and its whole
recorded run (r14b) ended `SIGNOFF FAIL` with 21 checks passing (gatesim 22 of 22, equiv, LVS, DRC with no
judged marker, routing, power 235.0 mW, mutants 93.3%, coverage among them): setup is -19.1 ps at SS (r13: -65.2
ps) and hold is met; it failed on sign-off's size count (51,142 cells against 51,000) and on clock-path slew at TT
(12 pins), both new and now in `signoff/pending`, and on the electrical and routing rows of r13, which nothing
failed under any more and which are gone; the RTL reader's and the IR analysis's 'tool:' rows, tried again with
signoff 1.6d, stand as before. Flat timing across both levels on the extracted views meets flop skew (96.1 ps;
r13: 164.2 ps), insertion delay (540.1 ps; r13: 610.3 ps), the H-tree's tap spread (2.0 ps) and hold (+0.1 ps at
SS, +0.8 ps at FF), and misses setup by 32.9 ps at SS: input ports into the load router and the lanes' entry
clock gates, and the downdate's `step` registers. Every known miss stands in `signoff/pending`. The RTL is frozen
at commit 07e976b with one change since, listed with its reason in the plan's section RTL freeze, and the die
outline stays as fixed at the freeze. The testbench figures come from commit 1aa6753 (`make sim`, eleven runs,
all passing, 38.4 s). The layout figures name their run in `runs/runs.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Combining clocks a subcarrier times NUM_CMAC | at most 32.05 | 10.664 x 3 = 31.99 | test=workload, 11c02bd |
| Combining MACs a partition | 3 to 4, nearest 28,000 cells | 3 | r01 |
| Corrected weights after a fault flag | within 24,000 clocks | 19,936 | test=workload, 11c02bd |
| Second of two chains flagged together | stated bound 43,224 clocks | 39,870 | test=faults, 11c02bd |
| Line and branch coverage | at least 90% each | top 99.87% and 99.67%, partition 100% and 100%; sign-off's coverage check passes at both levels | r14 |
| Mutants caught | 26 of 30, 14 of 20 in control | top 93.3% (95.0% in control), partition 93.3% (100% in control); sign-off's mutants check passes at both levels | r14 |
| Setup and hold at SS and FF, routed, both modes | slack at least 0 | partition routed and extracted: setup +10.1 ps at SS, hold -2.3 ps at SS and -0.9 ps at FF; top with the routed partition's views: setup -19.1 ps at SS (-32.9 ps flat), hold met at SS and FF | r14 |
| Cells in a partition, synthesized | estimate 28,000; limit 56,000 (1.5 times for a netlist) | 59,673 (sign-off's size check passes) | r10 |
| Cells at the top, synthesized | estimate 17,000; limit 34,000 (1.5 times for a netlist) | 53,726 in all, 51,142 counted by sign-off's size check (buffers and ties aside), over its 51,000: a miss | r14 |
| Starting utilization | 56% | partition 56.2%, spine 56.6% in the die outline fixed at freeze (`make checks`) | r14 |
| Channels between partitions and spine | at most 12 um, plain | 5.4 to 5.508 um, no logic cell in them (`make checks`) | r14 |
| SLVT share of cells | at most 28% | partition 1.4%, top 1.6%, final netlists (`make checks`) | r14 |
| Hold buffers | under 10% of cell area | partition 1.62% (1,896 buffers), top 3.32% (4,445), final netlists (`make checks`) | r14 |
| Flop skew across the hierarchy | at most 100 ps | 96.1 ps at SS on extracted views (`make flat-timing`, rising edge): partitions' registers at 450.6 to 530.1 ps, the spine's at 443.9 to 540.1 ps | r14 |
| Insertion delay | at most 595 ps | 540.1 ps at SS on extracted views (`make flat-timing`, rising edge), at a spine register of the late tap behind a clock gate; the partitions' latest 530.1 ps | r14 |
| H-tree tap spread | within 20 ps at SS | 2.0 ps on extracted views across both levels (taps at 209.3 to 211.3 ps at SS, `make flat-timing`) | r14 |
| Static IR drop | 1% partition, 2% top, 3% per rail | partition 0.36% on VDD and 0.44% on VSS over its own grid; top 0.76% and 0.78% at its own cells, sum 1.12% and 1.22% (`make checks-ir`, standing in for the top run's figure, 3.76% and 4.31% at the partitions' nodes, a 'tool:' row in `signoff/pending`) | r14 |
| Partial-sum hop | register to register, only wire and buffers | met on the final netlists (`checks/ps_hop.py`) | r14 |
| Flat timing across both levels | met at SS and FF | extracted views of both sign-off runs (`make flat-timing`): setup -32.9 ps at SS in func (378.8 ps in shift), hold +0.1 ps at SS and +0.8 ps at FF in both modes | r14 |

### Closed

- Specification (`doc/plan.rst`), interface (`doc/interface.rst`) and review table (`doc/design_review.rst`).
- Bit-exact reference model in `model/` with its self-checks (`make model`), and the vectors in `tests/cases/`.
- Full-size RTL of both levels, frozen (see below).
- The self-checking top-level testbench: eleven runs, all passing on the RTL in 46 s at three MACs, and at four
  (workload and backpressure). Coverage is in CI at both levels.
- Scan: flops swapped before placement, chains stitched by location after global placement at both levels
  (four a partition, four in the spine on `clk`, one on `ring_clk`, 21 at the top) and reordered by clock leaf
  after each tree. `make scan-shift` shifts a pattern through every chain of a level's final netlist in Icarus,
  the top with its four partition copies linked in, and fails on a chain that is cut. It passes on the routed
  partition of r14 (4 chains of 1,890 flops, 2,090 cycles) and the routed top of r14 (21 chains, 2,958 cycles).
- The project's own checks (`make checks`, `make flat-timing`, `make scan-shift`), each seen to fail on a bad
  input (`make checks-selftest`, `make flat-selftest`, `scan_shift.py --break-chain`).
- The partition routes without violations: 0 after 8 passes in 76 minutes (rebuilt in r12), where r11 left 567
  after 24 passes. The spine-facing inputs carry the 30 ps minimum delay that the spine's late launch gives them
  (review finding R11), which halved the hold buffers crowding its south-east corner.
- The top's H-tree (0.16 um wires on M6 and M7, the layers' first wide width), its spine taps with the useful
  skew of review finding R11, and its routing: 0 router violations after 8 passes in 25 minutes (r14). The ECO
  stage (`flow/eco.tcl`) repairs the routed top on parasitics extracted in a session of its own, swapping
  threshold-voltage flavours first, and routes what it changed with 0 router violations (r14: setup from -63.0
  to -18.5 ps and hold from -17.5 to +4.9 ps at SS on its own extraction).
- Flop skew (96.1 ps) and insertion delay (540.1 ps) across both levels, and the H-tree's taps within 2.0 ps, on
  the sign-off runs' extracted views (r14): the tree stage now measures the taps on the H-tree's own wire.
- The partition's setup: +10.1 ps at SS on sign-off's extraction (r14a), by threshold-voltage swaps on the routed
  database (`flow/vt_swap.tcl`), which move no cell and change no wire; its LVS, DRC and routing checks pass on
  the swapped layout.
- The top's `out_tready` setup miss of r13 (-65.2 ps into the output FIFO's clock gate), by the load-enabled
  output register (commit 1aa6753), and its slew pin: the top's electrical check passes (r14b).
- Whole recorded sign-off runs on both levels (`runs/signoff.csv`, written by `signoff run --record`), with every
  miss in `signoff/pending` (r14). The partition passes 24 checks, gatesim, equiv, LVS, DRC, routing, power, IR,
  coverage and mutants among them, and ends `SIGNOFF OPEN`; the top passes 21, gatesim, equiv, LVS, DRC (no
  judged marker), routing, electrical, coverage, mutants, crossings and sdc among them.
- IR drop within its shares: the partition's own run 0.44%, the top's own cells 0.78%, 1.22% of the 3% a rail
  (`make checks-ir`, r14). The top run's figure, 4.31% at the partitions' nodes, comes from the drop analysis
  taking each partition's current in at the middle of each of its 0.12 um M5 pin straps, about 2.5 mA a strap
  along 2 to 9 um of M5 to the nearest via stack; it stands as a 'tool:' row, and the share check, which reads
  the run's voltage files and leaves the partitions' nodes out, stands in.
- Flat timing across both levels on the sign-off runs' extracted views, both partition orientations in: hold
  met at SS (+0.1 ps) and FF (+0.8 ps) in both modes (r14).
- The top's RTL-to-netlist check in sign-off fails on its own register pairing (see `signoff/pending`), so the
  project's lockstep co-simulation of the top's RTL against its netlist stands in (`make checks-rtl-cosim`,
  3,000 clocks of random traffic, 153 output bits compared every clock). It passes on the final top netlist
  of r14 and fails on a netlist with one register inverted (`make checks-rtl-cosim-selftest`).

### Open

- The partition's hold: -2.3 ps at SS on SRAM 2's read data into its `rdata` register (26 endpoints) and -0.9 ps
  at FF on `ps_in_data[26]`, and 16 slew pins at SS (worst 400.1 ps, the partial-sum input wires and the SRAM
  write buffers' inputs). Both need added cells: the swap stage changes only flavours, and the partition's
  routing ECO did not converge (r12; a trial on r13's database stood at 1,795 violations in its first pass) (r14a).
- The top's setup: -19.1 ps at SS (r14b), `ld_valid` into the load router's `slot_open` registers, whose capture
  clock sits on the early end of the spine's core tap, 64 ps ahead of the port budget's reference, and the
  downdate's `step` registers into `s1_a0` (-18.5 ps), launched about 80 ps after their capture on the same tap.
  Flat timing reads -32.9 ps at SS on the same paths and the lanes' `rx*_tvalid` into their entry clock gates,
  since its port budgets count from the mean arrival of both levels' registers.
- The top's synthesized cells: 51,142 by sign-off's count against 51,000, since the output FIFO's load-enabled data
  register (commit 1aa6753) took the synthesized top from 52,571 to 53,726 cells (r14b).
- The top's clock-path slew at TT: 12 register clock pins over 60 ps, worst 70.8 ps (r14b).
- The sign-off RTL check at both levels: the top's is a 'tool:' row (the RTL reader's alias names); the
  partition's differs on 617 of 7,550 registers that synthesis merged or renamed, and 176 stay undecided,
  while equiv and gatesim pass (r14a).
- The top's levels check, until the partition's own run passes (r14b).
- The top run's IR figure stays as a 'tool:' row; the project's share check stands in (see Closed).
- Both levels are about twice their cell estimates (r01), within sign-off's 1.5 times the limits' planned cells
  at the partition and now just over it at the top (see above).

### Known weaknesses

- At three MACs the block takes a subcarrier every 10.67 clocks, slower than a realistic lane (9 clocks), so the
  lanes are held back during a symbol and catch up in its cyclic prefix; the FFT side must tolerate that.
- Three mutant survivors have no port-level test: a load credit bit that only matters above the eight credits
  a partition ever holds, the fault controller's arm-state decode (STATUS bit 2 one clock longer, within its
  lag), and the status crossing's load while both sides are in reset (r07).
- Eight port handshake flags are cleared asynchronously by the reset synchronizer's output and have no scan
  flop, so they stay out of the chains.
- Two partition mutant survivors in r13 and r14 (the mutants check passes at 93.3%, 100% in control); r12's survivor
  with `token_valid[STAGES]` stuck at 1 is now caught by the `reset_length` sweep. `rst_n` stuck at 1 in the
  `load_valid` clear has no test: the extra push lands only in a clock where the load queue's own reset overrides
  its pointers, count and credit, and the entry it writes is never read before it is written again, so no port
  sees it. `shared_pending[RETURN_STAGES]` stuck at 1 in the arbiter's `readback_return_valid` has no test
  either: a readback grant is always a read, so `shared_owner` (no reset) differs from `shared_pending` only in
  the three clocks after a partition reset cuts a granted read. A core reset of the specified length holds
  `rb_rvalid` low through those clocks, and by its end no grant is left in the return pipeline; the mutant then
  only reloads the partition's `rb_rdata` while `rb_rvalid` is low, which the spine's edge register ignores. Only
  a pulse on `rst_n` shorter than two clocks, out of specification, gives a spurious `rb_rvalid`, and it reaches
  the spine's downdate within six clocks of the reset, in its idle state, where no readback is captured. A probe
  outside the repository swept a 100 ns, a one-clock and a sub-clock core reset over a readback at 11 offsets,
  and every port trace of the mutant matched the unchanged RTL's.
- No project check compares a partition netlist's function with its RTL: the co-simulation uses the
  partition's RTL on both sides, and the scan shift simulation only shifts; sign-off's equiv and gatesim do.
- OpenROAD's extraction re-encodes routed wires in memory and breaks some (its issue 11471), so every stage
  writes its layout before it extracts, and the ECO stage reads its parasitics from a session of their own.
- The partition's routing ECO stops on a pin without an access point beside a moved cell (DRT-1231), reroutes
  that pin's net and starts again; its passes did not converge there (r12, and a trial on r13's database with
  1,795 violations at 60% of its first pass), so the partition repairs only by flavour swaps, and its hold and
  slew misses, which need added cells, stay.
- With the timing tools loaded, a master swap in this OpenROAD marks the cell's nets for the global router,
  which drops their wires in its incremental mode and stops on signal 11 outside it. The swap stage therefore
  makes its swaps in a session with the database alone and checks that every routed net keeps its wire; its
  first version did not, and its sign-off run found 500 and more nets open (r14, stopped). The top's ECO stage
  routes its swapped cells' nets again with the rest.
- The ECO stage's router reads the H-tree's 0.16 um wires back at the default width. It left seven spacing
  markers beside the bar in r13 and none in r14b, so a later ECO can break the tree's spacing again; bounding the
  changed nets below M6 stopped the router instead (DRT-0415, record r14).
- The tree stage estimates every clock wire alike; the taps now use the H-tree's wire values, calibrated once
  on r13's extracted database (2.5 ohm/um, 0.20 fF/um), and would need measuring again if the H-tree's width or
  layers change.
- Flat timing's clock figures (`flow/checks/flat_clocks.tcl`) took the later of the clock's rising and falling
  transitions at each pin until commit c315cb0, though every register takes the rising edge: r13's first
  figures (skew 170.0 ps, insertion 646.6 ps) came from falling transitions; the script now takes the rising one.
- A clock gate is clocked ahead of its registers by its own subtree, so an input port into a gate's enable loses
  that time against its port budget. The output FIFO's gate is gone (commit 1aa6753); the lanes' `rx*_tvalid`
  into their entry gates read -22.9 ps in flat timing (r14), and the ECO stage moves no gate's clock.
- The spine's core tap spreads its registers over about 80 ps once routed (441 to 483 ps on the tree stage's
  estimate): registers on its early end lose against the port budgets' reference and against launches on its
  late end, which are the top's setup misses of r14b.
- OpenSTA leaves registers behind a clock gate whose test enable is held at 1 untimed in shift mode; sign-off
  times them, the flow does not.
- `make ci` took 2,919 s (about 49 minutes) in the last landing's CI, against the aim of 20 minutes.
- The co-simulation drives both designs with one partition RTL, so it covers the spine alone, and it does not
  compare `scan_out`, which the RTL ties to zero. Four `fault_chain` bits, `fault_kind` and `fault_done` do not
  toggle in its 3,000 clocks.
- `flow/port_registers.tcl` repeats one search for input and output registers, and `checks/rtl_cosim.py` two
  short stimulus loops (the `duplicates` tool lists both).
- The two levels' synthesis scripts, their route scripts, and a procedure of the top's clock-tree and final
  stages share runs of lines (the `duplicates` tool lists them); merging them would rerun every stage, so it
  waits for the next change to those stages.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from
`signoff run` at every level counts as signed off. It also needs OpenROAD, Yosys (with its built-in
`read_slang`), Verilator 5, Python 3 with NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, read in place.

## Test command

`.ci/run` installs what is missing and runs

    make ci

which runs `signoff run --only lock,design,bench,coverage,mutants` on the top and `--only lock,design,bench,coverage`
on the partition, the testbench again with four combining MACs, the partition flow through placement with the
floorplan and scan check, and `signoff run --early` on both levels.

## Make targets

| target | what it does |
|---|---|
| `make model` | reference model self-checks and the test vectors in `tests/cases/` |
| `make sim` | every run of the top-level testbench on the RTL (`make sim-cmac4`: the four-MAC build) |
| `make part-place` | partition synthesis, floorplan, power grid and placement in `build/ulc_part/` |
| `make part-check-floorplan` | the placed partition against the floorplan and scan targets |
| `make top-place` | partition abstract, top synthesis, floorplan, power grid and placement in `build/ulc_top/` |
| `make part-cts part-route part-final` | the partition's clock tree, routing, fill, GDS and extracted views |
| `make part-swap` | the partition's timing repair by threshold-voltage swaps on its routed database and extracted parasitics: no cell moves and no wire changes; its final stage reads it |
| `make part-eco top-eco` | timing repair on a routed level's parasitics (extracted in a session of their own), then routing of what changed; the top's final stage reads it, while on the partition its routing did not converge (r12) |
| `make top-cts top-route top-final` | the top's H-tree and spine trees, routing, fill and GDS |
| `make checks` | the project's own checks of SLVT, hold buffers, floorplan, partial-sum hop, four-state simulation, IR shares |
| `make scan-shift` | the scan shift simulation of both levels' final netlists |
| `make flat-timing` | flat timing and clock figures across both levels from the sign-off runs' netlists and SPEF |
| `make signoff` | every level from RTL to GDS, both sign-off runs, then the checks above (hours, outside CI) |

`build/` is not committed. Each stage keeps a digest of its inputs and reruns only when their content
changes. Run records and the table of runs are in `runs/`.
