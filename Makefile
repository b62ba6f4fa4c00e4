# Shishi-ULC build and checks
SHELL := /bin/bash
.DEFAULT_GOAL := help
THREADS ?= 4
SIGNOFF_JOBS ?= 8

include $(sort $(wildcard mk/*.mk))

.PHONY: help ci ci-function ci-flow ci-early signoff-top signoff-part signoff

help:
	@echo "make ci         checks run on every landing (the README's test command)"
	@echo "make model      reference model self-checks and test vectors"
	@echo "make sim        top-level testbench, every run"
	@echo "make sim-cmac4  the testbench with four combining MACs"
	@echo "make signoff    every level from RTL to GDS, then the sign-off runs"

# sources, bench, mutants
ci-function:
	signoff run signoff/ulc_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-top
	signoff run signoff/ulc_part.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) --out build/signoff/ci-part

# partition flow through placement, with the floorplan and scan targets, and the ECO's drivers step
ci-flow: part-place part-check-floorplan eco-drivers-test

# constraints and taps, before routing
ci-early: part-place top-synth
	$(MAKE) top-abstract ABSTRACT_SOURCE=$(PART_DIR)/4_place.odb ABSTRACT_SPEF= ABSTRACT_CLOCK_TREE_BUILT=0
	signoff run signoff/ulc_part.toml --early build/ulc_part/4_place.odb -j $(SIGNOFF_JOBS) --out build/signoff/early-part
	signoff run signoff/ulc_top.toml --early build/ulc_top/1_synth.v -j $(SIGNOFF_JOBS) --out build/signoff/early-top

ci: ci-function sim-cmac4 ci-flow ci-early

# Sign-off: both levels from RTL to GDS, the sign-off runs, then the project's own checks, the scan
# shift simulation, flat timing and the top's co-simulation, which read the runs' netlists and
# parasitics. Run it with make -k, so that one failure leaves the rest to report.
signoff-part: part-final
	signoff run signoff/ulc_part.toml -j $(SIGNOFF_JOBS) --out build/signoff/ulc_part

signoff-top: top-final
	signoff run signoff/ulc_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/ulc_top

signoff: signoff-part signoff-top
	$(MAKE) -k checks scan-shift flat-timing checks-rtl-cosim COSIM_NETLIST=build/ulc_top/6_final.v
