# Top-level back end: H-tree and local clock trees, routing, and the final layout
TOP_SIGNAL_LAYERS := M2-M7
# The clock layers bind the tree's trunk, bar and spurs (nets that drive no register) to M6 and M7.
TOP_CLOCK_LAYERS := M6-M7
TOP_SETUP_MARGIN_PS := 10
TOP_HOLD_MARGIN_PS := 10
# M6 and M7 keep their whole capacity: the lower partitions' ps_out_ pins face the die's south edge, so their
# 386 nets leave upward onto M6 between the partition's power via stacks, and a 0.25 reduction there
# overflowed 309 global-route edges (run record r08).
TOP_LAYER_ADJUSTMENTS := M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0 M7 0
# Detailed routing stops after this many passes and leaves what is left to the sign-off run.
TOP_ROUTE_PASSES := 10

.PHONY: top-cts top-route top-eco top-final

top_back_environment = $(top_environment) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN_PS) HOLD_MARGIN=$(TOP_HOLD_MARGIN_PS)
top_back_settings = $(top_settings) $(TOP_THREADS) $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS) $(TOP_SETUP_MARGIN_PS) $(TOP_HOLD_MARGIN_PS)

# H-tree, local trees balanced to the partitions' register arrival, repair at SS and FF
$(TOP_DIR)/5_cts.inputs: $(TOP_DIR)/4_place.odb FORCE
	$(call content_stamp,$< $(abstract_views) flow/top_cts.tcl flow/clock_groups.tcl flow/htree.tcl flow/scan_reorder.tcl flow/corners.tcl flow/top_kit.tcl flow/wire_rc.tcl $(top_sdc),$(top_back_settings))

$(TOP_DIR)/5_cts.odb: $(TOP_DIR)/5_cts.inputs
	@mkdir -p $(TOP_DIR)/logs
	$(top_back_environment) openroad -exit -no_splash -threads $(TOP_THREADS) flow/top_cts.tcl \
	  > $(TOP_DIR)/logs/5_cts.log 2>&1 || { tail -20 $(TOP_DIR)/logs/5_cts.log; exit 1; }
	@grep "^cts:\|^htree:" $(TOP_DIR)/logs/5_cts.log | tail -12
	@cat $(TOP_DIR)/reports/5_cts.summary.rpt

top-cts: $(TOP_DIR)/5_cts.odb

# global route with repair on its parasitics, then detailed route
top_route_settings = $(top_back_settings) $(TOP_LAYER_ADJUSTMENTS) $(TOP_ROUTE_PASSES)

$(TOP_DIR)/6_route.inputs: $(TOP_DIR)/5_cts.odb FORCE
	$(call content_stamp,$< $(abstract_views) flow/top_route.tcl flow/clock_groups.tcl flow/corners.tcl flow/top_kit.tcl flow/wire_rc.tcl $(top_sdc),$(top_route_settings))

$(TOP_DIR)/6_route.odb: $(TOP_DIR)/6_route.inputs
	$(top_back_environment) LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" ROUTE_PASSES=$(TOP_ROUTE_PASSES) \
	  openroad -exit -no_splash -threads $(TOP_THREADS) flow/top_route.tcl \
	  > $(TOP_DIR)/logs/6_route.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_route.log; exit 1; }
	@cat $(TOP_DIR)/reports/6_groute_repair.summary.rpt
	@grep "violations after detailed routing" $(TOP_DIR)/logs/6_route.log

top-route: $(TOP_DIR)/6_route.odb

# timing repair on the routed top's extracted parasitics, and routing of what it changed
# Bounding the changed nets below the H-tree's layers (M2-M5), against the router's reading of the tree's
# 0.16 um wires at the default width, made the incremental global route take up the clock port's net, and
# detailed routing stopped (DRT-0415, net clk already has routes) in a trial on r14's first routed top.
TOP_ECO_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
TOP_ECO_SETUP_MARGIN_PS := 10
# Flat timing must keep +2 ps of hold at SS and FF, and read +0.1 and +0.8 ps on r14 with a margin of 3.
TOP_ECO_HOLD_MARGIN_PS := 6
# Pins over the slew limit on the extracted wires first (flow/eco_drivers.tcl): repeaters along wires
# longer than the span, stronger drivers on shorter ones; then the repairs.
TOP_ECO_STEPS := drivers design setup hold
TOP_ECO_REPEATER_SPAN_UM := 100
TOP_ECO_REPEATER_CELL := BUFx12f_ASAP7_75t_L
$(TOP_DIR)/6_eco.inputs: $(TOP_DIR)/6_route.odb FORCE
	$(call content_stamp,$(TOP_DIR)/6_route.odb flow/extract.tcl $(abstract_views) flow/eco.tcl flow/eco_drivers.tcl flow/spread.tcl flow/eco_setup.tcl flow/eco_route.tcl flow/clock_groups.tcl flow/corners.tcl flow/top_kit.tcl flow/wire_rc.tcl $(top_sdc),$(top_route_settings) $(TOP_ECO_SIGNAL_LAYERS) $(TOP_ECO_SETUP_MARGIN_PS) $(TOP_ECO_HOLD_MARGIN_PS) $(TOP_ECO_STEPS) $(TOP_ECO_REPEATER_SPAN_UM) $(TOP_ECO_REPEATER_CELL))

