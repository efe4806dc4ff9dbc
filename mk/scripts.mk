# ============================================================================
# scripts.mk -- reset, scan, clock, flat timing and budget checks
# ============================================================================

include tools/scripts.mk

SCRIPT_OUT    := $(BUILD)/scripts
SELFTEST_DIR  := $(SCRIPT_OUT)/selftest

# Finished levels from the layout flow
script_results = $(BUILD)/$(1)/results/asap7/$(1)/base
PART_NETLIST  ?= $(call script_results,tm_partition)/6_final.v
PART_SPEF     ?= $(call script_results,tm_partition)/6_final.spef
SLICE_RESULTS := $(BUILD)/tm_slice/results/asap7/tm_slice/eco
SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SLICE_SPEF    ?= $(SLICE_RESULTS)/6_final.spef
PART_SDC      ?= constraints/tm_partition.sdc
PART_COPIES   := u_part0 u_part1 u_part2 u_part3

.PHONY: reset-xcheck reset-xcheck-tm_partition reset-xcheck-tm_slice \
        scan-shift-tm_partition scan-shift-tm_slice clock-tree flat-timing \
        port-budgets scripts-selftest

# ============================================================================
# Cell models
# ============================================================================

# The kit models only the RVT cells. The LVT and SLVT cells have the same
# function, so run-time copies are renamed for them.
KIT_SIM_CELLS := $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SIM_VT_CELLS  := $(foreach vt,L SL,$(patsubst %.v,$(SCRIPT_OUT)/cells/%_$(vt).v,$(notdir $(KIT_SIM_CELLS))))
SIM_CELLS     := $(KIT_SIM_CELLS) $(SIM_VT_CELLS)
SIM_MODELS    := $(wildcard tb/models/*.sv)

$(SCRIPT_OUT)/cells/%_L.v: $(KIT_DIR)/verilog/stdcell/%.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SCRIPT_OUT)/cells/%_SL.v: $(KIT_DIR)/verilog/stdcell/%.v
	mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# $(call script_sim,NAME,TOP,FILES,PLUSARGS,PASS_LINE)
define script_sim
	mkdir -p $(SCRIPT_OUT)
	printf '%s\n' $(3) > $(SCRIPT_OUT)/$(1).f
	$(call run_script_sim,$(SCRIPT_OUT)/$(1).f,$(2),$(SCRIPT_OUT)/$(1).log,$(4)); \
	  status=$$?; grep -E '^(XCHECK|SCAN|RESET|ERROR)' $(SCRIPT_OUT)/$(1).log; \
	  grep -q '^$(5)' $(SCRIPT_OUT)/$(1).log && [ $$status -eq 0 ]
endef

# ============================================================================
# Four-state reset check
# ============================================================================

XCHECK_BENCH := scripts/reset_xcheck/tm_reset_xcheck_tb.sv
XCHECK_ARGS  ?=
XCHECK_RTL   := rtl/tm_pkg.sv rtl/tm_ecc_pkg.sv rtl/tm_clock_gate.sv $(SLICE_RTL)

reset-xcheck: $(XCHECK_BENCH)
	$(call script_sim,reset_rtl,tm_reset_xcheck_tb,$(KIT_SIM_CELLS) $(ALL_RTL) $(SIM_MODELS) $<,$(XCHECK_ARGS),RESET XCHECK PASS)

# Partition netlist inside the slice RTL
reset-xcheck-tm_partition: $(XCHECK_BENCH) $(SIM_VT_CELLS) $(PART_NETLIST)
	$(call script_sim,reset_tm_partition,tm_reset_xcheck_tb,$(SIM_CELLS) $(XCHECK_RTL) $(SIM_MODELS) $(PART_NETLIST) $<,$(XCHECK_ARGS),RESET XCHECK PASS)

reset-xcheck-tm_slice: $(XCHECK_BENCH) $(SIM_VT_CELLS) $(SLICE_NETLIST) $(PART_NETLIST)
	$(call script_sim,reset_tm_slice,tm_reset_xcheck_tb,$(SIM_CELLS) rtl/tm_pkg.sv $(SIM_MODELS) $(SLICE_NETLIST) $(PART_NETLIST) $<,$(XCHECK_ARGS),RESET XCHECK PASS)

# ============================================================================
# Scan shift through every chain
# ============================================================================

SCAN_CHECK := scripts/scan_shift/tm_scan_check.sv
scan_flops  = $(shell grep -cE '^\s*SDFH' $(1))

scan-shift-tm_partition: scripts/scan_shift/tm_partition_scan_tb.sv $(SCAN_CHECK) $(SIM_VT_CELLS) $(PART_NETLIST)
	$(call script_sim,scan_tm_partition,tm_partition_scan_tb,$(SIM_CELLS) rtl/tm_pkg.sv $(SIM_MODELS) $(PART_NETLIST) $(SCAN_CHECK) $<,+scan_flops=$(call scan_flops,$(PART_NETLIST)),SCAN SHIFT PASS)

scan-shift-tm_slice: scripts/scan_shift/tm_slice_scan_tb.sv $(SCAN_CHECK) $(SIM_VT_CELLS) $(SLICE_NETLIST) $(PART_NETLIST)
	$(call script_sim,scan_tm_slice,tm_slice_scan_tb,$(SIM_CELLS) rtl/tm_pkg.sv $(SIM_MODELS) $(SLICE_NETLIST) $(PART_NETLIST) $(SCAN_CHECK) $<,+scan_flops=$$(( $(call scan_flops,$(SLICE_NETLIST)) + 4 * $(call scan_flops,$(PART_NETLIST)) )),SCAN SHIFT PASS)

# ============================================================================
# Flat clock tree and timing
# ============================================================================

script_libs = $(call kit_corner_libs,$(1)) $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# The slice with every partition copy, or the partition alone
flat_design_tm_slice     = FLAT_TOP=tm_slice FLAT_TOP_NETLIST=$(SLICE_NETLIST) FLAT_TOP_SPEF=$(SLICE_SPEF) \
                           FLAT_BLOCK_NETLIST=$(PART_NETLIST) FLAT_BLOCK_SPEF=$(PART_SPEF) \
                           FLAT_BLOCK_INSTANCES="$(PART_COPIES)" FLAT_SDC=constraints/tm_slice.sdc
flat_design_tm_partition = FLAT_TOP=tm_partition FLAT_TOP_NETLIST=$(PART_NETLIST) FLAT_TOP_SPEF=$(PART_SPEF) \
                           FLAT_BLOCK_NETLIST= FLAT_BLOCK_SPEF= FLAT_BLOCK_INSTANCES= \
                           FLAT_SDC=$(PART_SDC)

clock-tree: clock-tree-tm_slice
flat-timing: flat-timing-tm_slice

clock-tree-%:
	mkdir -p $(SCRIPT_OUT)
	$(flat_design_$*) FLAT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" FLAT_LIBS="$(call script_libs,SS)" \
	  CLOCK_REPORT=$(SCRIPT_OUT)/clock_tree_$*.rpt \
	  $(call run_script_layout,scripts/clock_tree.tcl,$(SCRIPT_OUT)/clock_tree_$*.log); \
	  status=$$?; grep -E '^(PASS|FAIL|level|all|port|top|tm_partition|u_part[0-9]) ' $(SCRIPT_OUT)/clock_tree_$*.log; exit $$status

# Setup at the slow corner and hold at the fast one, in both modes
FLAT_RUNS := func:slow:SS func:fast:FF shift:slow:SS shift:fast:FF

flat-timing-%:
	mkdir -p $(SCRIPT_OUT)/flat_timing_$*
	@failed=0; \
	for run in $(FLAT_RUNS); do \
	  mode=$${run%%:*}; rest=$${run#*:}; corner=$${rest%%:*}; kit=$${rest#*:}; \
	  log=$(SCRIPT_OUT)/flat_timing_$*/$${mode}_$$corner.log; \
	  case $$kit in SS) libs="$(call script_libs,SS)" ;; FF) libs="$(call script_libs,FF)" ;; esac; \
	  $(flat_design_$*) FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" \
	    FLAT_LIBS="$$libs" FLAT_REPORT_DIR=$(SCRIPT_OUT)/flat_timing_$* \
	    $(call run_script_layout,scripts/flat_timing.tcl,$$log) || failed=1; \
	  grep -E '^(FLAT|PASS|FAIL) ' $$log || { echo "FAIL flat timing: no verdict in $$log"; failed=1; }; \
	done; \
	exit $$failed

