# Shishi-ULC

Shishi-ULC is the uplink combiner of a 32T32R massive-MIMO radio unit. It combines the samples of the 32 receive
chains of one 100 MHz carrier into four MIMO layers, one subcarrier at a time, and corrects its own weights by a
rank-one downdate when a chain fails. It is built in ASAP7 at 1,105.92 MHz as a spine (`ulc_top`) around four
copies of one hardened partition (`ulc_part`), with 22 SRAMs on a 355.32 x 370.44 um die.

<img src="runs/ulc_top_route.png" width="360" alt="The routed top of run r25t: four partitions around the spine">

Documents: `doc/plan.rst` (specification), `doc/interface.rst`, `doc/design_review.rst`, `doc/integration.rst`.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Combining rate | clocks a subcarrier times `NUM_CMAC` at most 32.05 | 32 / 3 = 10.667 clocks a subcarrier over whole blocks, 32.00 | `make sim`, workload run, at this commit |
| Combining MACs a partition | 3 or 4, the count nearest 28,000 cells | 3 | r01 |
| Downdate time | fault flag to `fault_done` within 24,000 clocks, the second of two chains flagged together within the stated 43,224 | 19,936, and 39,870 for the second | r14 |
| Coverage | 90% of lines and branches | top 99.75% and 99.50%, partition 100% and 100% | r15b, r25a |
| Mutants caught | 85% of 30, 70% of 20 in control | top 96.7% (95.0%), partition 93.3% (100%) | r15b, r25a |
| Setup and hold per level | slack at least 0 at SS and FF, both modes | partition setup +31.2 ps at SS, hold +32.8 ps at SS and +7.3 ps at FF; top setup +10.7 ps at SS, hold +15.5 ps at SS and +0.9 ps at FF (met; the top's from its sign-off run's slack check) | r25a, r25t |
| Flat timing, both levels | slack at least 0 at SS and FF | setup +10.7 ps at SS in `func` and +505.4 ps in `shift`, hold +15.5 ps at SS and +0.9 ps at FF in both modes (met, under the 2 ps margin that the flow aims at, at FF) | r25a with r25t |
| Cells per level | synthesized at most 90,000 a partition and 81,000 at the top, ceilings 120,000 and 108,000 | partition 59,952 in sign-off's count, top 55,101 in the floorplan's count (sign-off's size check passes at both) | r25a, r25t |
| Die area per level | outline goals of at most 27,282 um2 a partition and 131,625 um2 at the top | partition 27,281.6 um2 (149.472 x 182.52 um), top 131,624.7 um2 (355.32 x 370.44 um) | r25a, r25t |
| Starting utilization | 56% | partition 56.2%, spine 57.4% | r14, r25t |
| Channels | plain, at most 12 um | 5.4 to 5.508 um, no logic cell in them | r25t |
| SLVT share | at most 28% of cells | partition 2.0%, top 3.1% | r25a, r25t |
| Hold buffers | under 10% of cell area | partition 7.00% (6,284), top 1.38% (1,848) | r25a, r25t |
| Flop skew | at most 100 ps across both levels | 151.4 ps at SS (a miss: the spine's registers reach 626.1 ps, the partitions' 568.8 ps) | r25a with r25t |
| Insertion delay | at most 595 ps | 626.1 ps at SS (a miss) | r25a with r25t |
| H-tree tap spread | within 20 ps at SS | 1.2 ps | r25a with r25t |
| Clock-pin slew | at most 60 ps at TT (sign-off's limit) | top met (sign-off's clocks check passed in r25t's run); partition met, worst 27.9 ps | r25t, r25a |
| Static IR drop | 1% partition, 2% top, 3% a rail in all | partition 0.56% at sign-off (r25a); top 3.83% and 4.39% at the partitions' nodes in sign-off's analysis, a fault of the analysis (r19b); the share check on r14: partition 0.36% (VDD) and 0.44% (VSS), top's own cells 0.76% and 0.78%, sum with the strap path 2.25% and 2.56% | r25a, r19b, r14 |
| Partial-sum hop | register to register, only wire and buffers | met at both levels | r25a, r25t |
| Port budgets | the specification's, per port group | met at both levels in both modes at SS, TT and FF (sign-off's slack checks), and in flat timing at SS and FF | r25a, r25t |

The specification's cell limits are twice the planned 60,000 a partition and 54,000 at the top, and 1.5 times for a
synthesized netlist. They were corrected after r14, whose size check at the top read the former 51,000. Timing,
power and drop rest on typical-only SRAM views (the top's also on the partition's abstract), so they are estimates.

## Status

The RTL of this commit holds the ring reset and queued-kind change of commit dbc7b1f (`doc/plan.rst`, section
RTL freeze). `make sim` passed all twelve runs at commit 77a11c4 (48.1 s), and sign-off's bench check passed
16 of 16 on this RTL, where it fails three runs on the RTL before the change (record `runs/r20_ring_reset.rst`).

The change lies wholly in the spine, so it is signed off only with a signed-off top, and no signed-off top
holds it yet. Both levels were built again at commit 8523ee8, whose top ECO stage puts repeaters on long
wires (record `runs/r25_long_wires.rst`):

- The partition r25a read as r24a at every stage, and its whole recorded sign-off run (from commit 8523ee8)
  ended `SIGNOFF PASS`, 28 checks passed, with r24a's figures (`runs/signoff.csv`). It holds no part of the
  RTL change.
- The top r25t, on r25a's abstract, holds the change. Its ECO stage put two repeaters on each of the two wires
  over 100 um that broke the slew limit, and it routed with 0 violations. Its whole recorded sign-off run
  (`signoff run signoff/ulc_top.toml -j 15 --record`, from commit 45da48f) had not ended at this commit. The 18
  checks that had ended all passed, among them electrical (worst slew 311.9 ps at SS against 320), slack
  (setup +10.7 ps at SS, hold +0.9 ps at FF), lvs, equiv, clocks and sdc; the others, bench, gatesim, drc, rtl
  and ir among them, had not ended, so the top is not signed off at this commit.
- Flat timing from both sign-off runs' netlists and parasitics: setup and hold met at SS and FF in both
  modes (hold +0.9 ps at FF), tap spread 1.2 ps met, flop skew 151.4 ps and insertion delay 626.1 ps at SS
  missed (row `flat_timing`). The hand-off views were built from r25a and r25t, and their SDC comparison
  passed in all eight sessions (`runs/views.rst`). The project's checks of SLVT, hold buffers, floorplan,
  partial-sum hop and four-state simulation passed on r25a and r25t, and so did scan shift (top: 21 chains,
  2,960 cycles).
- Not run on r25t: the IR share check, which reads the top's sign-off report, and the co-simulation on its
  final netlist.

The last top that finished a whole sign-off run is r24t at commit ecda235 (`SIGNOFF FAIL` on electrical;
record `runs/r24_rebuild.rst`).

Closed:
- Specification, interface, review, bit-exact model and full-size RTL, frozen at 07e976b (later changes in
  `doc/plan.rst`, section RTL freeze, reviewed in `doc/design_review.rst`, rows P1 to P3).
- The ring reset and queued-kind faults in the RTL, each with a testbench check seen to fail on the RTL before
  the change (ring run, commit bdbe246; faults run, commit 381caad).
- The partial sum's upper clamp reached by the extremes run and no longer excluded from coverage; the
  handshakes run in sign-off's and CI's run list.
- The partition: r25a, `SIGNOFF PASS` from commit 8523ee8 (r24a's layout built again), scan shift passed on
  r24a (4 chains, 2,089 cycles). It holds no part of the RTL change, which lies in the spine.
- The top's floorplan check: no logic cell over a channel in r25t.
- `ulc_top:electrical`: r25t's sign-off run passed electrical in both modes at every corner, and the row is
  gone from `signoff/pending`.
- The ECO stage's repair of pins over the slew limit on long routed wires, with its test (`make
  eco-drivers-test`, in CI).

Open, each a row of `signoff/pending` where it is sign-off's:
- The top r25t: its whole sign-off run had not ended at this commit.
- `flat_timing`: flop skew 151.4 ps against 100 and insertion delay 626.1 ps against 595 at SS (r25a with
  r25t). The spine's registers reach 626.1 ps, and r25t's tree stage put the spine's core tap at 501.0 ps
  against its 474.1 ps target.
- The 'tool:' rows `ulc_top:rtl` and `ulc_top:ir`, each with its reduced case or stand-in (the co-simulation;
  `make checks-ir`: 2.25% and 2.56% of 3% on r14).
- No release yet: `make signoff` has not been run from a clean checkout.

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
floorplan and scan check, the test of the ECO stage's drivers step, and `signoff run --early` on both levels.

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
| `make part-eco top-eco` | timing repair on a routed level's parasitics, then routing of what changed: the top's first mends each pin over the slew limit on the extracted wires, with repeaters along a wire longer than 100 um and a stronger driver on a shorter one, then repairs slew, setup and hold, and its final stage reads it; the partition's, with an optional spread step, is outside its chain and CI, since its routing did not converge; it last ran at commit 70a7ee3 (trial r21a) |
| `make top-cts top-route top-final` | the top's H-tree and spine trees, routing, fill and GDS |
| `make eco-drivers-test` | the ECO stage's drivers step on a small routed case: two repeaters on a 265 um wire bring its registers under the slew limit, and resizing alone is seen to fail |
| `make checks` | the project's checks of SLVT, hold buffers, floorplan, partial-sum hop, four-state simulation and IR shares |
| `make scan-shift` | the scan shift simulation of both levels' final netlists |
| `make flat-timing` | flat timing and clock figures across both levels from the sign-off runs' netlists and SPEF |
| `make checks-rtl-cosim` | the co-simulation of the top's RTL against a netlist (`COSIM_NETLIST`) on Verilator |
| `make checks-rtl-cosim-selftest` | the co-simulation seen to fail on a netlist with one load edge register inverted |
| `make checks-rtl-cosim-downdate-selftest` | the co-simulation seen to fail on a netlist with one downdate register inverted |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlists, SPEF, SDC) into `build/views`, with a `MANIFEST` |
| `make signoff` | every level from RTL to GDS, both sign-off runs, then the checks above (hours, outside CI) |

`build/` is not committed. Each stage keeps a digest of its inputs and reruns only when their content changes.
