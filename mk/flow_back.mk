# Partition back end: clock tree, routing and the final layout
# The tree stage runs on twelve threads.
PART_BACK_THREADS := 8
PART_SETUP_MARGIN_PS := 10
# Hold is repaired on placement estimates, which read up to 11 ps better than the extracted routed
# partition at FF and 33 ps at SS (run r14), and flat timing reads hold inside a block 4 to 6 ps worse.
PART_HOLD_MARGIN_PS := 20

.PHONY: part-cts part-route part-eco part-swap part-final

part_back_environment = $(part_environment) THREADS=$(PART_BACK_THREADS) \
  SIGNAL_LAYERS=$(PART_SIGNAL_LAYERS) CLOCK_LAYERS=$(PART_CLOCK_LAYERS) \
  SETUP_MARGIN=$(PART_SETUP_MARGIN_PS) HOLD_MARGIN=$(PART_HOLD_MARGIN_PS)
part_back_settings = $(PART_VT) $(PART_SIGNAL_LAYERS) $(PART_CLOCK_LAYERS) $(PART_SETUP_MARGIN_PS) $(PART_HOLD_MARGIN_PS) \
  $(PART_BACK_THREADS) $(flow_tools)

# clock tree and timing repair at both corners
$(PART_DIR)/5_cts.inputs: $(PART_DIR)/4_place.odb FORCE
	$(call content_stamp,$< flow/part_cts.tcl flow/scan_reorder.tcl flow/corners.tcl flow/setup.tcl flow/wire_rc.tcl $(part_sdc),$(part_back_settings))

$(PART_DIR)/5_cts.odb: $(PART_DIR)/5_cts.inputs
	@mkdir -p $(PART_DIR)/logs
	$(part_back_environment) openroad -exit -no_splash -threads $(PART_BACK_THREADS) flow/part_cts.tcl \
	  > $(PART_DIR)/logs/5_cts.log 2>&1 || { tail -20 $(PART_DIR)/logs/5_cts.log; exit 1; }
	@cat $(PART_DIR)/reports/5_cts.summary.rpt $(PART_DIR)/reports/5_cts.area.rpt

part-cts: $(PART_DIR)/5_cts.odb

# global and detailed routing
PART_LAYER_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.25 M5 0.25
# Detailed routing stops after this many passes and leaves what is left to the sign-off run. At 24 passes
# r20a's router stopped at 39 violations in one window by the east edge, still falling (99 at pass 17); the
# router ends on its own once none are left (r23b: none after its eighth pass).
PART_ROUTE_PASSES := 40
# Detailed routing took 22 to 26 GB on eight threads (run r22c), and its first four passes 2 hours. It runs
# on twelve, with no other stage beside it: the top waits for the routed partition's views.
PART_ROUTE_THREADS := 12
# Hold margin of the repair on the global routes' own parasitics, which read closer to the extracted
# partition than placement estimates: sign-off's bar for the partition is +5 ps.
PART_ROUTE_HOLD_MARGIN_PS := 10
part_route_settings = $(part_back_settings) $(PART_LAYER_ADJUSTMENTS) $(PART_ROUTE_PASSES) $(PART_ROUTE_THREADS) $(PART_ROUTE_HOLD_MARGIN_PS)

$(PART_DIR)/6_route.inputs: $(PART_DIR)/5_cts.odb FORCE
	$(call content_stamp,$< flow/part_route.tcl flow/corners.tcl flow/setup.tcl flow/wire_rc.tcl $(part_sdc),$(part_route_settings))

$(PART_DIR)/6_route.odb: $(PART_DIR)/6_route.inputs
	$(part_back_environment) THREADS=$(PART_ROUTE_THREADS) LAYER_ADJUSTMENTS="$(PART_LAYER_ADJUSTMENTS)" ROUTE_PASSES=$(PART_ROUTE_PASSES) \
	  ROUTE_HOLD_MARGIN=$(PART_ROUTE_HOLD_MARGIN_PS) \
	  openroad -exit -no_splash -threads $(PART_ROUTE_THREADS) flow/part_route.tcl \
	  > $(PART_DIR)/logs/6_route.log 2>&1 || { tail -20 $(PART_DIR)/logs/6_route.log; exit 1; }
	@cat $(PART_DIR)/reports/6_groute_repair.summary.rpt
	@grep "violations after detailed routing" $(PART_DIR)/logs/6_route.log

part-route: $(PART_DIR)/6_route.odb

# Timing repair by threshold-voltage swaps on the routed partition's extracted parasitics: no cell moves and
# no wire changes (flow/vt_swap.tcl).
PART_SWAP_SETUP_MARGIN_PS := 10
# Sign-off's bar for the partition is +5 ps of hold, and flat timing reads hold inside a block 4 to 6 ps worse.
PART_SWAP_HOLD_MARGIN_PS := 10
PART_SWAP_HOLD_SETUP_GUARD_PS := 40

