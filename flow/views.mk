VIEWS_DIR := $(BUILD_DIR)/views
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ff.lib .v .spef _func.sdc _shift.sdc)

.PHONY: views

views: $(VIEWS)

$(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.odb

# copies of the finished layout
$(VIEWS_DIR)/$(DESIGN).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(VIEWS_DIR)/$(DESIGN).v: $(BUILD_DIR)/final.v
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

$(VIEWS_DIR)/$(DESIGN).spef: $(BUILD_DIR)/final.spef
	@mkdir -p $(@D)
	cp $< $@.tmp && mv $@.tmp $@

# written by OpenROAD, one session each
$(VIEWS_DIR)/$(DESIGN).lef: flow/views.tcl flow/setup.tcl $(BUILD_DIR)/final.odb
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW=lef $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_lef.log 2>&1 || { tail -20 $(LOG_DIR)/views_lef.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.lib: flow/views.tcl flow/setup.tcl constraints/func.sdc constraints/interface.sdc $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW=$* $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.sdc: flow/views.tcl flow/setup.tcl constraints/%.sdc constraints/interface.sdc $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW=$* $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }
