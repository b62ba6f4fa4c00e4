# Shishi-ULC

Shishi-ULC is the uplink combiner of a 32T32R massive-MIMO radio unit. It combines the samples of the 32 receive
chains of one 100 MHz carrier into four MIMO layers, one subcarrier at a time, and corrects its own weights by a
rank-one downdate when a chain fails. It is built in ASAP7 at 1,105.92 MHz as a spine (`ulc_top`) around four
copies of one hardened partition (`ulc_part`), with 22 SRAMs on a 355.32 x 370.44 um die.

<img src="runs/ulc_top_route.png" width="360" alt="The routed top of run r19b: four partitions around the spine">

Documents: `doc/plan.rst` (specification), `doc/interface.rst`, `doc/design_review.rst`, `doc/integration.rst`.

## Targets and results

| Item | Target | Measured | Run |
|---|---|---|---|
| Combining rate | clocks a subcarrier times `NUM_CMAC` at most 32.05 | 32 / 3 = 10.667 clocks a subcarrier over whole blocks, 32.00 | `make sim`, workload run, at this commit |
| Combining MACs a partition | 3 or 4, the count nearest 28,000 cells | 3 | r01 |
| Downdate time | fault flag to `fault_done` within 24,000 clocks, the second of two chains flagged together within the stated 43,224 | 19,936, and 39,870 for the second | r14 |
| Coverage | 90% of lines and branches | top 99.75% and 99.50%, partition 100% and 100% | r15b, r18a |
| Mutants caught | 85% of 30, 70% of 20 in control | top 96.7% (95.0%), partition 93.3% (100%) | r15b, r18a |
| Setup and hold per level | slack at least 0 at SS and FF, both modes | partition setup +23.4 ps at SS, hold +23.3 ps at SS and +11.1 ps at FF; top setup +16.6 ps at SS, hold +3.7 ps at FF (met) | r18a, r19b |
| Flat timing, both levels | slack at least 0 at SS and FF | setup +16.6 ps at SS in `func` and +453.6 ps in `shift`, hold +13.2 ps at SS and +3.7 ps at FF in both modes (met, with the 2 ps margin that the flow aims at) | r18a with r19b |
| Cells per level | synthesized at most 90,000 a partition and 81,000 at the top, ceilings 120,000 and 108,000 | partition 59,952 in sign-off's count, top 53,731 in Yosys's count (sign-off's size check passes at both) | r18a, r19b |
| Die area per level | outline goals of at most 27,282 um2 a partition and 131,625 um2 at the top | partition 27,281.6 um2 (149.472 x 182.52 um), top 131,624.74 um2 (355.32 x 370.44 um) | r18a, r19b |
| Starting utilization | 56% | partition 56.2%, spine 56.5% | r14, r19b |
| Channels | plain, at most 12 um | 5.4 to 5.508 um, no logic cell in them | r19b |
| SLVT share | at most 28% of cells | partition 1.8%, top 3.1% | r18a, r19b |
| Hold buffers | under 10% of cell area | partition 6.19% (7,725), top 2.67% (3,583) | r18a, r19b |
| Flop skew | at most 100 ps across both levels | 148.4 ps at SS (a miss; 96.1 ps in r14) | r18a with r19b |
| Insertion delay | at most 595 ps | 611.4 ps at SS (a miss; 540.1 ps in r14) | r18a with r19b |
| H-tree tap spread | within 20 ps at SS | 4.3 ps | r18a with r19b |
| Clock-pin slew | at most 60 ps at TT (sign-off's limit) | top met, worst 46.4 ps (its sign-off pre-check); partition met, worst 33.4 ps | r19b, r18a |
| Static IR drop | 1% partition, 2% top, 3% a rail in all | partition 0.56% at sign-off (r18a); top 3.83% and 4.39% at the partitions' nodes in sign-off's analysis, a fault of the analysis (r19b); the share check on r14: partition 0.36% (VDD) and 0.44% (VSS), top's own cells 0.76% and 0.78%, sum with the strap path 2.25% and 2.56% | r18a, r19b, r14 |
| Partial-sum hop | register to register, only wire and buffers | met at both levels | r18a, r19b |
| Port budgets | the specification's, per port group | met at both levels in both modes at SS, TT and FF | r18a, r19b |

The specification's cell limits are twice the planned 60,000 a partition and 54,000 at the top, and 1.5 times for a
synthesized netlist. They were corrected after r14, whose size check at the top read the former 51,000. Timing,
power and drop rest on typical-only SRAM views (the top's also on the partition's abstract), so they are estimates.

## Status

Figures come from the partition's run r18a (`SIGNOFF PASS`, 28 checks passed, at commit 0b288d4; record
`runs/r18_closure.rst`) and the top's run r19b (flow of commit aa8b044 on r18a's abstract and GDS; record
`runs/r19_closure.rst`, table in `runs/runs.rst`). r19b's whole recorded sign-off run was started at commit
a4d870d and had not finished at this commit: 23 checks passed, `ir` open on its 'tool:' row, and drc, rtl and
mutants still running when the session ended, which stopped it: there is no verdict yet, the run is to be made
again, and `runs/signoff.csv` holds r18a's recorded figures. Flat
timing, the project's checks, the scan shift simulation, the co-simulation and the hand-off views
(`runs/views.rst`) ran on r18a and r19b. `make sim` last passed all twelve runs at commit 504526c, whose RTL
this commit keeps; sign-off's bench check passed 15 of 15 in r19b's run.

Closed:
- Specification, interface, review, bit-exact model and full-size RTL, frozen at 07e976b (later changes in
  `doc/plan.rst`, section RTL freeze, reviewed in `doc/design_review.rst`, rows P1 to P3).
- Both levels' timing at sign-off: partition setup +23.4 ps, hold +23.3/+11.1 ps at SS/FF (r18a); top setup
  +16.6 ps, hold +3.7 ps at FF, port window and clock-pin slew met (r19b).
- Flat timing's setup and hold across both levels in both modes, with both partition orientations: setup
  +16.6 ps at SS, hold +13.2 ps at SS and +3.7 ps at FF; tap spread 4.3 ps.
- The top's electrical, clocks, routing, LVS, equiv, gatesim and coverage checks (r19b), and the partition's
  whole run (r18a).
- The co-simulation of the top's RTL against r19b's netlist (its selftest, failing on a copy with one downdate
  register inverted, last ran on r14b's netlist); the scan shift simulation of both final netlists.
- Hand-off views by `make views` from r18a and r19b, with a plain SDC per level, mode and corner that times
  within 0.001 ps of the project's constraints.

Open, each a row of `signoff/pending` where it is sign-off's:
- The top's verdict: r19b's DRC, RTL check, mutants and levels had not reported at this commit.
- `flat_timing`: flop skew 148.4 ps against 100 and insertion delay 611.4 ps against 595 at SS. The latest
  spine registers stand over 40 um from their clock leaf behind a buffer of their own, under the core tap's
  group chain; the early tap is 30 ps ahead by design; the partition's own registers spread over 80.5 ps.
- The 'tool:' rows `ulc_top:rtl` and `ulc_top:ir`, each with its reduced case or stand-in (the co-simulation;
  `make checks-ir`: 2.25% and 2.56% of 3% on r14, not yet run on r19b, whose run's report it reads).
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
