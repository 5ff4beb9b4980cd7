VIEWS_DIR := $(BUILD_DIR)/views
VIEWS := $(addprefix $(VIEWS_DIR)/$(DESIGN),.gds .lef _ss.lib _ss_min.lib _ff.lib _ff_min.lib .v .spef _func.sdc _shift.sdc)

.PHONY: views views-compare views-compare-bad views-margins views-boundary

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

# a static pattern, so that make never takes an early view for a corner of its own
$(foreach corner,ss ff,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib): $(VIEWS_DIR)/$(DESIGN)_%.lib: flow/views.tcl flow/setup.tcl constraints/func.sdc constraints/environment.sdc constraints/interface_func.sdc constraints/interface_shift.sdc $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW=$* $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

# the early view is written in its corner's session
$(VIEWS_DIR)/$(DESIGN)_%_min.lib: $(VIEWS_DIR)/$(DESIGN)_%.lib
	@test -f $@ || { echo "$@ is missing: remove $< and make it again"; exit 1; }

$(VIEWS_DIR)/$(DESIGN)_%.sdc: flow/views.tcl flow/setup.tcl constraints/%.sdc constraints/environment.sdc constraints/interface_func.sdc constraints/interface_shift.sdc $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@mkdir -p $(@D) $(LOG_DIR)
	VIEW=$* $(OPENROAD) flow/views.tcl > $(LOG_DIR)/views_$*.log 2>&1 || { tail -20 $(LOG_DIR)/views_$*.log; exit 1; }

# views against the block
# Each corner's block and Liberty views are timed alike, one session each, and every port's slack must
# agree within the tolerance. The LEF must carry the DEF's pins and the L.
COMPARE_DIR := $(BUILD_DIR)/views_compare
VIEWS_TOLERANCE ?= 5

$(COMPARE_DIR)/block_%.txt: scripts/compare_views.tcl flow/setup.tcl $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@mkdir -p $(@D) $(LOG_DIR)
	CORNER=$* SIDE=block VIEWS_DIR=$(VIEWS_DIR) COMPARE_DIR=$(COMPARE_DIR) $(OPENROAD) scripts/compare_views.tcl \
		> $(LOG_DIR)/compare_block_$*.log 2>&1 || { tail -20 $(LOG_DIR)/compare_block_$*.log; exit 1; }

$(COMPARE_DIR)/model_%.txt: scripts/compare_views.tcl $(COMPARE_DIR)/block_%.txt $(VIEWS_DIR)/$(DESIGN).lef \
		$(VIEWS_DIR)/$(DESIGN)_%.lib $(VIEWS_DIR)/$(DESIGN)_%_min.lib
	CORNER=$* SIDE=model VIEWS_DIR=$(VIEWS_DIR) COMPARE_DIR=$(COMPARE_DIR) $(OPENROAD) scripts/compare_views.tcl \
		> $(LOG_DIR)/compare_model_$*.log 2>&1 || { tail -20 $(LOG_DIR)/compare_model_$*.log; exit 1; }

views-compare: $(foreach corner,ss ff,$(COMPARE_DIR)/block_$(corner).txt $(COMPARE_DIR)/model_$(corner).txt) \
		$(VIEWS_DIR)/$(DESIGN).lef $(BUILD_DIR)/final.def scripts/compare_views.py
	@failed=0; \
	$(PYTHON_EXE) scripts/compare_views.py timing --tolerance $(VIEWS_TOLERANCE) \
		$(foreach corner,ss ff,$(corner):$(COMPARE_DIR)/block_$(corner).txt:$(COMPARE_DIR)/model_$(corner).txt) || failed=1; \
	$(PYTHON_EXE) scripts/compare_views.py layout --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(BUILD_DIR)/final.def || failed=1; \
	exit $$failed

# the comparison must reject a LEF with one pin moved, and the fast view taken for the slow one
views-compare-bad: $(VIEWS_DIR)/$(DESIGN).lef $(BUILD_DIR)/final.def $(COMPARE_DIR)/block_ss.txt $(COMPARE_DIR)/model_ff.txt \
		tests/cases/views_moved_pin.awk scripts/compare_views.py
	awk -f tests/cases/views_moved_pin.awk $(VIEWS_DIR)/$(DESIGN).lef > $(COMPARE_DIR)/moved_pin.lef
	@if $(PYTHON_EXE) scripts/compare_views.py layout --lef $(COMPARE_DIR)/moved_pin.lef --def $(BUILD_DIR)/final.def \
		> $(COMPARE_DIR)/moved_pin.txt; then echo "compare_views passed a LEF with a moved pin"; exit 1; fi
	@grep "^FAIL m_axis_tdata\[5\]" $(COMPARE_DIR)/moved_pin.txt
	@if $(PYTHON_EXE) scripts/compare_views.py timing --tolerance $(VIEWS_TOLERANCE) \
		ss:$(COMPARE_DIR)/block_ss.txt:$(COMPARE_DIR)/model_ff.txt > $(COMPARE_DIR)/swapped_corner.txt; then \
		echo "compare_views passed the FF view against the block at SS"; exit 1; fi
	@grep -m3 "^FAIL" $(COMPARE_DIR)/swapped_corner.txt
	@tail -1 $(COMPARE_DIR)/swapped_corner.txt
	@echo "moved pin and swapped corner rejected"

# worst slack at each group of ports under the block's own constraints, for the integration notes
$(COMPARE_DIR)/margins_%.txt: scripts/compare_views.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.spef
	@mkdir -p $(@D) $(LOG_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SIDE=margins COMPARE_DIR=$(COMPARE_DIR) VIEWS_DIR=$(VIEWS_DIR) \
		$(OPENROAD) scripts/compare_views.tcl > $(LOG_DIR)/margins_$*.log 2>&1 || { tail -20 $(LOG_DIR)/margins_$*.log; exit 1; }

views-margins: $(foreach mode,func shift,$(foreach corner,ss ff,$(COMPARE_DIR)/margins_$(mode)_$(corner).txt))
	@for file in $^; do echo "$$file"; cat $$file; done

# the Liberty models' figures at the boundary, by group of pins
views-boundary: $(foreach corner,ss ff,$(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(VIEWS_DIR)/$(DESIGN)_$(corner)_min.lib) \
		scripts/liberty_boundary.py
	$(PYTHON_EXE) scripts/liberty_boundary.py --views $(VIEWS_DIR) --design $(DESIGN)