# ============================================================================
# Partition port budgets
# ============================================================================

BUDGET_NETLIST ?= $(BUILD)/tm_partition/synth/synth.v
BUDGET_SDC     ?= constraints/tm_partition.sdc
BUDGET_DIR     ?= $(SCRIPT_OUT)/port_budgets

port-budgets: $(BUDGET_NETLIST)
	mkdir -p $(BUDGET_DIR)
	@failed=0; \
	for mode in func shift; do \
	  BUDGET_TOP=tm_partition BUDGET_NETLIST=$(BUDGET_NETLIST) BUDGET_SDC=$(BUDGET_SDC) BUDGET_MODE=$$mode \
	    BUDGET_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEFS)" BUDGET_LIBS="$(call script_libs,SS)" \
	    BUDGET_OUT=$(BUDGET_DIR)/tm_partition_budgets.$$mode \
	    $(call run_script_layout,scripts/port_budgets.tcl,$(BUDGET_DIR)/tm_partition_budgets.$$mode.log) || failed=1; \
	  grep -E '^(PASS|FAIL) ' $(BUDGET_DIR)/tm_partition_budgets.$$mode.log || failed=1; \
	done; \
	{ echo "# Generated by scripts/port_budgets.tcl (make port-budgets) from $(BUDGET_SDC); do not edit."; \
	  echo "# Delays outside the partition in ps, from the mean clock arrival at its registers."; \
	  printf '%-6s %-18s %-6s %5s %9s %9s  %s\n' mode ports dir bits max min clock; \
	  cat $(BUDGET_DIR)/tm_partition_budgets.func $(BUDGET_DIR)/tm_partition_budgets.shift; \
	} > $(BUDGET_DIR)/tm_partition_budgets.txt || failed=1; \
	[ $$failed -eq 0 ] && echo "budgets: $(BUDGET_DIR)/tm_partition_budgets.txt"

