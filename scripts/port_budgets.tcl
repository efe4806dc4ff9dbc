# ============================================================================
# port_budgets.tcl -- partition port budgets for the hand-off
# ============================================================================

# Environment: BUDGET_TOP, BUDGET_NETLIST, BUDGET_SDC, BUDGET_MODE, BUDGET_LEFS,
# BUDGET_LIBS and BUDGET_OUT (the section of the hand-off file for the mode).
# The constraints are read as the timer evaluates them and written back, so
# every port's budget is the one that sign-off sees.

proc need_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what is missing: '$path'"
  }
  return $path
}

if {[catch {
  set top  $::env(BUDGET_TOP)
  set mode $::env(BUDGET_MODE)

  # ==========================================================================
  # Design and constraints of the mode
  # ==========================================================================

  foreach lef $::env(BUDGET_LEFS) {
    read_lef [need_file $lef "LEF"]
  }
  foreach lib $::env(BUDGET_LIBS) {
    read_liberty [need_file $lib "Liberty"]
  }
  read_verilog [need_file $::env(BUDGET_NETLIST) "netlist"]
  link_design $top

  set ::env(SIGNOFF_MODE) $mode
  read_sdc [need_file $::env(BUDGET_SDC) "SDC"]
  set written $::env(BUDGET_OUT).sdc
  write_sdc $written

  # ==========================================================================
  # Port delays as written
  # ==========================================================================

  set handle [open $written]
  set text [read $handle]
  close $handle

  set budget [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^set_(input|output)_delay\s} $line]} {
      continue
    }
    if {![regexp {^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{([^\}]+)\}\](.*) \[get_ports \{([^\}]+)\}\]$} \
            $line -> kind value clock options ports]} {
      error "unparsed line in the written constraints: $line"
    }
    set sides {}
    if {[string match "*-min*" $options]} {
      lappend sides min
    }
    if {[string match "*-max*" $options]} {
      lappend sides max
    }
    if {![llength $sides]} {
      set sides {min max}
    }
    foreach port $ports {
      foreach side $sides {
        set key [list $port $side]
        if {[dict exists $budget $key]} {
          set old [dict get $budget $key]
          set value [expr {$side eq "max" ? max($old, $value) : min($old, $value)}]
        }
        dict set budget $key $value
        dict set clock_of $port $clock
        dict set kind_of $port $kind
      }
    }
  }

  # ==========================================================================
  # Every port but the clock has both bounds
  # ==========================================================================

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set missing {}
  set groups [dict create]
  foreach port [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    if {$port in $clock_ports} {
      continue
    }
    set direction [get_property [get_ports $port] direction]
    set kind [expr {$direction eq "input" ? "input" : "output"}]
    if {![dict exists $budget [list $port max]] || ![dict exists $budget [list $port min]] ||
        [dict get $kind_of $port] ne $kind} {
      lappend missing $port
      continue
    }
    regexp {^([^\[]+)} $port -> bus
    set row [list $bus $kind [dict get $budget [list $port max]] [dict get $budget [list $port min]] \
               [dict get $clock_of $port]]
    dict incr groups $row
  }
  if {![dict size $groups]} {
    error "no port budgets found"
  }

  set handle [open $::env(BUDGET_OUT) w]
  dict for {row bits} $groups {
    lassign $row bus kind max min clock
    puts $handle [format "%-6s %-18s %-6s %5d %9.1f %9.1f  %s" $mode $bus $kind $bits $max $min $clock]
  }
  close $handle

  if {[llength $missing]} {
    puts "FAIL port budgets: [llength $missing] ports of $top without a budget in mode $mode: [lrange $missing 0 9]"
    exit 1
  }
  puts "PASS port budgets: every port of $top has a budget in mode $mode ([dict size $groups] groups)"
} message]} {
  puts "FAIL port budgets cannot run: $message"
  exit 1
}
exit 0
