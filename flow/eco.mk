# timing repair on the routed database, ahead of finishing
ECO_HOLD_MARGIN ?= 5
export ECO_HOLD_MARGIN

# 1 lets the stage add and resize cells for what the Vt swaps leave, and route their nets again
ECO_ADD_CELLS ?= 0
export ECO_ADD_CELLS

eco_inputs := flow/eco.tcl flow/rvt.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(BUILD_DIR)/detailed_route.odb \
	$(kit_inputs) $(rvt_inputs)
eco_settings := $(ROUTE_ITERATIONS) $(ECO_HOLD_MARGIN) $(ECO_ADD_CELLS) $(openroad_settings)

.PHONY: eco

eco: $(BUILD_DIR)/eco.odb

$(STAMP_DIR)/eco.hash: $(BUILD_DIR)/detailed_route.odb
