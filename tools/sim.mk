# ============================================================================
# sim.mk -- testbench runs in Verilator and in Poppy
# ============================================================================

VERILATOR_EXE ?= verilator
POPPY_EXE     ?= poppy
BENCH_JOBS    ?= 4

BENCH_TOP    := tm_slice_tb
BENCH_DIR    := $(BUILD)/bench
BENCH_CELLS  := $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_MODELS := $(wildcard tb/models/*.sv)
BENCH_FILES  := model/tm_ref_model.sv tb/tm_slice_tb.sv
BENCH_ALL    := $(BENCH_CELLS) $(ALL_RTL) $(BENCH_MODELS) $(BENCH_FILES)

# Run name and seed, as in design.json
BENCH_RUNS := uniform:1 single_queue:2 four_single:3 admission_pfc:4 \
              credits_watchdog:5 mgmt_load:6 errors:7 reset:8 reset_min:9 \
              latency:10 link_hazards:11 fill:12

# $(call bench_verdict,LOG): the run passes when its last own line is BENCH PASS.
# Poppy sums up repeated warnings after the bench has ended, so its warning
# lines are not the bench's own.
bench_verdict = grep -v -e '^- ' -e '^ *$$' -e '^poppy: warning:' $(1) | tail -1

# ============================================================================
# Verilator, two states
# ============================================================================

$(BENCH_DIR)/verilator/V$(BENCH_TOP): $(BENCH_ALL)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR_EXE) --binary --timing -j $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/verilator $(BENCH_ALL) \
	  > $(BENCH_DIR)/verilator.log 2>&1 || (grep %Error $(BENCH_DIR)/verilator.log; exit 1)

.PHONY: bench bench-4state
bench: $(BENCH_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $< +test=$$test +seed=$$seed +period_ns=1 > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$($(call bench_verdict,$$log)); \
	  printf '%-18s %6.2f s  %s\n' $$test $$(echo "$$end - $$start" | bc) "$$verdict"; \
	  grep FIGURE $$log | sed 's/^/                   /'; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then failed=1; fi; \
	done; \
	exit $$failed

# ============================================================================
# Poppy, four states
# ============================================================================

$(BENCH_DIR)/poppy.f: $(BENCH_ALL)
	mkdir -p $(BENCH_DIR)
	printf '%s\n' $(abspath $(BENCH_ALL)) > $@

bench-4state: $(BENCH_DIR)/poppy.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(BENCH_DIR)/$$test.4state.log; \
	  $(POPPY_EXE) sim -f $< --top $(BENCH_TOP) --seed $$seed +test=$$test +seed=$$seed +period_ns=1 \
	    > $$log 2>&1 || failed=1; \
	  verdict=$$($(call bench_verdict,$$log)); \
	  printf '%-18s %s\n' $$test "$$verdict"; \
	  if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then failed=1; fi; \
	done; \
	exit $$failed
