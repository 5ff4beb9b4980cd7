DESIGN := semeru_ssm
BUILD_DIR ?= build/flow
ARRAY_COLS ?= 2
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
# The placer, the tree builder and the routers give another layout at another thread count, so the
# count is fixed rather than taken from the machine. Releases are built at this count.
THREADS ?= 13
CPUS ?= 0-$(shell n=$$(nproc); echo $$(( (n < $(THREADS) ? n : $(THREADS)) - 1 )))

# outline side in um, fixed at RTL freeze
OUTLINE_WIDTH ?= 248.40
UTILIZATION ?= 0.46

CLOCK_PERIOD := 943

# last iteration of the detailed router
ROUTE_ITERATIONS ?= 64

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

libs = $(filter-out %FAKE.lib,$(foreach vt,$(1),$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_$(2)_nldm_*.lib*)))

export DESIGN BUILD_DIR ARRAY_COLS RTL_FILES THREADS OUTLINE_WIDTH UTILIZATION CLOCK_PERIOD PLATFORM_DIR ROUTE_ITERATIONS
export SYNTH_LIBS := $(call libs,LVT,SS)
export SS_LIBS := $(call libs,LVT SLVT,SS) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
export TT_LIBS := $(call libs,LVT SLVT,TT) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
export FF_LIBS := $(call libs,LVT SLVT,FF) $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
export MACRO_LIB := $(LIB_DIR)/fakeram_256x128.lib
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
export MACRO_LEF := $(LEF_DIR)/fakeram_256x128.lef

# regular Vt from the repair on the routed database on, for hold paths
# The buffers of that library are read in every stage, for the drivers of the constraints. Sign-off
# reads the 2021 simple cells at FF, so the later file of that corner is left out.
rvt_libs = $(filter-out $(LIB_DIR)/asap7sc7p5t_INVBUF_% %_250407.lib.gz,$(call libs,RVT,$(1)))
export SS_RVT_LIBS := $(call rvt_libs,SS)
export TT_RVT_LIBS := $(call rvt_libs,TT)
export FF_RVT_LIBS := $(call rvt_libs,FF)
export RVT_LEF := $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
export CELL_GDS := $(foreach vt,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

YOSYS ?= yosys
KLAYOUT ?= klayout
OPENROAD ?= taskset -c $(CPUS) openroad -no_init -no_splash -threads $(THREADS) -exit

STAGES := synth scan floorplan pdn global_place place cts global_route detailed_route eco finish
LOG_DIR := $(BUILD_DIR)/logs
STAMP_DIR := $(BUILD_DIR)/stamps

# stage inputs by content
synth_inputs := flow/synth.tcl $(RTL_FILES)
scan_inputs := flow/scan.tcl flow/setup.tcl $(BUILD_DIR)/synth.v
floorplan_inputs := flow/floorplan.tcl flow/setup.tcl $(BUILD_DIR)/scan.odb
pdn_inputs := flow/pdn.tcl flow/setup.tcl $(BUILD_DIR)/floorplan.odb
global_place_inputs := flow/global_place.tcl flow/scan_stitch.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(BUILD_DIR)/pdn.odb
place_inputs := flow/place.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(BUILD_DIR)/global_place.odb
cts_inputs := flow/cts.tcl flow/scan_reorder.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(BUILD_DIR)/place.odb
global_route_inputs := flow/global_route.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(BUILD_DIR)/cts.odb
detailed_route_inputs := flow/detailed_route.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(BUILD_DIR)/global_route.odb
final_inputs := flow/finish.tcl flow/rvt.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(BUILD_DIR)/eco.odb

# libraries, views and rules of the kit that the stages read
kit_inputs := $(SS_LIBS) $(TT_LIBS) $(FF_LIBS) $(MACRO_LIB) $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEF) \
	$(PLATFORM_DIR)/setRC.tcl $(PLATFORM_DIR)/liberty_suppressions.tcl
rvt_inputs := $(SS_RVT_LIBS) $(TT_RVT_LIBS) $(FF_RVT_LIBS) $(RVT_LEF) $(PLATFORM_DIR)/rcx_patterns.rules
$(foreach stage,scan floorplan pdn global_place place cts global_route detailed_route,$(eval $(stage)_inputs += $(kit_inputs)))
final_inputs += $(kit_inputs) $(rvt_inputs)

# settings and tool versions that change a stage's result
YOSYS_VERSION := $(shell $(YOSYS) -V 2>/dev/null)
OPENROAD_VERSION := $(shell openroad -version 2>/dev/null) $(shell sha256sum $$(command -v openroad) 2>/dev/null | cut -c1-16)
synth_settings := $(ARRAY_COLS) $(CLOCK_PERIOD) $(SYNTH_LIBS) $(DONT_USE) $(YOSYS_VERSION)
openroad_settings := $(THREADS) $(DONT_USE) $(OPENROAD_VERSION)
$(foreach stage,scan floorplan pdn global_place place cts global_route detailed_route final,$(eval $(stage)_settings += $(openroad_settings)))
floorplan_settings += $(OUTLINE_WIDTH) $(UTILIZATION)
detailed_route_settings += $(ROUTE_ITERATIONS)

