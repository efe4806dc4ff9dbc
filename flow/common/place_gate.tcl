# ============================================================================
# place_gate.tcl -- stop the flow on an unfit placed design
# ============================================================================

# Every endpoint constrained, one clock on each register
with_output_to_variable setup_report {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {[regexp {Warning} $setup_report]} {
  puts $setup_report
  error "place_gate.tcl: timing setup is incomplete"
}

# Legal cells and macros
check_placement -verbose

# Every instance on both supplies
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unpowered]} {
  error "place_gate.tcl: [llength $unpowered] supply pins unconnected, such as [lrange $unpowered 0 4]"
}
check_power_grid -net VDD
check_power_grid -net VSS

puts "place_gate.tcl: constraints, placement and supplies are complete"
