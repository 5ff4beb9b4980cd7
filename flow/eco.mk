# timing repair on the routed database, ahead of finishing
ECO_HOLD_MARGIN ?= 5
export ECO_HOLD_MARGIN

eco_inputs := flow/eco.tcl flow/rvt.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(BUILD_DIR)/detailed_route.odb
eco_settings := $(ROUTE_ITERATIONS) $(ECO_HOLD_MARGIN)

.PHONY: eco

eco: $(BUILD_DIR)/eco.odb

$(STAMP_DIR)/eco.hash: $(BUILD_DIR)/detailed_route.odb