$(STAMP_DIR)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs); echo '$($*_settings)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# each stage that runs is listed with its thread count and commit
BUILT_LIST := $(BUILD_DIR)/stages_built.txt
define note_built
	@echo "$(1) threads $(THREADS) commit $$(git rev-parse --short HEAD 2>/dev/null || echo none)$$(git status --porcelain 2>/dev/null | grep -q . && echo ' with local changes') $$(date -u +%Y-%m-%dT%H:%MZ)" >> $(BUILT_LIST)
endef

FORCE:

.PHONY: FORCE $(STAGES) gds picture signoff flow-ci check-floorplan check-floorplan-bad clean-flow

synth: $(BUILD_DIR)/synth.v
scan: $(BUILD_DIR)/scan.odb
floorplan: $(BUILD_DIR)/floorplan.odb
pdn: $(BUILD_DIR)/pdn.odb
global_place: $(BUILD_DIR)/global_place.odb
place: $(BUILD_DIR)/place.odb
cts: $(BUILD_DIR)/cts.odb
global_route: $(BUILD_DIR)/global_route.odb
detailed_route: $(BUILD_DIR)/detailed_route.odb
finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/synth.v: $(STAMP_DIR)/synth.hash
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(YOSYS) -c flow/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	$(call note_built,synth)
	@grep -A3 "Chip area" $(BUILD_DIR)/reports/synth_stat.txt | head -3

$(STAMP_DIR)/scan.hash: $(BUILD_DIR)/synth.v
$(STAMP_DIR)/floorplan.hash: $(BUILD_DIR)/scan.odb
$(STAMP_DIR)/pdn.hash: $(BUILD_DIR)/floorplan.odb
$(STAMP_DIR)/global_place.hash: $(BUILD_DIR)/pdn.odb
$(STAMP_DIR)/place.hash: $(BUILD_DIR)/global_place.odb
$(STAMP_DIR)/cts.hash: $(BUILD_DIR)/place.odb
$(STAMP_DIR)/global_route.hash: $(BUILD_DIR)/cts.odb
$(STAMP_DIR)/detailed_route.hash: $(BUILD_DIR)/global_route.odb
$(STAMP_DIR)/final.hash: $(BUILD_DIR)/eco.odb

$(BUILD_DIR)/%.odb: $(STAMP_DIR)/%.hash
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) flow/$*.tcl > $(LOG_DIR)/$*.log 2>&1 || { tail -30 $(LOG_DIR)/$*.log; exit 1; }
	$(call note_built,$*)

# final.def and final.v come with the database
$(BUILD_DIR)/final.odb: $(STAMP_DIR)/final.hash
	@mkdir -p $(LOG_DIR) $(BUILD_DIR)/reports
	$(OPENROAD) flow/finish.tcl > $(LOG_DIR)/finish.log 2>&1 || { tail -30 $(LOG_DIR)/finish.log; exit 1; }
	$(call note_built,finish)

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb

# the SRAM has no layout in the kit and stays an empty cell
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/stream_gds.py
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd design=$(DESIGN) -rd def_file=$< \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(RVT_LEF) $(MACRO_LEF)" \
		-rd cell_gds="$(CELL_GDS)" -rd allow_empty='fakeram_.*' -rd out=$@.tmp > $(LOG_DIR)/gds.log 2>&1 \
		|| { tail -20 $(LOG_DIR)/gds.log; exit 1; }
	mv $@.tmp $@

# layout picture of the README, committed under runs/
PYTHON_EXE ?= python3

picture: $(BUILD_DIR)/final.gds scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $(MACRO_LEF) runs/routed.png 800

CHECK_STAGE ?= global
CHECK_ODB ?= $(BUILD_DIR)/global_place.odb

check-floorplan: $(CHECK_ODB)
	ODB=$< STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan.log 2>&1 || { grep FAIL $(LOG_DIR)/check_floorplan.log; exit 1; }
	@tail -1 $(LOG_DIR)/check_floorplan.log

# the check must reject a floorplan that breaks its rules
check-floorplan-bad: $(BUILD_DIR)/floorplan.odb
	$(OPENROAD) tests/cases/bad_floorplan.tcl > $(LOG_DIR)/bad_floorplan.log 2>&1
	ODB=$(BUILD_DIR)/bad_floorplan.odb STAGE=floorplan $(OPENROAD) scripts/check_floorplan.tcl > $(LOG_DIR)/check_bad_floorplan.log 2>&1 || true
	@grep FAIL $(LOG_DIR)/check_bad_floorplan.log
	@grep -q "^check_floorplan: [1-9]" $(LOG_DIR)/check_bad_floorplan.log || { echo "check_floorplan did not reject the bad floorplan"; exit 1; }
	@echo "bad floorplan rejected"