$(PART_DIR)/6_swap.inputs: $(PART_DIR)/6_route.odb FORCE
	$(call content_stamp,$(PART_DIR)/6_route.odb flow/extract.tcl flow/vt_swap.tcl flow/corners.tcl flow/setup.tcl flow/wire_rc.tcl $(part_sdc),$(part_back_settings) $(PART_SWAP_SETUP_MARGIN_PS) $(PART_SWAP_HOLD_MARGIN_PS) $(PART_SWAP_HOLD_SETUP_GUARD_PS))

$(PART_DIR)/6_swap.odb: $(PART_DIR)/6_swap.inputs
	# the routed database's parasitics, extracted in a session of their own
	FLOW_HOME=$(FLOW_HOME) THREADS=$(PART_BACK_THREADS) ODB=$(PART_DIR)/6_route.odb SPEF=$(PART_DIR)/6_route.spef \
	  openroad -exit -no_splash -threads $(PART_BACK_THREADS) flow/extract.tcl \
	  > $(PART_DIR)/logs/6_route.extract.log 2>&1 || { tail -20 $(PART_DIR)/logs/6_route.extract.log; exit 1; }
	# the swaps chosen on the timing, then made in a session with the database alone
	$(part_back_environment) SWAP_PHASE=choose SWAP_SETUP_MARGIN=$(PART_SWAP_SETUP_MARGIN_PS) \
	  SWAP_HOLD_MARGIN=$(PART_SWAP_HOLD_MARGIN_PS) SWAP_HOLD_SETUP_GUARD=$(PART_SWAP_HOLD_SETUP_GUARD_PS) openroad -exit -no_splash -threads $(PART_BACK_THREADS) flow/vt_swap.tcl \
	  > $(PART_DIR)/logs/6_swap.log 2>&1 || { tail -20 $(PART_DIR)/logs/6_swap.log; exit 1; }
	$(part_back_environment) SWAP_PHASE=apply openroad -exit -no_splash -threads $(PART_BACK_THREADS) flow/vt_swap.tcl \
	  > $(PART_DIR)/logs/6_swap.apply.log 2>&1 || { tail -20 $(PART_DIR)/logs/6_swap.apply.log; exit 1; }
	@cat $(PART_DIR)/reports/6_swap.before.rpt $(PART_DIR)/reports/6_swap.summary.rpt
	@grep -h "^vt_swap:" $(PART_DIR)/logs/6_swap.log $(PART_DIR)/logs/6_swap.apply.log

part-swap: $(PART_DIR)/6_swap.odb

# The ECO's routing, one attempt a session (flow/eco_route.tcl): an attempt that stops on pins without
# access clears their nets and the next starts anew, at most five. $(1) is the environment, $(2) the level's
# folder and $(3) its threads.
define eco_route
	for attempt in 1 2 3 4 5; do \
	  if $(1) ECO_PHASE=route ECO_ROUTE_ATTEMPT=$$attempt openroad -exit -no_splash -threads $(3) flow/eco_route.tcl \
	    > $(2)/logs/6_eco.route_$$attempt.log 2>&1; then cat $(2)/logs/6_eco.route_$$attempt.log >> $(2)/logs/6_eco.log; exit 0; fi; \
	  cat $(2)/logs/6_eco.route_$$attempt.log >> $(2)/logs/6_eco.log; \
	  [ -s $(2)/6_eco.blocked ] || { tail -20 $(2)/logs/6_eco.route_$$attempt.log; exit 1; }; \
	  $(1) ECO_PHASE=unblock openroad -exit -no_splash -threads $(3) flow/eco_route.tcl >> $(2)/logs/6_eco.log 2>&1 || exit 1; \
	done; echo "eco: routing stopped in five attempts"; exit 1
endef

# Slew and hold repair on the swapped partition, with the routed wires' parasitics (the swaps change no wire),
# and routing of what it changed. Its router's first passes route only the nets that the stage cleared and
# leave every other wire alone. Setup is the swap stage's: the ECO's hold repair keeps setup at zero.
# The stage clears only the nets whose pins changed: on r15a's routed database, clearing every net of each
# cell behind a new buffer cleared 3,326 nets for 128 buffers, and the router did not converge (its second
# attempt stood at 15,683 violations at 40% of its first pass when the kernel ended it for memory, 23 GB at
# six threads). The global route is the full one, with the route stage's adjustments, and the untouched nets
# keep their guides: the incremental mode first routed the whole partition again on one thread for over
# 20 minutes. On r16a's routed database the stage added 5 cells and cleared 10 nets, yet its router stopped
# on a pin without access in each of three attempts (two pins, then one, then one in its third pass), read
# 962 violations after its first pass and 799 after its second (about 20 minutes a pass), and was stopped.
# On r20a's routed database the spread step padded 1,059 cells in two windows by the east edge, moved 736
# and cleared 1,237 nets, and the router stood at 6,298 violations after its fourth pass when the run was
# stopped (run r21a). The final stage does not read it.
PART_ECO_ROUTE_PASSES := 10
PART_ECO_SLEW_MARGIN := 10
PART_ECO_HOLD_MARGIN_PS := 10
PART_ECO_STEPS := design hold
PART_ECO_GLOBAL_ROUTE := full
# Windows for the ECO's spread step, {x0 y0 x1 y1 pattern sites} each (flow/spread.tcl).
PART_ECO_SPREAD :=

