# ============================================================================
# size_table.tcl -- cells, flops and registers by module
# ============================================================================

# Words: hierarchical netlist, top module, table file

lassign $argv netlist top table_file

# ============================================================================
# Netlist
# ============================================================================

# Modules built in several places are written as variants (name$1 and
# name__hash), which are counted as one module.
proc unit_of {module} {
  regsub {\$\d+$} $module {} module
  regsub {__[0-9a-f]{8}$} $module {} module
  return $module
}

proc is_flop {cell} {
  regexp {^(DFF|SDF|DHL|DLL)} $cell
}

proc is_macro {cell} {
  regexp {^fake} $cell
}

# Register name of a flop: the variable, without bit index and mapping
# suffix, with the copies of a generate loop taken together
proc register_of {name} {
  set name [string trimleft $name \\]
  regsub {\$_.*$} $name {} name
  regsub {(\[\d+\])+$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

set handle [open $netlist]
set module ""
set cells [dict create]
set children [dict create]
while {[gets $handle line] >= 0} {
  if {[regexp {^module\s+(\S+?)\s*\(} $line -> name]} {
    set module $name
    dict set cells $module {}
    dict set children $module {}
    continue
  }
  if {[regexp {^endmodule} $line]} {
    set module ""
    continue
  }
  if {$module eq "" || ![regexp {^  ([A-Za-z_][\w$]*)\s+(\\\S+|[\w$]+)\s+\($} $line -> master name]} {
    continue
  }
  if {[dict exists $cells $master]} {
    dict lappend children $module $master
  } else {
    dict lappend cells $module [list $master $name]
  }
}
close $handle

if {![dict exists $cells $top]} {
  error "size_table.tcl: no module $top in $netlist"
}

# Places of each module below the top
set places [dict create $top 1]
set pending [list $top]
while {[llength $pending]} {
  set parent [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach child [dict get $children $parent] {
    dict incr places $child [dict get $places $parent]
    lappend pending $child
  }
}

# ============================================================================
# Counts by module
# ============================================================================

proc count_up {unit key amount} {
  dict set ::counts $unit $key [expr {[dict get $::counts $unit $key] + $amount}]
}

set total 0
set counts [dict create]
set registers [dict create]
foreach module [dict keys $cells] {
  if {![dict exists $places $module]} {
    continue
  }
  set copies [dict get $places $module]
  set unit [unit_of $module]
  if {![dict exists $counts $unit]} {
    dict set counts $unit {instances 0 cells 0 flops 0 macros 0}
  }
  count_up $unit instances $copies
  foreach entry [dict get $cells $module] {
    lassign $entry master name
    count_up $unit cells $copies
    incr total $copies
    if {[is_flop $master]} {
      count_up $unit flops $copies
      dict incr registers $unit.[register_of $name] $copies
    } elseif {[is_macro $master]} {
      count_up $unit macros $copies
    }
  }
}

set order [lsort -decreasing -command {apply {{a b} {
  expr {[dict get $::counts $a cells] - [dict get $::counts $b cells]}
}}} [dict keys $counts]]

# ============================================================================
# Table
# ============================================================================

set out [open $table_file w]
puts $out [format "%-20s %9s %9s %9s %7s" module instances cells flops share]
foreach unit $order {
  puts $out [format "%-20s %9d %9d %9d %6.1f%%" $unit [dict get $counts $unit instances] \
    [dict get $counts $unit cells] [dict get $counts $unit flops] \
    [expr {100.0 * [dict get $counts $unit cells] / $total}]]
}
puts $out [format "%-20s %9s %9d %9d %6.1f%%" total "" $total \
  [::tcl::mathop::+ {*}[lmap unit $order {dict get $counts $unit flops}]] 100.0]

# The largest modules by their registers
puts $out ""
foreach unit [lrange $order 0 4] {
  set flops [dict get $counts $unit flops]
  set logic [expr {[dict get $counts $unit cells] - $flops - [dict get $counts $unit macros]}]
  puts $out [format "%s: %d flops, %d logic cells, %d macros" $unit $flops $logic [dict get $counts $unit macros]]
  set own {}
  dict for {key bits} $registers {
    if {[string match $unit.* $key]} {
      lappend own [list [string range $key [string length $unit.] end] $bits]
    }
  }
  foreach register [lrange [lsort -integer -decreasing -index 1 $own] 0 7] {
    lassign $register name bits
    puts $out [format "    %-40s %7d %6.1f%%" $name $bits [expr {100.0 * $bits / max($flops, 1)}]]
  }
}
close $out

puts "size_table.tcl: $total cells in [dict size $counts] modules, table in $table_file"