flow-ci: $(BUILD_DIR)/global_place.odb check-floorplan check-floorplan-bad

# options of the sign-off command, such as --record or -j
SIGNOFF_ARGS ?=

# every step runs, and any failure fails the target at the end
# The floorplan and clock checks read the routed database before fill, whose cells would count as logic.
signoff: $(BUILD_DIR)/synth.v $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds
	@failed=0; \
	signoff run signoff/semeru_ssm.toml $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(BUILD_DIR)/final.v || failed=1; \
	$(MAKE) --no-print-directory bench-icarus-reset || failed=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(BUILD_DIR)/eco.odb CHECK_STAGE=placed || failed=1; \
	for corner in ss tt ff; do \
		SPEF=$(BUILD_DIR)/final.spef $(MAKE) --no-print-directory check-clocks CLOCKS_ODB=$(BUILD_DIR)/eco.odb CORNER=$$corner || failed=1; \
	done; \
	exit $$failed

clean-flow:
	rm -rf $(BUILD_DIR)

# checksums of every stage's result, for a release record and for comparing a rebuild with it
STAGE_RESULTS := synth.v $(addsuffix .odb,$(filter-out synth finish,$(STAGES))) final.odb final.def final.v final.spef final.gds
CHECKSUMS ?= runs/stage_checksums.txt

.PHONY: stage-checksums compare-checksums compare-checksums-bad

# scripts/result_checksum.py leaves out the SPEF's date line and the GDS time stamps
stage-checksums: scripts/result_checksum.py
	@{ echo "# written by make stage-checksums: sha256 of each stage's result, built at THREADS=$(THREADS), without the SPEF date and GDS time stamps"; \
	for result in $(STAGE_RESULTS); do \
		test -f $(BUILD_DIR)/$$result || { echo "$$result is missing"; exit 1; }; \
		sum=$$($(PYTHON_EXE) scripts/result_checksum.py $(BUILD_DIR)/$$result | cut -c1-64) || exit 1; \
		echo "$$sum $$result"; \
	done; } > $(BUILD_DIR)/stage_checksums.txt.tmp && mv $(BUILD_DIR)/stage_checksums.txt.tmp $(BUILD_DIR)/stage_checksums.txt
	@cat $(BUILD_DIR)/stage_checksums.txt

# the first stage whose result differs names where two builds part
compare-checksums: scripts/result_checksum.py
	@test -s $(CHECKSUMS) || { echo "no checksums in $(CHECKSUMS)"; exit 1; }
	@failed=0; while read -r sum result; do \
		case "$$sum" in ''|'#'*) continue ;; esac; \
		if [ ! -f $(BUILD_DIR)/$$result ]; then echo "MISSING $$result"; failed=1; \
		elif [ "$$($(PYTHON_EXE) scripts/result_checksum.py $(BUILD_DIR)/$$result | cut -c1-64)" = "$$sum" ]; then echo "same    $$result"; \
		else echo "DIFFERS $$result"; failed=1; fi; \
	done < $(CHECKSUMS); \
	[ $$failed = 0 ] && echo "every stage result equals $(CHECKSUMS)" || { echo "the build differs from $(CHECKSUMS)"; exit 1; }

# the comparison must reject a record that the build does not match
compare-checksums-bad:
	@if $(MAKE) --no-print-directory compare-checksums CHECKSUMS=tests/cases/bad_stage_checksums.txt; then \
		echo "compare-checksums accepted a wrong record"; exit 1; \
	else echo "wrong record rejected"; fi

# clock trees and Vt mix after the clock tree, and their rejection of a database without a tree
CLOCKS_ODB ?= $(BUILD_DIR)/cts.odb

CORNER ?= ss

check-clocks: $(CLOCKS_ODB)
	ODB=$< CORNER=$(CORNER) $(OPENROAD) scripts/check_clocks.tcl > $(LOG_DIR)/check_clocks_$(CORNER).log 2>&1 \
		|| { grep -e FAIL -e Error -e check_clocks $(LOG_DIR)/check_clocks_$(CORNER).log; exit 1; }
	@grep -e PASS -e check_clocks $(LOG_DIR)/check_clocks_$(CORNER).log

check-clocks-bad: $(BUILD_DIR)/place.odb
	@if ODB=$< $(OPENROAD) scripts/check_clocks.tcl > $(LOG_DIR)/check_clocks_bad.log 2>&1; then \
	  echo "check_clocks passed a database without a clock tree"; exit 1; \
	else grep FAIL $(LOG_DIR)/check_clocks_bad.log; echo "database without a clock tree rejected"; fi
include flow/eco.mk
include flow/views.mk
