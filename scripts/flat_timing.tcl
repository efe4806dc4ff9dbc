# ============================================================================
# flat_timing.tcl -- slice timed flat with every partition copy linked
# ============================================================================

# Environment: FLAT_TOP, FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_BLOCK_NETLIST,
# FLAT_BLOCK_SPEF, FLAT_BLOCK_INSTANCES, FLAT_SDC, FLAT_MODE (func or shift),
# FLAT_CORNER (slow or fast), FLAT_LEFS, FLAT_LIBS and FLAT_REPORT_DIR.
# Setup is judged at the slow corner and hold at the fast one.

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what is missing: '$path'"
  }
  return $path
}

if {[catch {
  set top       $::env(FLAT_TOP)
  set mode      $::env(FLAT_MODE)
  set corner    $::env(FLAT_CORNER)
  set instances $::env(FLAT_BLOCK_INSTANCES)
  set reports   $::env(FLAT_REPORT_DIR)
  file mkdir $reports
  set prefix $reports/${mode}_$corner

  # ==========================================================================
  # Netlists of both levels
  # ==========================================================================

  foreach lef $::env(FLAT_LEFS) {
    read_lef [need_file $lef "LEF"]
  }
  foreach lib $::env(FLAT_LIBS) {
    read_liberty [need_file $lib "Liberty"]
  }
  read_verilog [need_file $::env(FLAT_TOP_NETLIST) "top netlist"]
  if {[llength $instances]} {
    read_verilog [need_file $::env(FLAT_BLOCK_NETLIST) "partition netlist"]
  }
  # The partition copies stay instances, so that each takes its own SPEF
  link_design -hier $top

  foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no partition instance $instance in $top"
    }
  }

  # ==========================================================================
  # Parasitics, one SPEF for each partition copy
  # ==========================================================================

  read_spef [need_file $::env(FLAT_TOP_SPEF) "top SPEF"]
  foreach instance $instances {
    read_spef -path $instance [need_file $::env(FLAT_BLOCK_SPEF) "partition SPEF"]
  }

  # A driver without a SPEF net counts only when something loads it, because
  # unused macro outputs are never extracted.
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  set listing 0
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line]} {
      set listing 1
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set listing 0
      if {$partial} {
        lappend unannotated "$partial partially annotated"
      }
    } elseif {$listing && [string trim $line] ne ""} {
      set driver [string trim $line]
      set pin [get_pins -quiet $driver]
      if {$pin eq ""} {
        set pin [get_ports -quiet $driver]
      }
      if {$pin eq ""} {
        error "unparsed annotation line: $line"
      }
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend unannotated $driver
      }
    }
  }
  if {![info exists partial]} {
    error "no annotation summary from report_parasitic_annotation"
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] loaded nets without parasitics: [lrange $unannotated 0 4]"
  }

  # ==========================================================================
  # Constraints of the mode, on the built tree
  # ==========================================================================

  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc [need_file $::env(FLAT_SDC) "SDC"]
  set_propagated_clock [all_clocks]

  # ==========================================================================
  # Constraint coverage
  # ==========================================================================

  # Every port has a delay, every register a clock, every endpoint a check,
  # and there is no combinational loop. The timer prints a count line for
  # each kind it finds, and the objects after it.
  with_output_to_variable coverage {
    check_setup -verbose -no_input_delay -no_output_delay -no_clock \
      -unconstrained_endpoints -loops -generated_clocks
  }
  set uncovered 0
  set named {}
  foreach line [split $coverage "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {There (?:is|are) (\d+) } $line -> count]} {
      incr uncovered $count
      puts "UNCOVERED $line"
    } else {
      lappend named $line
    }
  }
  if {[llength $named] && !$uncovered} {
    error "unparsed constraint coverage line: [lindex $named 0]"
  }
  foreach name [lrange $named 0 9] {
    puts "UNCOVERED   $name"
  }
  if {$uncovered} {
    puts "FAIL flat timing: $uncovered unconstrained items in mode $mode at the $corner corner"
    exit 1
  }
  puts "PASS flat timing: every port, register and endpoint constrained in mode $mode at the $corner corner"

  # ==========================================================================
  # Reports
  # ==========================================================================

  if {$corner eq "slow"} {
    set check setup
    set delay max
  } else {
    set check hold
    set delay min
  }
  report_checks -path_delay $delay -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $prefix.$check.rpt
  report_checks -path_delay $delay -group_path_count 200 -format end > $prefix.$check.end.rpt
  set wns [sta::worst_slack_cmd $delay]
  set tns [sta::total_negative_slack_cmd $delay]
  set wns [sta::time_sta_ui $wns]
  set tns [sta::time_sta_ui $tns]
  set failing [sta::endpoint_violation_count $delay]

  set handle [open $prefix.summary w]
  puts $handle [format "%-6s %-5s %-5s  WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
                  $mode $corner $check $wns $tns $failing]
  close $handle

  puts [format "FLAT %-6s %-5s %-5s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" \
          $mode $corner $check $wns $tns $failing]
  if {$wns < 0} {
    puts "FAIL flat timing: $check slack $wns ps in mode $mode at the $corner corner"
    exit 1
  }
  puts "PASS flat timing: $check in mode $mode at the $corner corner"
} message]} {
  puts "FAIL flat timing cannot run: $message"
  exit 1
}
exit 0
