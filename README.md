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
| Coverage | 90% of lines and branches | top 99.75% and 99.50%, partition 100% and 100% | r15b, r24a |
| Mutants caught | 85% of 30, 70% of 20 in control | top 96.7% (95.0%), partition 93.3% (100%) | r15b, r24a |
| Setup and hold per level | slack at least 0 at SS and FF, both modes | partition setup +31.2 ps at SS, hold +32.8 ps at SS and +7.3 ps at FF; top setup +10.1 ps at SS, hold +14.9 ps at SS and +0.9 ps at FF (met) | r24a, r24t |
| Flat timing, both levels | slack at least 0 at SS and FF | setup +16.6 ps at SS in `func` and +453.6 ps in `shift`, hold +13.2 ps at SS and +3.7 ps at FF in both modes (met, with the 2 ps margin that the flow aims at) | r18a with r19b |
| Cells per level | synthesized at most 90,000 a partition and 81,000 at the top, ceilings 120,000 and 108,000 | partition 59,952 in sign-off's count, top 53,731 in Yosys's count (sign-off's size check passes at both) | r18a, r19b |
| Die area per level | outline goals of at most 27,282 um2 a partition and 131,625 um2 at the top | partition 27,281.6 um2 (149.472 x 182.52 um), top 131,624.74 um2 (355.32 x 370.44 um) | r18a, r19b |
| Starting utilization | 56% | partition 56.2%, spine 56.5% | r14, r19b |
| Channels | plain, at most 12 um | 5.4 to 5.508 um, no logic cell in them | r24t |
| SLVT share | at most 28% of cells | partition 2.0%, top 3.1% | r24a, r24t |
| Hold buffers | under 10% of cell area | partition 7.00% (6,284), top 1.38% (1,848) | r24a, r24t |
| Flop skew | at most 100 ps across both levels | 148.4 ps at SS (a miss; 96.1 ps in r14) | r18a with r19b |
| Insertion delay | at most 595 ps | 611.4 ps at SS (a miss; 540.1 ps in r14) | r18a with r19b |
| H-tree tap spread | within 20 ps at SS | 4.3 ps | r18a with r19b |
| Clock-pin slew | at most 60 ps at TT (sign-off's limit) | top met, worst 46.4 ps (its sign-off pre-check); partition met, worst 33.4 ps | r19b, r18a |
| Static IR drop | 1% partition, 2% top, 3% a rail in all | partition 0.56% at sign-off (r18a); top 3.83% and 4.39% at the partitions' nodes in sign-off's analysis, a fault of the analysis (r19b); the share check on r14: partition 0.36% (VDD) and 0.44% (VSS), top's own cells 0.76% and 0.78%, sum with the strap path 2.25% and 2.56% | r18a, r19b, r14 |
| Partial-sum hop | register to register, only wire and buffers | met at both levels | r24a, r24t |
| Port budgets | the specification's, per port group | met at both levels in both modes at SS, TT and FF | r18a, r19b |

The specification's cell limits are twice the planned 60,000 a partition and 54,000 at the top, and 1.5 times for a
synthesized netlist. They were corrected after r14, whose size check at the top read the former 51,000. Timing,
power and drop rest on typical-only SRAM views (the top's also on the partition's abstract), so they are estimates.

## Status

The RTL of this commit holds the ring reset and queued-kind change of commit dbc7b1f (`doc/plan.rst`, section
RTL freeze). `make sim` passed all twelve runs at commit 77a11c4 (48.1 s), and sign-off's bench check passed
16 of 16 on this RTL, where it fails three runs on the RTL before the change (record `runs/r20_ring_reset.rst`).

The change lies wholly in the spine, so it is signed off only with a signed-off top, and no signed-off top
holds it yet. The last layouts that finished sign-off are, for the partition, r24a at commit ecda235
(`SIGNOFF PASS`, 28 checks passed; figures in `runs/signoff.csv`), which holds no part of the change, and for
the top, r24t at commit ecda235, which holds it and ended its whole recorded sign-off run `SIGNOFF FAIL`:
electrical failed on one pin over the slew limit, 259 um from its driver (`ulc_top:electrical`), rtl and ir
stayed open on their 'tool:' rows, and the other 26 checks passed (setup +10.1 ps at SS, hold +0.9 ps at FF;
record `runs/r24_rebuild.rst`).

The top's ECO stage now puts repeaters on such a wire (commit 8523ee8). Both levels are being built again at
that commit (record `runs/r25_long_wires.rst`): the partition r25a read as r24a at every stage, and the top
r25t, on r25a's abstract, read as r24t up to routing; its ECO stage put two repeaters on each of the two wires
over 100 um that broke the slew limit. r25t's final stage and its sign-off run have not finished at this
commit. Flat timing, the IR share check, the hand-off views and the co-simulation have not been run on a top
that holds the change.

Closed:
- Specification, interface, review, bit-exact model and full-size RTL, frozen at 07e976b (later changes in
  `doc/plan.rst`, section RTL freeze, reviewed in `doc/design_review.rst`, rows P1 to P3).
- The ring reset and queued-kind faults in the RTL, each with a testbench check seen to fail on the RTL before
  the change (ring run, commit bdbe246; faults run, commit 381caad).
- The partial sum's upper clamp reached by the extremes run and no longer excluded from coverage; the
  handshakes run in sign-off's and CI's run list.
- The partition: r24a, `SIGNOFF PASS` at commit ecda235, scan shift passed (4 chains, 2,089 cycles). It holds
  no part of the RTL change, which lies in the spine.
- The top's floorplan check: no logic cell over a channel in r24t.
- The ECO stage's repair of pins over the slew limit on long routed wires, with its test (`make
  eco-drivers-test`, in CI).

Open, each a row of `signoff/pending` where it is sign-off's:
- `ulc_top:electrical`: in r24t, `u_final_add/word_data[69]_reg/D` at 411.3 ps at SS against the 320 ps slew
  limit, driven by one buffer 259 um away, which the ECO stage resized where the wire needed repeaters. The
  top with this RTL is not signed off until r25t, whose ECO stage puts repeaters there, passes a whole
  sign-off run.
- `flat_timing`: flop skew 148.4 ps against 100 and insertion delay 611.4 ps against 595 at SS (r18a with
  r19b). r24t's tree stage put the spine's core tap at 501.0 ps against its 474.1 ps target.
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
| `make part-eco top-eco` | timing repair on a routed level's parasitics, then routing of what changed: the top's first mends each pin over the slew limit on the extracted wires, with repeaters along a wire longer than 100 um and a stronger driver on a shorter one, then repairs slew, setup and hold, and its final stage reads it; the partition's, with an optional spread step, is outside its chain, since its routing did not converge |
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
