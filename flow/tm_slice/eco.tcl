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
# Placement and routing of changed cells
# ============================================================================

proc record_layout {} {
  global old_nets old_cells
  set old_nets [dict create]
  foreach net [signal_nets] {
    dict set old_nets [$net getName] [net_signature $net]
  }
  set old_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set old_cells [$inst getName] [cell_signature $inst]
  }
}

proc cell_changed {inst} {
  global old_cells
  set name [$inst getName]
  expr {![dict exists $old_cells $name] || [dict get $old_cells $name] ne [cell_signature $inst]}
}

# Every cell that kept its master is locked, so that only the repair's own
# cells move into the padding beside them.
proc place_changed {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![cell_changed $inst] && [$inst getPlacementStatus] eq "PLACED"} {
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
}

proc route_changed {round} {
  global old_nets
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[cell_changed $inst]} {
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

  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${round}_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_${round}_antennas.log
  if {![design_is_routed]} {
    error "eco.tcl: nets left unrouted"
  }
}

# Extracts the routed slice, reads the result back for timing, and reports
# the drivers over the slew and capacitance limits and both worst slacks.
proc extract_and_report {stage} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco_$stage.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco_$stage.spef
  report_check_types -max_slew -max_capacitance -violators
  report_worst_slack -max
  report_worst_slack -min
}

# ============================================================================
# Partition clock taps
# ============================================================================

# Each partition's tree clocks its SRAMs about 35 ps ahead of its earliest
# registers, and those SRAMs are the earliest sinks of both levels. The leaf
# buffer that drives a partition's clock pin is swapped for its RVT twin,
# which has the same footprint and pins, so that neither placement nor
# routing changes, and every sink of that partition is clocked about 11 ps
# later at SS. With the LVT tree of run 84 this took the skew from 101.6 to
# 90.7 ps. Timing repair below sees the new arrivals.
proc slower_twin {master_name} {
  if {![regsub {_ASAP7_75t_(L|SL)$} $master_name {_ASAP7_75t_R} twin]} {
    return ""
  }
  return $twin
}

set swapped 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tm_partition"} {
    continue
  }
  set net [[$inst findITerm clk] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || [llength [$net getITerms]] != 2} {
    error "eco.tcl: the clock pin of [$inst getName] has no buffer of its own"
  }
  set driver [lindex $drivers 0]
  set twin [slower_twin [[$driver getMaster] getName]]
  if {$twin eq ""} {
    error "eco.tcl: no slower twin of [[$driver getMaster] getName] at [$inst getName]"
  }
  set master [[ord::get_db] findMaster $twin]
  if {$master eq "NULL"} {
    error "eco.tcl: no master $twin"
  }
  puts "eco.tcl: [$driver getName] [[$driver getMaster] getName] -> $twin for [$inst getName]"
  $driver swapMaster $master
  incr swapped
}
if {$swapped != 4} {
  error "eco.tcl: $swapped partition clock buffers swapped, expected 4"
}
report_worst_slack -max
report_worst_slack -min

# ============================================================================
# Timing repair
# ============================================================================

remove_fillers
record_layout
global_route -start_incremental

repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_cell_moves \
  -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

place_changed
route_changed timing

# ============================================================================
# Slew and capacitance repair on extracted wires
# ============================================================================

# Hold buffers are sized on estimated wires, and a weak one that drives a
# macro's far pins can miss the slew limit once routed. The routed slice is
# extracted again, and only drivers over the limits are resized or buffered.
extract_and_report timing

record_layout
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN) -verbose

place_changed
route_changed electrical

# ============================================================================
# Timing repair after the slew buffers
# ============================================================================

# The slew buffers sit on partition response nets, whose paths run to the
# egress registers with little slack, and nothing above times them once
# they are routed. The slice is extracted again and setup is repaired by
# sizing and threshold swaps alone, so that no setup repair adds a net.
# Hold repair still inserts its buffers, so the limits are reported once
# more on the final extraction.
extract_and_report electrical

record_layout
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -sequence {size vt_swap} -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

place_changed
route_changed sizing

extract_and_report sizing

# ============================================================================
# Fill and results
# ============================================================================

filler_placement $::env(FILL_CELLS)
check_placement

report_design_area
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base_dir/5_route.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
