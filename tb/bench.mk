BENCH_DIR := build/bench
BENCH_RTL = $(wildcard rtl/*.v)
BENCH_TB := tb/semeru_ssm_tb.v tb/sim_cells.v
BENCH_PERIOD := 0.943
BENCH_RUNS := test=workload test=stalls,seed=1 test=stalls,seed=2 test=stalls,seed=3 test=heads test=saturate \
	test=starve test=regs test=stats test=core_reset test=reg_reset test=tags \
	test=flag_score test=flag_key test=flag_state test=flag_carry test=flag_out test=flag_update test=flag_quiet test=flag_strobe test=flag_meet test=flag_core_reset test=flag_reg_reset \
	test=handoff_late test=paced test=core_reset_edge test=reg_reset_edge
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
	--top-module semeru_ssm_tb -j 4

.PHONY: bench bench-icarus-reset bench-negative bench-wrap bench-wrap-bad cases
.PRECIOUS: $(BENCH_DIR)/cols%/Vsemeru_ssm_tb

$(BENCH_DIR)/default/Vsemeru_ssm_tb: $(BENCH_TB) $(BENCH_RTL) tb/bench.mk
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) -Mdir $(@D) -o Vsemeru_ssm_tb $(BENCH_TB) $(BENCH_RTL) > $(@D)/build.log 2>&1 \
		|| (tail -40 $(@D)/build.log; exit 1)

# the bench sets no parameter, so a build for another array width instantiates the block from a copy
$(BENCH_DIR)/cols%/Vsemeru_ssm_tb: $(BENCH_TB) $(BENCH_RTL) tb/bench.mk
	@mkdir -p $(@D)
	sed 's/^    semeru_ssm dut (/    semeru_ssm #(.ARRAY_COLS($*)) dut (/' tb/semeru_ssm_tb.v > $(@D)/semeru_ssm_tb.v
	grep -q 'ARRAY_COLS($*)' $(@D)/semeru_ssm_tb.v
	$(BENCH_VERILATOR) -Mdir $(@D) -o Vsemeru_ssm_tb $(@D)/semeru_ssm_tb.v tb/sim_cells.v $(BENCH_RTL) \
		> $(@D)/build.log 2>&1 || (tail -40 $(@D)/build.log; exit 1)

# each run passes when its last line is BENCH PASS and nothing failed on the way
define bench_runs
	@mkdir -p $(BENCH_DIR)/$(1)/logs
	@passed=0; failed=0; start=$$(date +%s%N); \
	for run in $(BENCH_RUNS); do \
		log=$(BENCH_DIR)/$(1)/logs/$$(echo $$run | tr ',=' '__').log; \
		args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD)"; \
		begin=$$(date +%s%N); \
		timeout 300 $(BENCH_DIR)/$(1)/Vsemeru_ssm_tb $$args > $$log 2>&1; \
		seconds=$$(( ($$(date +%s%N) - begin) / 1000000 )); \
		last=$$(grep -v '^- ' $$log | grep -v '^\s*$$' | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
			passed=$$((passed + 1)); printf 'PASS  %-22s %6d ms  %s\n' $$run $$seconds "$$(grep '^run ' $$log)"; \
		else \
			failed=$$((failed + 1)); printf 'FAIL  %-22s %6d ms  %s\n' $$run $$seconds "$$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log || echo "$$last")"; \
		fi; \
	done; \
	echo "total $$(( ($$(date +%s%N) - start) / 1000000 )) ms"; \
	grep -h '^FIGURE' $(BENCH_DIR)/$(1)/logs/test_workload.log || true; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

bench: $(BENCH_DIR)/default/Vsemeru_ssm_tb
	$(call bench_runs,default)

# bench-cols2 and bench-cols4
bench-cols%: $(BENCH_DIR)/cols%/Vsemeru_ssm_tb
	$(call bench_runs,cols$*)

# four-state run: no control output is unknown after both resets
# (s_axis_tready, m_axis_tvalid, the AXI4-Lite readies and valids, scan_out)
bench-icarus-reset: $(BENCH_TB) $(BENCH_RTL)
	@mkdir -p $(BENCH_DIR)/icarus
	iverilog -g2012 -o $(BENCH_DIR)/icarus/semeru_ssm_tb.vvp -s semeru_ssm_tb $(BENCH_TB) $(BENCH_RTL)
	vvp -n $(BENCH_DIR)/icarus/semeru_ssm_tb.vvp +test=xreset +period_ns=$(BENCH_PERIOD) \
		> $(BENCH_DIR)/icarus/xreset.log 2>&1 || true
	@cat $(BENCH_DIR)/icarus/xreset.log
	@test "$$(grep -v -e '^\s*$$' -e 'finish called' $(BENCH_DIR)/icarus/xreset.log | tail -1)" = "BENCH PASS"

# Each negative run patches a copy of the RTL so that a read meets a pending write, and passes only
# if the assertion on that hazard fires. NEGATIVE_BREAK=no leaves the copy unpatched, which must fail.
NEGATIVE_CASES := score_order:score_hazard state_order:state_hazard
NEGATIVE_RUN := test=workload
NEGATIVE_BREAK := yes

bench-negative: $(BENCH_TB) $(BENCH_RTL)
	@failed=0; \
	for entry in $(NEGATIVE_CASES); do \
		name=$${entry%%:*}; hazard=$${entry##*:}; copy=$(BENCH_DIR)/negative/$$name; \
		rm -rf $$copy; mkdir -p $$copy; cp -r rtl $$copy/; \
		if [ "$(NEGATIVE_BREAK)" = yes ]; then patch -s -p1 -d $$copy < tests/cases/$$name.patch || exit 1; fi; \
		line=$$(grep -n "assert (!$$hazard);" $$copy/rtl/semeru_ssm.v | cut -d: -f1); \
		if [ -z "$$line" ]; then echo "no assertion on $$hazard in rtl/semeru_ssm.v"; exit 1; fi; \
		$(BENCH_VERILATOR) -Mdir $$copy/obj -o Vsemeru_ssm_tb $(BENCH_TB) $$copy/rtl/*.v > $$copy/build.log 2>&1 \
			|| { tail -40 $$copy/build.log; exit 1; }; \
		timeout 300 $$copy/obj/Vsemeru_ssm_tb +$$(echo $(NEGATIVE_RUN) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD) \
			> $$copy/run.log 2>&1; \
		if grep -q "semeru_ssm.v:$$line: Assertion failed" $$copy/run.log; then \
			echo "PASS  $$name: $$(grep -m1 'Assertion failed' $$copy/run.log)"; \
		else \
			failed=$$((failed + 1)); \
			echo "FAIL  $$name: assertion on $$hazard did not fire, run ends with: $$(grep -v '^- ' $$copy/run.log | tail -1)"; \
		fi; \
	done; \
	[ $$failed -eq 0 ]

# CHUNKS wraps after 65,536 chunks, about five hours of simulation, so this run stays out of CI
WRAP_LOG := $(BENCH_DIR)/default/logs/test_wrap.log

bench-wrap: $(BENCH_DIR)/default/Vsemeru_ssm_tb
	@mkdir -p $(@D) $(dir $(WRAP_LOG))
	$(BENCH_DIR)/default/Vsemeru_ssm_tb +test=wrap +period_ns=$(BENCH_PERIOD) 2>&1 | grep -v '^chunk ends' > $(WRAP_LOG)
	@grep -e '^statistics' -e '^run ' $(WRAP_LOG)
	@test "$$(grep -v '^- ' $(WRAP_LOG) | grep -v '^\s*$$' | tail -1)" = "BENCH PASS"

# two passes leave CHUNKS at 2, which the wrap run must reject
bench-wrap-bad: $(BENCH_DIR)/default/Vsemeru_ssm_tb
	@mkdir -p $(dir $(WRAP_LOG))
	$(BENCH_DIR)/default/Vsemeru_ssm_tb +test=wrap +passes=2 +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/default/logs/test_wrap_bad.log 2>&1 || true
	@grep 'BENCH FAIL CHUNKS 2, expected 1' $(BENCH_DIR)/default/logs/test_wrap_bad.log \
		|| { echo "the wrap run did not reject two passes"; exit 1; }

cases:
	python3 tests/gen_cases.py
