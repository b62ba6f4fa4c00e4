# Test of the ECO stage's drivers step on a small routed case: with the flow's span the long wire gets two
# repeaters and every register input ends under the slew limit; with a span longer than the wire, where the
# step can only resize the driver, the check must fail on the far registers.
ECO_TEST_DIR := build/tests/eco_drivers
ECO_TEST_CASE := tests/cases/eco_drivers
eco_test_session = FLOW_HOME=$(FLOW_HOME) CASE=$(ECO_TEST_CASE) OUT=$(1) PHASE=$(2) SPAN=$(3) CELL=$(TOP_ECO_REPEATER_CELL) \
  REPEATERS=$(4) openroad -exit -no_splash -threads 1 flow/tests/eco_drivers.tcl >> $(1)/test.log 2>&1
eco_test_extract = FLOW_HOME=$(FLOW_HOME) THREADS=1 ODB=$(1)/$(2).odb SPEF=$(1)/$(2).spef \
  openroad -exit -no_splash -threads 1 flow/extract.tcl >> $(1)/test.log 2>&1
# $(1) folder, $(2) span, $(3) repeaters expected
define eco_test_run
rm -rf $(1) && mkdir -p $(1) && \
  $(call eco_test_session,$(1),route,$(2),$(3)) && $(call eco_test_extract,$(1),routed) && \
  $(call eco_test_session,$(1),repair,$(2),$(3)) && $(call eco_test_session,$(1),reroute,$(2),$(3)) && \
  $(call eco_test_extract,$(1),rerouted) && $(call eco_test_session,$(1),check,$(2),$(3))
endef

.PHONY: eco-drivers-test eco-drivers-test-span eco-drivers-test-resize-only

eco-drivers-test-span:
	@$(call eco_test_run,$(ECO_TEST_DIR)/span,$(TOP_ECO_REPEATER_SPAN_UM),2) \
	  || { tail -30 $(ECO_TEST_DIR)/span/test.log; echo "eco-drivers-test: FAIL"; exit 1; }
	@grep "^eco drivers test\|^eco: " $(ECO_TEST_DIR)/span/test.log

eco-drivers-test-resize-only:
	@if $(call eco_test_run,$(ECO_TEST_DIR)/resize_only,1000,0); then \
	  echo "eco-drivers-test: the check passed with resizing alone"; exit 1; fi
	@grep -q "eco drivers test: FAIL, far_load.* over the limit" $(ECO_TEST_DIR)/resize_only/test.log \
	  || { tail -30 $(ECO_TEST_DIR)/resize_only/test.log; echo "eco-drivers-test: resizing alone failed, but not on the far registers"; exit 1; }
	@grep "^eco drivers test" $(ECO_TEST_DIR)/resize_only/test.log

eco-drivers-test: eco-drivers-test-span eco-drivers-test-resize-only
	@echo "eco-drivers-test: PASS"
