# ============================================================================
# eco.tcl -- timing repair on the routed slice
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
set base_dir [file normalize $::env(RESULTS_DIR)/../base]
load_design ../base/5_route.odb ../base/5_route.sdc

set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# Cells and nets as routed
proc net_signature {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

proc cell_signature {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc signal_nets {} {
  lmap net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set net
  }
}

# ============================================================================
# Extracted timing
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# Extraction of the routed slice, for both corners
read_spef $base_dir/6_final.spef

report_worst_slack -max
report_tns
report_worst_slack -min

# ============================================================================
# Repair
# ============================================================================

remove_fillers

set old_nets [dict create]
foreach net [signal_nets] {
  dict set old_nets [$net getName] [net_signature $net]
}
set old_cells [dict create]
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [cell_signature $inst]
}

global_route -start_incremental

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_cell_moves \
  -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# ============================================================================
# Placement of the new and changed cells
# ============================================================================

# Every cell that kept its master is locked, so that only the repair's own
# cells move into the padding beside them.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [cell_signature $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco.tcl: [llength $locked] cells locked"

detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Routing of the touched nets
# ============================================================================

set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name] || [dict get $old_cells $name] ne [cell_signature $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net [signal_nets] {
  set name [$net getName]
  if {![dict exists $old_nets $name] || [dict get $old_nets $name] ne [net_signature $net]} {
    dict set touched $name $net
  }
}
puts "eco.tcl: [dict size $touched] nets routed again"
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco.tcl: nets left unrouted"
}

# ============================================================================
# Fill and results
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement

report_design_area
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base_dir/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