$(PART_DIR)/6_eco.inputs: $(PART_DIR)/6_swap.odb FORCE
	$(call content_stamp,$(PART_DIR)/6_swap.odb $(PART_DIR)/6_route.spef flow/eco.tcl flow/eco_drivers.tcl flow/spread.tcl flow/eco_setup.tcl flow/eco_route.tcl flow/corners.tcl flow/setup.tcl flow/wire_rc.tcl $(part_sdc),$(part_route_settings) $(PART_ECO_ROUTE_PASSES) $(PART_ECO_SLEW_MARGIN) $(PART_ECO_HOLD_MARGIN_PS) $(PART_ECO_STEPS) $(PART_ECO_GLOBAL_ROUTE) $(PART_ECO_SPREAD))

$(PART_DIR)/6_eco.odb: $(PART_DIR)/6_eco.inputs
	$(part_back_environment) LEVEL=part ECO_SOURCE=6_swap ECO_SPEF=$(PART_DIR)/6_route.spef ECO_STEPS="$(PART_ECO_STEPS)" ECO_SPREAD="$(PART_ECO_SPREAD)" \
	  ECO_GLOBAL_ROUTE=$(PART_ECO_GLOBAL_ROUTE) LAYER_ADJUSTMENTS="$(PART_LAYER_ADJUSTMENTS)" ROUTE_PASSES=$(PART_ECO_ROUTE_PASSES) ECO_SIGNAL_LAYERS=$(PART_SIGNAL_LAYERS) ECO_SETUP_MARGIN=0 \
	  ECO_SLEW_MARGIN=$(PART_ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(PART_ECO_HOLD_MARGIN_PS) \
	  openroad -exit -no_splash -threads $(PART_BACK_THREADS) flow/eco.tcl \
	  > $(PART_DIR)/logs/6_eco.log 2>&1 || { tail -20 $(PART_DIR)/logs/6_eco.log; exit 1; }
	$(call eco_route,$(part_back_environment) LEVEL=part ROUTE_PASSES=$(PART_ECO_ROUTE_PASSES),$(PART_DIR),$(PART_BACK_THREADS))
	@cat $(PART_DIR)/reports/6_eco.before.rpt $(PART_DIR)/reports/6_eco.summary.rpt
	@grep "^eco:" $(PART_DIR)/logs/6_eco.log

part-eco: $(PART_DIR)/6_eco.odb

# fill, final views, GDS and a picture
ASAP7 := $(FLOW_HOME)/platforms/asap7
part_gds_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(PART_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
  $(foreach macro,$(PART_MACROS),$(ASAP7)/lef/$(macro).lef)
part_gds_cells = $(foreach vt,$(PART_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds)

# The final stage reads the swap stage's database, since the routing ECO above does not converge on the
# partition (runs r12, r13, r15a and r16a).
PART_ROUTED_STAGE := 6_swap

$(PART_DIR)/6_final.inputs: $(PART_DIR)/$(PART_ROUTED_STAGE).odb FORCE
	$(call content_stamp,$< flow/part_final.tcl flow/part_gds.py flow/image.tcl flow/setup.tcl flow/wire_rc.tcl,$(part_back_settings))

$(PART_DIR)/6_final.odb: $(PART_DIR)/6_final.inputs
	$(part_back_environment) ROUTED_STAGE=$(PART_ROUTED_STAGE) openroad -exit -no_splash -threads $(PART_BACK_THREADS) flow/part_final.tcl \
	  > $(PART_DIR)/logs/6_final.log 2>&1 || { tail -20 $(PART_DIR)/logs/6_final.log; exit 1; }
	# The platform has no layout for the fakeram macros, so they stay black boxes in the GDS.
	$(PYTHON_EXE) flow/part_gds.py --def $(PART_DIR)/6_final.def --design $(PART) --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(part_gds_lefs) --gds $(part_gds_cells) --allow-empty 'fakeram.*' --out $(PART_DIR)/6_final.gds \
	  > $(PART_DIR)/logs/6_final.gds.log 2>&1 || { tail -20 $(PART_DIR)/logs/6_final.gds.log; exit 1; }
	$(part_back_environment) STAGE=6_final QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -threads $(PART_BACK_THREADS) flow/image.tcl > $(PART_DIR)/logs/6_final.image.log 2>&1 || { tail -20 $(PART_DIR)/logs/6_final.image.log; exit 1; }
	@cat $(PART_DIR)/reports/6_final.area.rpt

part-final: $(PART_DIR)/6_final.odb
