# Top-level testbench on Verilator

SIM_RTL := rtl/ulc_pkg.sv $(filter-out rtl/ulc_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIM_BENCH := $(sort $(wildcard tb/models/*.sv)) tb/ulc_tb.sv
SIM_DEPS := $(SIM_RTL) $(SIM_BENCH) $(wildcard tb/*.svh) $(wildcard tests/cases/*.hex)
SIM_THREADS ?= 2
SIM_PERIOD_NS ?= 0.9042
SIM_RUNS := \
  "+test=workload" \
  "+test=backpressure +seed=1" \
  "+test=backpressure +seed=2" \
  "+test=load_swap" \
  "+test=ordering" \
  "+test=faults" \
  "+test=ring" \
  "+test=resets" \
  "+test=reset_length +verilator+rand+reset+2 +verilator+seed+7" \
  "+test=extremes" \
  "+test=arming" \
  "+test=handshakes +verilator+rand+reset+2 +verilator+seed+7"
SIM_CMAC4_RUNS := \
  "+test=workload" \
  "+test=backpressure +seed=1"

VERILATOR_FLAGS := --binary --timing -j $(SIM_THREADS) --top-module ulc_tb --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Itb

# $(1) folder, $(2) extra flags
define sim_build
	@mkdir -p $(1)
	verilator $(VERILATOR_FLAGS) $(2) -Mdir $(1)/obj -o ulc_tb $(SIM_RTL) $(SIM_BENCH) > $(1)/build.log 2>&1 \
	  || { tail -30 $(1)/build.log; exit 1; }
endef

# $(1) folder, $(2) runs
# Verilator prints its own report, lines starting with "- ", after the bench's last line.
define sim_runs
	@failed=0; total=0; \
	printf '%-58s %-5s %8s\n' run result seconds | tee $(1)/summary.txt; \
	for run in $(2); do \
	  name=$$(echo "$$run" | sed 's/+verilator+[^ ]*//g; s/^+//; s/ *+/,/g; s/ *$$//'); \
	  start=$$(date +%s.%N); \
	  $(1)/obj/ulc_tb $$run +period_ns=$(SIM_PERIOD_NS) > $(1)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if [ $$code -eq 0 ] && [ "$$(grep -v '^- ' $(1)/$$name.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' -e 'Assertion failed' $(1)/$$name.log; then \
	    result=pass; \
	  else \
	    result=FAIL; failed=1; \
	  fi; \
	  printf '%-58s %-5s %8.2f\n' "$$run" $$result $$seconds | tee -a $(1)/summary.txt; \
	  grep -h '^FIGURE' $(1)/$$name.log | sed 's/^/    /' | tee -a $(1)/summary.txt; \
	done; \
	printf '%-58s %-5s %8.2f\n' total "" $$total | tee -a $(1)/summary.txt; \
	exit $$failed
endef

# Each realignment check of the resets run must fail on its broken input: the lanes all past the tlast at
# the core reset (+break=straddle), and a bench that expects no lane to drop one more symbol (+break=realign).
SIM_SELFTESTS := \
  "+test=resets +break=straddle|dropped one more symbol after the core reset, expected" \
  "+test=resets +break=realign|BENCH FAIL .* output symbol"

.PHONY: sim sim-cmac4 sim-selftest

build/sim/obj/ulc_tb: $(SIM_DEPS)
	$(call sim_build,build/sim,)

build/sim-cmac4/obj/ulc_tb: $(SIM_DEPS)
	$(call sim_build,build/sim-cmac4,+define+ULC_NUM_CMAC=4)

sim: build/sim/obj/ulc_tb
	$(call sim_runs,build/sim,$(SIM_RUNS))

sim-cmac4: build/sim-cmac4/obj/ulc_tb
	$(call sim_runs,build/sim-cmac4,$(SIM_CMAC4_RUNS))

sim-selftest: build/sim/obj/ulc_tb
	@for entry in $(SIM_SELFTESTS); do \
	  run=$${entry%%|*}; text=$${entry#*|}; \
	  name=$$(echo "$$run" | sed 's/^+//; s/ *+/,/g'); \
	  build/sim/obj/ulc_tb $$run +period_ns=$(SIM_PERIOD_NS) > build/sim/$$name.log 2>&1; \
	  if [ "$$(grep -v '^- ' build/sim/$$name.log | tail -n 1)" = "BENCH PASS" ]; then \
	    echo "sim-selftest: $$run passed its broken input"; exit 1; \
	  fi; \
	  grep -q -- "$$text" build/sim/$$name.log \
	    || { echo "sim-selftest: $$run failed, but not on '$$text'"; exit 1; }; \
	  grep -m 1 -- "$$text" build/sim/$$name.log | sed 's/^/    /'; \
	  echo "sim-selftest: $$run fails on its broken input"; \
	done
