# ============================================================================
# synth.tcl -- synthesis of one level with gatesyn
# ============================================================================

# Words: top module, output folder. The make include sets the environment.
lassign $argv top out_dir

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Slow corner only. The first file sets the time unit, so macros come last.
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Design
# ============================================================================

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

# Registers pair by name with the RTL, so that sign-off finds every one of
# them and the equivalence check compares register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# ============================================================================
# Build
# ============================================================================

file mkdir $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt

write_netlist $out_dir/synth.v
write_reference -findings $out_dir/reference.found $out_dir/reference.v
