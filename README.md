# Shishi-ULC

Shishi-ULC is the uplink combiner of a 32T32R massive-MIMO radio unit. It combines the samples of the 32 receive
chains of one 100 MHz carrier into four MIMO layers, one subcarrier at a time, and corrects its own weights by a
rank-one downdate when a chain fails. It is built in ASAP7 at 1,105.92 MHz as a spine (`ulc_top`) around four
copies of one hardened partition (`ulc_part`), with 22 SRAMs on a 355.32 x 370.44 um die.

<img src="runs/ulc_top_route.png" width="360" alt="The routed top of run r15b: four partitions around the spine">

Documents: `doc/plan.rst` (specification), `doc/interface.rst`, `doc/design_review.rst`, `doc/integration.rst`.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Combining rate | clocks a subcarrier times `NUM_CMAC` at most 32.05 | 10.664 x 3 = 31.99 | r14 |
| Combining MACs a partition | 3 or 4, the count nearest 28,000 cells | 3 | r01 |
| Downdate time | fault flag to `fault_done` within 24,000 clocks, the second of two chains flagged together within the stated 43,224 | 19,936, and 39,870 for the second | r14 |
| Coverage | 90% of lines and branches | top 99.75% and 99.50%, partition 100% and 100% | r15b, r18a |
| Mutants caught | 85% of 30, 70% of 20 in control | top 96.7% (95.0%), partition 93.3% (100%) | r15b, r18a |
| Setup and hold per level | slack at least 0 at SS and FF, both modes | partition setup +23.4 ps at SS, hold +23.3 ps at SS and +11.1 ps at FF (met). Top setup -27.5 ps at SS on `out_tready` (a miss), hold +4.0 ps (met) | r18a, r15b |
| Flat timing, both levels | slack at least 0 at SS and FF | setup -13.7 ps at SS in `func` (a miss) and +491.5 ps in `shift`, hold 0.0 ps at SS and +0.8 ps at FF (met, without the 2 ps margin that the flow aims at) | r14a with r15b |
| Cells per level | synthesized at most 90,000 a partition and 81,000 at the top, ceilings 120,000 and 108,000 | partition 59,952 in sign-off's count, top 53,731 in Yosys's count (sign-off's size check passes at both) | r18a, r15b |
| Die area per level | outline goals of at most 27,282 um2 a partition and 131,625 um2 at the top | partition 27,281.6 um2 (149.472 x 182.52 um), top 131,624.74 um2 (355.32 x 370.44 um) | r18a, r14b |
| Starting utilization | 56% | partition 56.2%, spine 56.6% | r14 |
| Channels | plain, at most 12 um | 5.4 to 5.508 um, no logic cell in them | r14 |
| SLVT share | at most 28% of cells | partition 1.8%, top 1.6% | r18a, r14 |
| Hold buffers | under 10% of cell area | partition 6.19% (7,725), top 3.32% (4,445) | r18a, r14 |
| Flop skew | at most 100 ps across both levels | 133.8 ps at SS (a miss; 96.1 ps in r14) | r14a with r15b |
| Insertion delay | at most 595 ps | 585.1 ps at SS | r14a with r15b |
| H-tree tap spread | within 20 ps at SS | 2.2 ps | r14a with r15b |
| Clock-pin slew | at most 60 ps at TT (sign-off's limit) | top 2 register clock pins over, worst 67.8 ps (a miss; 12 pins and 70.8 ps in r14b); partition met, worst 33.4 ps | r15b, r18a |
| Static IR drop | 1% partition, 2% top, 3% a rail in all | partition 0.56% at sign-off (r18a); on r14: partition 0.36% (VDD) and 0.44% (VSS), top's own cells 0.76% and 0.78%, sum with the strap path between them 2.25% and 2.56% | r18a, r14 |
| Partial-sum hop | register to register, only wire and buffers | met at both levels | r14 |
| Port budgets | the specification's, per port group | partition met in both modes at SS, TT and FF. Top `out_tready` setup -27.5 ps at SS (a miss); `ld_valid` and `rx*_tvalid` met | r18a, r15b |

The specification's cell limits are twice the planned 60,000 a partition and 54,000 at the top, and 1.5 times for a
synthesized netlist. They were corrected after r14, whose size check at the top read the former 51,000. Timing,
power and drop rest on typical-only SRAM views (the top's also on the partition's abstract), so they are estimates.

## Status

The design is not signed off as a whole. The partition is: its run r18a (flow of commit 17cbbaa, whose route
stage keeps the first global route through its repair rounds, on the floorplan and tree of commit beae240)
ended its whole recorded sign-off run `SIGNOFF PASS` with 28 checks passing, at commit 0b288d4 (record
`runs/r18_closure.rst`). The top's figures still come from run r15b (RTL of commit ca20c73 and flow of commit
d4a6b61 with the tree stage of 8f50f30, built on r14a's abstract and GDS), whose whole recorded run ended
`SIGNOFF FAIL`, and flat timing comes from r14a with r15b (records `runs/r14_swaps_and_tree.rst` and
`runs/r15_closure.rst`, table in `runs/runs.rst`); no top stands on r18a yet. Two top trials on r16a's
abstract were given a sign-off pre-check of slack, clocks, electrical and routing: r17t (flow of 75e94c0)
missed setup by 5.3 ps on `out_tready`, the port window by 1.6 ps and the slew limit on eight cloned gates'
scan-enable pins, and r18t (flow of 530ba21, the output register at the north end and the scan controls
repaired after the tree) passed slack (+10.9 ps setup, +4.8 ps hold), clocks and electrical, with three
shorts left by its ECO router and its late spine tap at 685 ps, over the 595 ps insertion-delay target. Neither
trial is a run of record. The top on r18a's abstract (r18b) met setup (+10.8 ps), hold (+3.7 ps at FF), slew and
the clock checks at the same pre-check, with 27 violations left by its ECO router; it is not a run of record
either. `make sim` passes all twelve runs on the RTL of this commit (61.6 s in this session).

Closed:
- Specification, interface, review, bit-exact model and full-size RTL, frozen at 07e976b (later changes in
  `doc/plan.rst`, section RTL freeze, reviewed in `doc/design_review.rst`, rows P1 to P3).
- The top's port capture: `ld_valid` and `rx*_tvalid` into plain registers (r14b: -19.1 ps, flat -32.9 ps), with
  bench runs for the first clock after each reset, around `ld_ready`'s fall and under backpressure.
- Sign-off's size check at the top, with the corrected limits.
- Tap spread and insertion delay across both levels; LVS, equiv and placement at both levels.
- The co-simulation of the top's RTL against its netlist drives three faults through the ports, and fails on a copy
  with one downdate register inverted (`make checks-rtl-cosim-downdate-selftest`).
- The IR share check counts the path along the partitions' M5 straps (2.25% and 2.56% of 3% a rail, r14).
- The partition's RTL check: with register arrays mapped to flip-flops ahead of synthesis, sign-off's check
  passes 6 of 6 on the netlist that r16a is built from (`signoff run --only rtl`); its 'tool:' row is gone.
- Hand-off views by `make views`, with a plain SDC per level, mode and corner.
- The partition's sign-off: r18a `SIGNOFF PASS`, hold +23.3 ps at SS and +11.1 ps at FF, no pin over a slew
  limit, no router violation, DRC and LVS clean.

Open, each a row of `signoff/pending`:
- `ulc_top:slack`: setup -27.5 ps at SS from `out_tready` into the output data registers' load enables
  (r18t passes it at a pre-check).
- `ulc_top:electrical`: 8 slew pins on cloned clock gates' SE pins; `ulc_top:clocks`: 2 clock pins at 67.8 ps
  (r18t passes both at a pre-check).
- `ulc_top:routing`: two M7 spacings beside the H-tree; the ECO stage now guards the tree's wide wires while it
  routes (r17t passed routing at a pre-check; r18t's ECO left three shorts elsewhere).
- `flat_timing`: setup -13.7 ps at SS, and flop skew 133.8 ps against 100.
- The 'tool:' rows `ulc_top:rtl` and `ulc_top:ir`, each with its reduced case or stand-in, and `ulc_top:levels`,
  until a top of record stands on a partition GDS whose own run passed (r18a's).

Known weaknesses are in `doc/plan.rst`, section Known weaknesses.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` from `signoff run`
at every level counts as signed off. It also needs OpenROAD, Yosys (with its built-in `read_slang`), OpenSTA,
Verilator 5, Icarus Verilog, KLayout's Python module, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`, read in place.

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
| `make sim` | every run of the top-level testbench on the RTL (`make sim-cmac4`: the four-MAC build; `make sim-selftest`: the resets run seen to fail on two broken expectations) |
| `make part-place` | partition synthesis, floorplan, power grid and placement in `build/ulc_part/` |
| `make part-check-floorplan` | the placed partition against the floorplan and scan targets |
| `make top-place` | partition abstract, top synthesis, floorplan, power grid and placement in `build/ulc_top/` |
| `make part-cts part-route part-final` | the partition's clock tree, routing, fill, GDS and extracted views |
| `make part-swap` | the partition's timing repair by threshold-voltage swaps on its routed database, which moves no cell and changes no wire |
| `make part-eco top-eco` | timing repair on a routed level's parasitics, then routing of what changed (the top's final stage reads it; the partition's is outside its chain, since its routing did not converge) |
| `make top-cts top-route top-final` | the top's H-tree and spine trees, routing, fill and GDS |
| `make checks` | the project's checks of SLVT, hold buffers, floorplan, partial-sum hop, four-state simulation and IR shares |
| `make scan-shift` | the scan shift simulation of both levels' final netlists |
| `make flat-timing` | flat timing and clock figures across both levels from the sign-off runs' netlists and SPEF |
| `make checks-rtl-cosim` | the co-simulation of the top's RTL against a netlist (`COSIM_NETLIST`) on Verilator |
| `make checks-rtl-cosim-selftest` | the co-simulation seen to fail on a netlist with one load edge register inverted |
| `make checks-rtl-cosim-downdate-selftest` | the co-simulation seen to fail on a netlist with one downdate register inverted |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) into `build/views`, with a `MANIFEST` |
| `make signoff` | every level from RTL to GDS, both sign-off runs, then the checks above (hours, outside CI) |

`build/` is not committed. Each stage keeps a digest of its inputs and reruns only when their content changes.