$(TOP_DIR)/6_eco.odb: $(TOP_DIR)/6_eco.inputs
	# the routed database's parasitics, extracted in a session of their own
	FLOW_HOME=$(FLOW_HOME) THREADS=$(TOP_THREADS) ODB=$(TOP_DIR)/6_route.odb SPEF=$(TOP_DIR)/6_route.spef \
	  openroad -exit -no_splash -threads $(TOP_THREADS) flow/extract.tcl \
	  > $(TOP_DIR)/logs/6_route.extract.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_route.extract.log; exit 1; }
	$(top_back_environment) LEVEL=top ROUTE_PASSES=$(TOP_ROUTE_PASSES) ECO_SIGNAL_LAYERS=$(TOP_ECO_SIGNAL_LAYERS) ECO_STEPS="$(TOP_ECO_STEPS)" \
	  ECO_REPEATER_SPAN=$(TOP_ECO_REPEATER_SPAN_UM) ECO_REPEATER_CELL=$(TOP_ECO_REPEATER_CELL) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN_PS) openroad -exit -no_splash -threads $(TOP_THREADS) flow/eco.tcl \
	  > $(TOP_DIR)/logs/6_eco.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_eco.log; exit 1; }
	$(call eco_route,$(top_back_environment) LEVEL=top ROUTE_PASSES=$(TOP_ROUTE_PASSES),$(TOP_DIR),$(TOP_THREADS))
	@cat $(TOP_DIR)/reports/6_eco.before.rpt $(TOP_DIR)/reports/6_eco.summary.rpt
	@grep "^eco:" $(TOP_DIR)/logs/6_eco.log

top-eco: $(TOP_DIR)/6_eco.odb

# fill, final views, GDS and a picture
# The partition's GDS is merged while it exists, and until then the partition stays an empty cell.
PART_GDS := build/ulc_part/6_final.gds
top_gds_lefs = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(TOP_VT),$(ASAP7)/lef/asap7sc7p5t_28_$(vt:VT=)_1x_220121a.lef) \
  $(ASAP7)/lef/fakeram_256x64.lef $(ABSTRACT_DIR)/ulc_part.lef
top_gds_cells = $(foreach vt,$(TOP_VT),$(ASAP7)/gds/asap7sc7p5t_28_$(vt:VT=)_220121a.gds) $(wildcard $(PART_GDS))
top_gds_empty = $(if $(wildcard $(PART_GDS)),fakeram.*,fakeram.*|ulc_part)

# The final stage reads the ECO stage's database.
TOP_ROUTED_STAGE := 6_eco

$(TOP_DIR)/6_final.inputs: $(TOP_DIR)/$(TOP_ROUTED_STAGE).odb FORCE
	$(call content_stamp,$< $(wildcard $(PART_GDS)) flow/top_final.tcl flow/clock_groups.tcl flow/part_gds.py flow/setup.tcl,$(top_back_settings))

$(TOP_DIR)/6_final.odb: $(TOP_DIR)/6_final.inputs
	$(top_back_environment) DESIGN=$(TOP) ROUTED_STAGE=$(TOP_ROUTED_STAGE) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(TOP_THREADS) flow/top_final.tcl \
	  > $(TOP_DIR)/logs/6_final.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_final.log; exit 1; }
	# The platform has no layout for the fakeram macros, so they stay black boxes in the GDS.
	$(PYTHON_EXE) flow/part_gds.py --def $(TOP_DIR)/6_final.def --design $(TOP) --tech $(ASAP7)/KLayout/asap7.lyt \
	  --lef $(top_gds_lefs) --gds $(top_gds_cells) --allow-empty '$(top_gds_empty)' --out $(TOP_DIR)/6_final.gds \
	  > $(TOP_DIR)/logs/6_final.gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/6_final.gds.log; exit 1; }
	@cat $(TOP_DIR)/logs/6_final.gds.log $(TOP_DIR)/reports/6_final.area.rpt

top-final: $(TOP_DIR)/6_final.odb
