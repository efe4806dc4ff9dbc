# ============================================================================
# scripts.mk -- simulator and layout tool calls of the project's own checks
# ============================================================================

SCRIPT_THREADS ?= 4

# $(call run_script_sim,FILE_LIST,TOP,LOG,PLUSARGS): four states, zero delay
run_script_sim = $(SIM_EXE) sim -f $(1) --top $(2) --seed 1 -nospecify $(4) > $(3) 2>&1

# $(call run_script_layout,SCRIPT,LOG): one Tcl script in a session of its own
run_script_layout = $(LAYOUT_EXE) -exit -threads $(SCRIPT_THREADS) $(1) > $(2) 2>&1
