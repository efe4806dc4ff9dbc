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

# $(call run_equivalence,TOP,JOB_DIR)
# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the netlists one level below.
define run_equivalence
	cd $(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -20 $(realpath $(2))/equiv.log; exit $$status
endef

# ============================================================================
# Pictures
# ============================================================================

# $(call run_picture,DEF,PNG), with PICTURE_LEFS in the environment
run_picture = PICTURE_DEF=$(1) PICTURE_PNG=$(2) QT_QPA_PLATFORM=offscreen \
	  $(PICTURE_EXE) -exit -no_splash -threads 1 scripts/picture.tcl > $(2).log 2>&1 \
	  || (tail -20 $(2).log; exit 1)
