# ============================================================================
# write_mode_sdc.tcl -- constraints of one mode, as the timer reads them
# ============================================================================

# Environment: SDC_TOP, SDC_NETLIST, SDC_SPEF, SDC_SOURCE, SDC_MODE_NAME,
# SDC_LEFS, SDC_LIBS and SDC_OUT.

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what is missing: '$path'"
  }
  return $path
}

if {[catch {
  set top    $::env(SDC_TOP)
  set mode   $::env(SDC_MODE_NAME)
  set source $::env(SDC_SOURCE)
  set out    $::env(SDC_OUT)

  # ==========================================================================
  # Routed netlist and its parasitics
  # ==========================================================================

  foreach lef $::env(SDC_LEFS) {
    read_lef [need_file $lef "LEF"]
  }
  foreach lib $::env(SDC_LIBS) {
    read_liberty [need_file $lib "Liberty"]
  }
  read_verilog [need_file $::env(SDC_NETLIST) "netlist"]
  link_design $top
  read_spef [need_file $::env(SDC_SPEF) "SPEF"]

  # ==========================================================================
  # Constraints of the mode on the built tree
  # ==========================================================================

  # The budgets then name the register nearest the mean clock arrival as
  # their reference pin, so the written file needs no procedure of the
  # sign-off tool.
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [need_file $source "SDC"]
  set_propagated_clock [all_clocks]

  set written $out.written
  write_sdc $written

  # ==========================================================================
  # Title line and a sanity check
  # ==========================================================================

  set handle [open $written]
  set text [read $handle]
  close $handle
  file delete $written

  if {![regexp -line {^create_clock } $text]} {
    error "no clock in the written constraints"
  }
  if {![regexp -line {^set_(input|output)_delay } $text]} {
    error "no port delay in the written constraints"
  }

  set handle [open $out w]
  puts $handle "# $top constraints of mode $mode, written by scripts/write_mode_sdc.tcl from $source on the routed netlist"
  puts $handle "# Times in [sta::unit_scaled_suffix time] and loads in [sta::unit_scaled_suffix capacitance], the units of the libraries read"
  puts -nonewline $handle $text
  close $handle

  puts "PASS mode SDC: $out"
} message]} {
  puts "FAIL mode SDC cannot be written: $message"
  exit 1
}
exit 0
