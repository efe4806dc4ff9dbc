# ============================================================================
# size.tcl -- synthesis of one level with its hierarchy kept
# ============================================================================

# Words: top module, output folder. The make include sets the environment.
lassign $argv top out_dir

set_thread_count $::env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library {*}$::env(SYNTH_CELL_LEFS)

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ============================================================================
# Design
# ============================================================================

# Logic is optimized across module borders and then grouped back into the
# modules, so that the counts add up to the level's flat build. Inverters on
# a border, behind flops that give only QN, fall to the parent.
set_keep_hierarchy -all -across

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_SOURCES)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir $::env(SIGNOFF_HOME) $::env(SYNTH_SDC)

# ============================================================================
# Build
# ============================================================================

synthesize -effort $::env(SYNTH_EFFORT)

report_results > $out_dir/size_results.txt
report_cell_usage > $out_dir/size_cells.txt
write_netlist $out_dir/size.v
