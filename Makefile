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
	@echo "make sim-cmac3  the testbench with three combining MACs"
	@echo "make signoff    every level from RTL to GDS, then the sign-off runs"

# sources, bench, mutants
ci-function:
	signoff run signoff/ulc_top.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) --out build/signoff/ci-top
	signoff run signoff/ulc_part.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/ci-part

ci: ci-function sim-cmac3 ci-flow ci-early
