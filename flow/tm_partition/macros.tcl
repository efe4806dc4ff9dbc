# ============================================================================
# macros.tcl -- sub-bank macro columns facing their logic streets
# ============================================================================

# Every sub-bank has a street between its two data macros: the low one on
# the west (MY, pins facing east) and the high one on the east (R0, pins
# facing west). The side macros stand two high in a street of their own in
# the middle, the west half's on the west (MY) and the east half's on the
# east (R0), the lower sub-bank of each pair at the bottom. Sub-bank 0 is
# nearest the pins at the east end, the last sub-bank at the outer corner.
# All columns are flush with the top of the core, so the port band runs
# under them along the pin edge.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set site_width  0.054
set row_height  0.27
set min_street  4.0
set column_gap  0.432

proc snap_down {value origin step} {
  expr {$origin + $step * floor(($value - $origin) / $step + 1e-6)}
}

# Sub-bank macros by role
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_bank\\?\[(\d+)\\?\]\.u_bank\.u_(data_low|data_high|side)\.} [$inst getName] -> bank role]} {
    error "macros.tcl: macro [$inst getName] belongs to no sub-bank"
  }
  dict set banks $bank $role $inst
}
set bank_count [dict size $banks]
set west_half  [expr {$bank_count / 2}]

# Streets west to east: each holds a west column (MY) and an east column
# (R0), and each column a list of macros from the bottom up.
set streets {}
for {set bank [expr {$bank_count - 1}]} {$bank >= $west_half} {incr bank -1} {
  lappend streets [list [list [dict get $banks $bank data_low]] [list [dict get $banks $bank data_high]]]
}
set west_sides {}
set east_sides {}
for {set bank 0} {$bank < $bank_count} {incr bank} {
  if {$bank < $west_half} {
    lappend east_sides [dict get $banks $bank side]
  } else {
    lappend west_sides [dict get $banks $bank side]
  }
}
lappend streets [list $west_sides $east_sides]
for {set bank [expr {$west_half - 1}]} {$bank >= 0} {incr bank -1} {
  lappend streets [list [list [dict get $banks $bank data_low]] [list [dict get $banks $bank data_high]]]
}

# Street width from the core
set column_width [ord::dbu_to_microns [[[dict get $banks 0 data_low] getMaster] getWidth]]
set street_count [llength $streets]
set unit_width   [expr {($core_right - $core_left) / $street_count}]
set street       [expr {$unit_width - 2 * $column_width - $column_gap}]
if {$street < $min_street} {
  error "macros.tcl: street of $street um is under $min_street um"
}

# Place each column from the top of the core down. Neighbouring units keep
# a gap that the row halos cover, because their macros' M4 shapes break the
# spacing rule when they abut.
proc place_column {macros x orientation top bottom row_height} {
  set y $top
  foreach inst [lreverse $macros] {
    set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    set y [snap_down [expr {$y - $height}] $bottom $row_height]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  return $y
}

set lowest $core_top
set index 0
foreach unit $streets {
  lassign $unit west_column east_column
  set unit_left [expr {$core_left + $index * $unit_width}]
  set west_x [snap_down [expr {$unit_left + $column_gap / 2}] $core_left $site_width]
  set east_x [snap_down [expr {$unit_left + $unit_width - $column_gap / 2 - $column_width}] $core_left $site_width]

  foreach column [list $west_column $east_column] x [list $west_x $east_x] orientation {MY R0} {
    set bottom [place_column $column $x $orientation $core_top $core_bottom $row_height]
    set lowest [expr {min($lowest, $bottom)}]
  }
  incr index
}

puts [format "macros.tcl: %d sub-banks in %d streets of %.2f um, port band %.2f um high" \
  $bank_count $street_count $street [expr {$lowest - $core_bottom}]]