# ============================================================================
# Bad inputs
# ============================================================================

# $(call expect_failure,NAME,MAKE_ARGUMENTS,EXPECTED_LINE)
define expect_failure
	@if $(MAKE) --no-print-directory $(2) > $(SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "selftest: $(1) passed a bad input"; exit 1; fi; \
	grep -q '$(3)' $(SELFTEST_DIR)/$(1).log || \
	  { echo "selftest: $(1) failed for another reason"; tail -5 $(SELFTEST_DIR)/$(1).log; exit 1; }; \
	echo "selftest: $(1) fails as expected: $$(grep -m1 '$(3)' $(SELFTEST_DIR)/$(1).log)"
endef

# Every check must fail on one bad input: no reset at all, a chain cut at its
# first flop, a netlist without a clock tree, a missing SPEF, an input without a delay, a port left
# without a budget, a latency log without one sub-bank.
scripts-selftest: $(PART_NETLIST) $(BUDGET_NETLIST)
	mkdir -p $(SELFTEST_DIR)
	sed '0,/\.SI(/s/\.SI([^)]*)/.SI(1'"'"'b0)/' $(PART_NETLIST) > $(SELFTEST_DIR)/cut_chain.v
	sed 's/get_ports {wr_\* rd_\* rst_n}/get_ports {wr_valid wr_bank wr_row wr_data wr_meta rd_* rst_n}/' \
	  constraints/tm_partition.sdc > $(SELFTEST_DIR)/no_inject_budget.sdc
	! cmp -s constraints/tm_partition.sdc $(SELFTEST_DIR)/no_inject_budget.sdc
	$(call expect_failure,reset_xcheck,reset-xcheck XCHECK_ARGS=+reset_cycles=0,RESET XCHECK FAIL after 0)
	$(call expect_failure,scan_shift,scan-shift-tm_partition PART_NETLIST=$(SELFTEST_DIR)/cut_chain.v,SCAN SHIFT FAIL)
	$(call expect_failure,clock_tree,clock-tree-tm_partition PART_NETLIST=$(BUDGET_NETLIST),no clock tree is built)
	$(call expect_failure,flat_timing,flat-timing-tm_partition PART_SPEF=$(SELFTEST_DIR)/absent.spef,SPEF is missing)
	$(call expect_failure,flat_coverage,flat-timing-tm_partition PART_SDC=$(SELFTEST_DIR)/no_inject_budget.sdc SCRIPT_OUT=$(SELFTEST_DIR),unconstrained items)
	$(call expect_failure,port_budgets,port-budgets BUDGET_SDC=$(SELFTEST_DIR)/no_inject_budget.sdc BUDGET_DIR=$(SELFTEST_DIR)/budgets,without a budget)
	grep -v '^sub-bank 7:' $(LATENCY_LOG) > $(SELFTEST_DIR)/latency_no_bank.log
	@if python3 scripts/latency_table.py $(SELFTEST_DIR)/latency_no_bank.log $(SELFTEST_DIR)/latency.txt \
	    2> $(SELFTEST_DIR)/latency_table.log; then echo "selftest: latency_table passed a bad input"; exit 1; fi; \
	grep -q 'no result for sub-bank 7' $(SELFTEST_DIR)/latency_table.log || \
	  { echo "selftest: latency_table failed for another reason"; cat $(SELFTEST_DIR)/latency_table.log; exit 1; }; \
	echo "selftest: latency_table fails as expected: $$(cat $(SELFTEST_DIR)/latency_table.log)"
