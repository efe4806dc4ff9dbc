# ============================================================================
# clock_tree.tcl -- insertion delay and skew across both levels
# ============================================================================

# Environment: the design variables of flat_timing.tcl (FLAT_*), and
# CLOCK_REPORT for the table. Arrivals are the late ones at the corner whose
# Liberty is loaded, with the SDC's derates.

set max_insertion 600.0
set max_skew      100.0
set max_port_off  30.0

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what is missing: '$path'"
  }
  return $path
}

proc stats {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  list [llength $values] [tcl::mathfunc::min {*}$values] \
    [expr {$total / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

set failed 0

proc verdict {ok name detail} {
  global failed
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

if {[catch {
  set top       $::env(FLAT_TOP)
  set instances $::env(FLAT_BLOCK_INSTANCES)

  # ==========================================================================
  # Design, parasitics and functional constraints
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

  # Before the tree is built the clock port drives every sink on one net,
  # and propagated arrivals would look plausible.
  set clock_net [get_nets -of_objects [get_ports clk]]
  set port_loads [llength [get_pins -of_objects $clock_net -filter "direction == input"]]
  if {$port_loads > 16} {
    error "no clock tree is built: clk drives $port_loads pins directly"
  }

  read_spef [need_file $::env(FLAT_TOP_SPEF) "top SPEF"]
  foreach instance $instances {
    if {[get_cells -quiet $instance] eq ""} {
      error "no partition instance $instance in $top"
    }
    read_spef -path $instance [need_file $::env(FLAT_BLOCK_SPEF) "partition SPEF"]
  }

  set ::env(SIGNOFF_MODE) func
  set ::clock_tree_built 1
  read_sdc [need_file $::env(FLAT_SDC) "SDC"]
  set_propagated_clock [all_clocks]

  # ==========================================================================
  # Sinks by level
  # ==========================================================================

  # Flops and macros only. A clock gate is a branch of the tree, not a sink.
  set arrival [dict create]
  set by_level [dict create]
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set name [get_full_name $pin]
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time]} {
      error "no clock arrival at $name"
    }
    set level top
    foreach instance $instances {
      if {[string first "$instance/" $name] == 0} {
        set level $instance
      }
    }
    if {![llength $instances]} {
      set level $top
    }
    dict set arrival $name $time
    dict lappend by_level $level $time
  }
  if {![dict size $arrival]} {
    error "no clock sinks found"
  }

  # ==========================================================================
  # Port registers
  # ==========================================================================

  set ports {}
  foreach port [get_ports *] {
    if {![regexp {^(clk|scan_)} [get_full_name $port]]} {
      lappend ports $port
    }
  }
  set port_pins {}
  foreach pin [get_fanout -from [get_ports $ports -filter "direction == input"] -endpoints_only -flat] {
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      if {[dict exists $arrival [get_full_name $clock_pin]]} {
        lappend port_pins [get_full_name $clock_pin]
      }
    }
  }
  foreach pin [get_fanin -to [get_ports $ports -filter "direction == output"] -startpoints_only -flat] {
    if {[dict exists $arrival [get_full_name $pin]]} {
      lappend port_pins [get_full_name $pin]
    }
  }
  set port_pins [lsort -unique $port_pins]
  if {![llength $port_pins]} {
    error "no port registers found"
  }
  set port_times [lmap pin $port_pins {dict get $arrival $pin}]
  lassign [stats $port_times] port_count port_min port_mean port_max
  set port_off [expr {max($port_max - $port_mean, $port_mean - $port_min)}]

  # ==========================================================================
  # Table
  # ==========================================================================

  set lines {}
  lappend lines [format "%-14s %7s %9s %9s %9s" level sinks "min ps" "mean ps" "max ps"]
  dict for {level times} $by_level {
    lassign [stats $times] count low mean high
    lappend lines [format "%-14s %7d %9.1f %9.1f %9.1f" $level $count $low $mean $high]
  }
  lassign [stats [dict values $arrival]] count low mean high
  lappend lines [format "%-14s %7d %9.1f %9.1f %9.1f" all $count $low $mean $high]
  lappend lines [format "%-14s %7d %9.1f %9.1f %9.1f" "port registers" $port_count $port_min $port_mean $port_max]
  set skew [expr {$high - $low}]

  set handle [open $::env(CLOCK_REPORT) w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }

  # Earliest and latest sinks
  set ranked [lsort -real -stride 2 -index 1 $arrival]
  puts $handle "\nearliest sinks"
  foreach {name time} [lrange $ranked 0 19] {
    puts $handle [format "  %9.1f  %s" $time $name]
  }
  puts $handle "latest sinks"
  foreach {name time} [lrange $ranked end-19 end] {
    puts $handle [format "  %9.1f  %s" $time $name]
  }
  close $handle

  verdict [expr {$high <= $max_insertion}] insertion \
    [format "%.1f ps at most, limit %.0f ps" $high $max_insertion]
  verdict [expr {$skew <= $max_skew}] skew \
    [format "%.1f ps over %d sinks, limit %.0f ps" $skew $count $max_skew]
  verdict [expr {$port_off <= $max_port_off}] port_registers \
    [format "%d registers within %.1f ps of their mean %.1f ps, limit %.0f ps" \
       $port_count $port_off $port_mean $max_port_off]
} message]} {
  puts "FAIL clock tree cannot run: $message"
  exit 1
}
exit [expr {$failed ? 1 : 0}]
