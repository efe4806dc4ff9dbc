# ============================================================================
# tools.mk -- tool names, options and recipes
# ============================================================================

# ============================================================================
# Programs
# ============================================================================

SYNTH_EXE    ?= gatesyn
LAYOUT_EXE   ?= /usr/local/bin/laypnr
SIM_EXE      ?= poppy
EQUIV_EXE    ?= eqcheck
PICTURE_EXE  ?= openroad

# ============================================================================
# Synthesis
# ============================================================================

SYNTH_THREADS ?= 8
SYNTH_EFFORT  ?= medium

# $(call run_synthesis,TOP,OUT_DIR,SOURCES,SDC,BLACKBOXES)
define run_synthesis
	mkdir -p $(2)
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TECH_LEF="$(KIT_TECH_LEF)" \
	SYNTH_CELL_LEFS="$(KIT_CELL_LEFS)" \
	SYNTH_SOURCES="$(3)" \
	SYNTH_SDC="$(4)" \
	SYNTH_BLACKBOXES="$(5)" \
	SIGNOFF_HOME=$(SIGNOFF_HOME) \
	$(SYNTH_EXE) --run-record $(2)/synth.record tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 \
	  || (tail -30 $(2)/synth.log; exit 1)
	grep -E "^(cells|registers|area|wns|tns)" $(2)/synth_results.txt || true
endef

# $(call run_size,TOP,OUT_DIR,SOURCES,SDC,BLACKBOXES): the same build with
# every module kept, for cell counts by module
define run_size
	mkdir -p $(2)
	SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_LIBS="$(SYNTH_LIBS)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_TECH_LEF="$(KIT_TECH_LEF)" \
	SYNTH_CELL_LEFS="$(KIT_CELL_LEFS)" \
	SYNTH_SOURCES="$(3)" \
	SYNTH_SDC="$(4)" \
	SYNTH_BLACKBOXES="$(5)" \
	SIGNOFF_HOME=$(SIGNOFF_HOME) \
	$(SYNTH_EXE) --run-record $(2)/size.record tools/size.tcl $(1) $(2) > $(2)/size.log 2>&1 \
	  || (tail -30 $(2)/size.log; exit 1)
	grep -E "^(cells|registers|area)" $(2)/size_results.txt || true
endef

# ============================================================================
# Layout
# ============================================================================

# The layout flow takes this program for every OpenROAD step
export OPENROAD_EXE = $(LAYOUT_EXE)

# $(call run_layout,SCRIPT,LOG): one script in a session of its own
run_layout = $(LAYOUT_EXE) -exit -threads $(NUM_CORES) $(1) > $(2) 2>&1 || (tail -20 $(2); exit 1)

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_THREADS ?= 8
EQUIV_BUDGET  ?= 1800

comma := ,
quoted_list = [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(1))))]

# $(call run_equivalence,TOP,DIR,SOURCES,BLACKBOXES,NETLIST)
# The RTL ties the scan outputs low and the chains drive them, so both
# sides drop them and scan_en is held low. The checker refuses paths through
# links and inputs in its own folder, so it runs in the real folder with the
# inputs one level below.
define run_equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(EQUIV_REF_LIBS),--lib $(lib)) \
	  $(foreach box,$(4),--blackbox $(box)) --remove-port scan_out \
	  -o $(2)/in/ref.v $(3) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	cp $(5) $(2)/in/net.v
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: $(call quoted_list,$(EQUIV_LIBS))" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "threads: $(EQUIV_THREADS)" > $(2)/job.yaml
	cd "$$(realpath $(2))" && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -3 equiv.log | cut -c1-400; exit $$status
endef

# ============================================================================
# Pictures
# ============================================================================

# $(call run_picture,DEF,PNG), with PICTURE_LEFS in the environment
run_picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit -no_splash -threads 1 scripts/picture.tcl > $(2).log 2>&1 \
	  || (tail -20 $(2).log; exit 1)
