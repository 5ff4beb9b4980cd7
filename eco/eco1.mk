# ECO 1, release 1.3: saturation flags on release 1.2's routed database
ECO_DIR := build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_BASE := $(sort $(wildcard rtl/*.v tb/*.v model/*.py tests/*.py tests/cases/*))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.txt

# the patched copy is made again only when a patch or a patched file changes
$(ECO_DIR)/stamps/src.hash: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_BASE) $(ECO_PATCHES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched.txt: $(ECO_DIR)/stamps/src.hash
	@rm -rf $(ECO_SRC).tmp && mkdir -p $(ECO_SRC).tmp
	@cp -r rtl tb model tests $(ECO_SRC).tmp/
	@for patch in $(ECO_PATCHES); do \
		patch -d $(ECO_SRC).tmp -p1 --no-backup-if-mismatch --forward --quiet < $$patch || { echo "$$patch does not apply"; exit 1; }; \
		echo "$$(sha256sum < $$patch | cut -c1-16) $$patch" >> $(ECO_SRC).tmp/patched.txt; \
	done
	@touch $(ECO_SRC).tmp/patched.txt
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).tmp $(ECO_SRC)
	@cat $@

# the ECO's flow, on release 1.2's routed database as make rebuilds it
# A stage whose routing ends on held nets runs again from its start with those nets added. The list
# is kept while it is newer than the stage's inputs, so an interrupted stage resumes at its last list.
ECO_FLOW := $(ECO_DIR)/flow
ECO_START := build/flow/final.odb
ECO_HOLD_MARGIN ?= 5
ECO_ENV := BUILD_DIR=$(ECO_FLOW) ECO_BUILD=$(ECO_FLOW) ECO_START=$(ECO_START) ECO_CONES=$(ECO_FLOW)/cones.txt \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
ECO_STAMPS := $(ECO_FLOW)/stamps
ECO_LOGS := $(ECO_FLOW)/logs

.PHONY: eco1 eco1-synth eco1-signoff

# the patched copy, synthesized by the release's script
eco1-synth: eco-src
	$(MAKE) --no-print-directory -f flow/Makefile BUILD_DIR=$(ECO_FLOW) \
		RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.v | tr '\n' ' ')" $(ECO_FLOW)/synth.v

eco1_cones_inputs = flow/eco1_cones.py build/flow/synth.v $(ECO_FLOW)/synth.v
eco1_patch_inputs = flow/eco1.tcl flow/eco_route.tcl flow/eco1_route.tcl flow/setup.tcl flow/rvt.tcl $(ECO_START) $(ECO_FLOW)/cones.txt \
	$(kit_inputs) $(rvt_inputs)
eco1_extract_inputs = flow/eco1_extract.tcl flow/setup.tcl $(ECO_FLOW)/eco1_patched.odb $(kit_inputs) $(rvt_inputs)
eco1_repair_inputs = flow/eco1_repair.tcl flow/eco_route.tcl flow/eco1_route.tcl flow/setup.tcl flow/rvt.tcl $(wildcard constraints/*.sdc) \
	$(ECO_FLOW)/eco1_patched.odb $(ECO_FLOW)/eco1_patched.spef $(kit_inputs) $(rvt_inputs)
eco1_settings := $(openroad_settings) $(ROUTE_ITERATIONS) $(ECO_HOLD_MARGIN)

$(ECO_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $($*_inputs); echo '$(eco1_settings) $($*_settings)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_FLOW)/synth.v: FORCE
	@test -f $(ECO_SRC)/patched.txt || { echo "make eco-src first"; exit 1; }

$(ECO_STAMPS)/eco1_cones.hash: $(ECO_FLOW)/synth.v
$(ECO_FLOW)/cones.txt: $(ECO_STAMPS)/eco1_cones.hash
	@mkdir -p $(ECO_LOGS)
	$(PYTHON_EXE) flow/eco1_cones.py --old build/flow/synth.v --new $(ECO_FLOW)/synth.v \
		--lef $(CELL_LEFS) $(MACRO_LEF) --out $@.tmp > $(ECO_LOGS)/eco1_cones.log 2>&1 || { tail -20 $(ECO_LOGS)/eco1_cones.log; exit 1; }
	mv $@.tmp $@
	@head -1 $(ECO_LOGS)/eco1_cones.log

$(ECO_STAMPS)/eco1_patch.hash: $(ECO_FLOW)/cones.txt
$(ECO_FLOW)/eco1_patched.odb: $(ECO_STAMPS)/eco1_patch.hash
	@mkdir -p $(ECO_LOGS) $(ECO_FLOW)/reports
	@[ $(ECO_FLOW)/eco1_route_extra.txt -nt $(ECO_STAMPS)/eco1_patch.hash ] || rm -f $(ECO_FLOW)/eco1_route_extra.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
		echo "$(ECO_ENV) $(OPENROAD) flow/eco1.tcl (attempt $$attempt)"; \
		$(ECO_ENV) $(OPENROAD) flow/eco1.tcl > $(ECO_LOGS)/eco1_patch_$$attempt.log 2>&1; status=$$?; \
		grep -e "^eco1:" -e "^eco_route:" $(ECO_LOGS)/eco1_patch_$$attempt.log; \
		[ $$status = 0 ] && exit 0; \
		[ $$status = 3 ] || { tail -30 $(ECO_LOGS)/eco1_patch_$$attempt.log; exit 1; }; \
	done; echo "eco1: routing not clean after 8 attempts"; exit 1

$(ECO_STAMPS)/eco1_extract.hash: $(ECO_FLOW)/eco1_patched.odb
$(ECO_FLOW)/eco1_patched.spef: $(ECO_STAMPS)/eco1_extract.hash
	$(ECO_ENV) ODB=$(ECO_FLOW)/eco1_patched.odb SPEF=$@ $(OPENROAD) flow/eco1_extract.tcl > $(ECO_LOGS)/eco1_extract.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/eco1_extract.log; exit 1; }

$(ECO_STAMPS)/eco1_repair.hash: $(ECO_FLOW)/eco1_patched.odb $(ECO_FLOW)/eco1_patched.spef
$(ECO_FLOW)/eco1_repaired.odb: $(ECO_STAMPS)/eco1_repair.hash
	@[ $(ECO_FLOW)/eco1_repair_route_extra.txt -nt $(ECO_STAMPS)/eco1_repair.hash ] || rm -f $(ECO_FLOW)/eco1_repair_route_extra.txt
	@for attempt in 1 2 3 4 5 6 7 8; do \
		echo "$(ECO_ENV) $(OPENROAD) flow/eco1_repair.tcl (attempt $$attempt)"; \
		$(ECO_ENV) $(OPENROAD) flow/eco1_repair.tcl > $(ECO_LOGS)/eco1_repair_$$attempt.log 2>&1; status=$$?; \
		grep -e "^eco1" -e "^eco_route:" $(ECO_LOGS)/eco1_repair_$$attempt.log; \
		[ $$status = 0 ] && exit 0; \
		[ $$status = 3 ] || { tail -30 $(ECO_LOGS)/eco1_repair_$$attempt.log; exit 1; }; \
	done; echo "eco1: routing not clean after 8 attempts"; exit 1

# markers of a fresh check: the release's own, then rounds that route the nets on new ones again
# Each round is a check session and a routing session; a routing session that ends on held nets runs
# again with them added, and the next round's check judges its result. The stage ends when a check
# finds no new marker, the same ones as the round before, or after ECO_CLEAN_ROUNDS rounds of
# routing, and the last check's markers are left to sign-off. The check of the whole die takes about
# 40 GB, so nothing else may run beside this stage or the baseline.
ECO_CLEAN_ROUNDS ?= 5
eco1_baseline_inputs = flow/eco1_clean.tcl flow/eco_route.tcl flow/setup.tcl $(ECO_START)
eco1_clean_inputs = flow/eco1_clean.tcl flow/eco_route.tcl flow/eco1_route.tcl flow/setup.tcl $(ECO_FLOW)/eco1_repaired.odb \
	$(ECO_FLOW)/eco1_baseline.txt
eco1_clean_settings = $(ECO_CLEAN_ROUNDS)

$(ECO_STAMPS)/eco1_baseline.hash: $(ECO_START)
$(ECO_FLOW)/eco1_baseline.txt: $(ECO_STAMPS)/eco1_baseline.hash
	@mkdir -p $(ECO_LOGS)
	$(ECO_ENV) ECO_CLEAN_MODE=baseline ECO_CLEAN_OUT=$@ $(OPENROAD) flow/eco1_clean.tcl > $(ECO_LOGS)/eco1_baseline.log 2>&1 \
		|| { tail -30 $(ECO_LOGS)/eco1_baseline.log; exit 1; }
	@grep "^eco1_clean:" $(ECO_LOGS)/eco1_baseline.log

$(ECO_STAMPS)/eco1_clean.hash: $(ECO_FLOW)/eco1_repaired.odb $(ECO_FLOW)/eco1_baseline.txt
$(ECO_FLOW)/eco.odb: $(ECO_STAMPS)/eco1_clean.hash
	@rm -f $(ECO_FLOW)/eco1_clean_*.odb $(ECO_FLOW)/eco1_clean_extra_*.txt $(ECO_FLOW)/eco1_clean_nets_*.txt \
		$(ECO_FLOW)/reports/eco1_clean_new_*.txt
	@input=$(ECO_FLOW)/eco1_repaired.odb; \
	clean="$(ECO_ENV) ECO_CLEAN_ROUNDS=$(ECO_CLEAN_ROUNDS) ECO_CLEAN_BASELINE=$(ECO_FLOW)/eco1_baseline.txt $(OPENROAD) flow/eco1_clean.tcl"; \
	for round in $$(seq 1 $$(($(ECO_CLEAN_ROUNDS) + 1))); do \
		log=$(ECO_LOGS)/eco1_clean_check_$$round.log; \
		echo "ECO_CLEAN_MODE=check ECO_CLEAN_ROUND=$$round ECO_CLEAN_IN=$$input $(OPENROAD) flow/eco1_clean.tcl"; \
		env ECO_CLEAN_MODE=check ECO_CLEAN_ROUND=$$round ECO_CLEAN_IN=$$input $$clean > $$log 2>&1; status=$$?; \
		grep -e "^eco1" $$log; \
		[ $$status = 0 ] && exit 0; \
		[ $$status = 4 ] || { tail -30 $$log; exit 1; }; \
		for attempt in 1 2 3 4 5; do \
			log=$(ECO_LOGS)/eco1_clean_route_$${round}_$$attempt.log; \
			echo "ECO_CLEAN_MODE=route ECO_CLEAN_ROUND=$$round ECO_CLEAN_IN=$$input $(OPENROAD) flow/eco1_clean.tcl (attempt $$attempt)"; \
			env ECO_CLEAN_MODE=route ECO_CLEAN_ROUND=$$round ECO_CLEAN_IN=$$input $$clean > $$log 2>&1; status=$$?; \
			grep -e "^eco1" -e "^eco_route:" $$log; \
			[ $$status = 3 ] || break; \
		done; \
		[ $$status = 0 ] || { tail -30 $$log; exit 1; }; \
		input=$(ECO_FLOW)/eco1_clean_$$round.odb; \
	done; echo "eco1_clean: no result after $$(($(ECO_CLEAN_ROUNDS) + 1)) rounds"; exit 1

# fill, netlist, DEF and parasitics by the release's finishing script
eco1_finish_inputs = flow/finish.tcl flow/rvt.tcl flow/setup.tcl $(wildcard constraints/*.sdc) $(ECO_FLOW)/eco.odb \
	$(kit_inputs) $(rvt_inputs)

$(ECO_STAMPS)/eco1_finish.hash: $(ECO_FLOW)/eco.odb
$(ECO_FLOW)/final.odb: $(ECO_STAMPS)/eco1_finish.hash
	BUILD_DIR=$(ECO_FLOW) $(OPENROAD) flow/finish.tcl > $(ECO_LOGS)/finish.log 2>&1 || { tail -30 $(ECO_LOGS)/finish.log; exit 1; }

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.odb

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def scripts/stream_gds.py
	$(KLAYOUT) -zz -r scripts/stream_gds.py -rd design=$(DESIGN) -rd def_file=$< \
		-rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(RVT_LEF) $(MACRO_LEF)" \
		-rd cell_gds="$(CELL_GDS)" -rd allow_empty='fakeram_.*' -rd out=$@.tmp > $(ECO_LOGS)/gds.log 2>&1 \
		|| { tail -20 $(ECO_LOGS)/gds.log; exit 1; }
	mv $@.tmp $@

eco1: eco1-synth
	$(MAKE) --no-print-directory $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds

# the ECO's sign-off and the project's own checks on its database and netlist
# The floorplan and clock checks read the repaired database before fill, as for the block.
eco1-signoff: eco1
	@failed=0; \
	signoff run signoff/semeru_ssm_eco1.toml $(SIGNOFF_ARGS) || failed=1; \
	$(MAKE) --no-print-directory scan-shift NETLIST=$(ECO_FLOW)/final.v SCAN_REPORT=$(ECO_FLOW)/reports/scan_chains.txt \
		SCAN_DIR=$(ECO_DIR)/scan_shift || failed=1; \
	$(MAKE) --no-print-directory bench-icarus-reset BENCH_DIR=$(ECO_DIR)/bench \
		BENCH_TB="$(ECO_SRC)/tb/semeru_ssm_tb.v $(ECO_SRC)/tb/sim_cells.v" BENCH_RTL="$$(ls $(ECO_SRC)/rtl/*.v | tr '\n' ' ')" || failed=1; \
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(ECO_FLOW)/eco.odb CHECK_STAGE=placed LOG_DIR=$(ECO_LOGS) || failed=1; \
	for corner in ss tt ff; do \
		SPEF=$(ECO_FLOW)/final.spef $(MAKE) --no-print-directory check-clocks CLOCKS_ODB=$(ECO_FLOW)/eco.odb CORNER=$$corner \
			LOG_DIR=$(ECO_LOGS) || failed=1; \
	done; \
	exit $$failed

# the release's twelve runs and the flag runs on the patched copy, each judged by its last line
ECO_BENCH_RUNS := $(BENCH_RUNS) test=flag_score test=flag_key test=flag_state test=flag_carry test=flag_out \
	test=flag_update test=flag_quiet test=flag_strobe test=flag_meet test=flag_core_reset test=flag_reg_reset

.PHONY: eco1-bench

eco1-bench: eco-src
	$(MAKE) --no-print-directory bench BENCH_DIR=$(ECO_DIR)/bench BENCH_RUNS="$(ECO_BENCH_RUNS)" \
		BENCH_TB="$(ECO_SRC)/tb/semeru_ssm_tb.v $(ECO_SRC)/tb/sim_cells.v" BENCH_RTL="$$(ls $(ECO_SRC)/rtl/*.v | tr '\n' ' ')"

# hand-off views of the ECO's database, by the release's scripts, and their comparison with the block
# The LEF must equal release 1.2's, since the ECO keeps pins, outline and supply straps.
ECO_VIEWS := $(ECO_FLOW)/views
ECO_COMPARE := $(ECO_FLOW)/views_compare

.PHONY: eco1-views eco1-views-compare

eco1-views: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds
	@mkdir -p $(ECO_VIEWS) $(ECO_LOGS)
	cp $(ECO_FLOW)/final.gds $(ECO_VIEWS)/$(DESIGN).gds
	cp $(ECO_FLOW)/final.v $(ECO_VIEWS)/$(DESIGN).v
	cp $(ECO_FLOW)/final.spef $(ECO_VIEWS)/$(DESIGN).spef
	@for view in lef ss ff func shift; do \
		echo "views.tcl VIEW=$$view"; \
		BUILD_DIR=$(ECO_FLOW) VIEW=$$view $(OPENROAD) flow/views.tcl > $(ECO_LOGS)/views_$$view.log 2>&1 \
			|| { tail -20 $(ECO_LOGS)/views_$$view.log; exit 1; }; \
	done

eco1-views-compare: eco1-views build/flow/views/$(DESIGN).lef
	@mkdir -p $(ECO_COMPARE)
	@for corner in ss ff; do for side in block model; do \
		BUILD_DIR=$(ECO_FLOW) CORNER=$$corner SIDE=$$side VIEWS_DIR=$(ECO_VIEWS) COMPARE_DIR=$(ECO_COMPARE) \
			$(OPENROAD) scripts/compare_views.tcl > $(ECO_LOGS)/compare_$${side}_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_LOGS)/compare_$${side}_$$corner.log; exit 1; }; \
	done; done
	@failed=0; \
	$(PYTHON_EXE) scripts/compare_views.py timing --tolerance $(VIEWS_TOLERANCE) \
		$(foreach corner,ss ff,$(corner):$(ECO_COMPARE)/block_$(corner).txt:$(ECO_COMPARE)/model_$(corner).txt) || failed=1; \
	$(PYTHON_EXE) scripts/compare_views.py layout --lef $(ECO_VIEWS)/$(DESIGN).lef --def $(ECO_FLOW)/final.def || failed=1; \
	if cmp -s $(ECO_VIEWS)/$(DESIGN).lef build/flow/views/$(DESIGN).lef; then echo "LEF equals release 1.2's"; \
	else echo "LEF differs from release 1.2's"; failed=1; fi; \
	exit $$failed
