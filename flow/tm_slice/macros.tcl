# ============================================================================
# macros.tcl -- partitions at the corners, link macros in the arms
# ============================================================================

# The partitions sit flush with the slice corners, their pin edges facing
# the horizontal arm and their pin groups next to the vertical arm. The
# link macros of u_part0 and u_part1 stand two high at the south end of the
# north arm, those of u_part2 and u_part3 at the north end of the south
# arm, west column MY and east column R0, so that their pins face the street
# between them.

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set row_height 0.27

# The one macro whose name matches a regular expression
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros.tcl: [llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# ============================================================================
# Partitions
# ============================================================================

set part_master [[find_macro {^u_part0$}] getMaster]
set part_width  [ord::dbu_to_microns [$part_master getWidth]]
set part_height [ord::dbu_to_microns [$part_master getHeight]]
set east_x  [expr {$die_width - $part_width}]
set north_y [expr {$die_height - $part_height}]

place_macro -macro_name u_part0 -location [list 0 $north_y]       -orientation R0
place_macro -macro_name u_part1 -location [list $east_x $north_y] -orientation MY
place_macro -macro_name u_part2 -location [list 0 0]              -orientation MX
place_macro -macro_name u_part3 -location [list $east_x 0]        -orientation R180

# ============================================================================
# Link macros
# ============================================================================

set link_master [[find_macro {g_link\\?\[0\\?\]}] getMaster]
set link_width  [ord::dbu_to_microns [$link_master getWidth]]
set link_height [ord::dbu_to_microns [$link_master getHeight]]
# A gap that the row halos cover keeps their M4 shapes clear of the
# partitions' edges
set macro_gap   0.432
set west_column [expr {$part_width + $macro_gap}]
set east_column [expr {$east_x - $macro_gap - $link_width}]

# Macro 2p + s for partition p: rows from the centre outwards
set north_rows [list [expr {$row_height * ceil(($north_y + 1.0) / $row_height)}]]
lappend north_rows [expr {[lindex $north_rows 0] + $link_height + 1.08}]
set south_rows [list [expr {$row_height * floor(($part_height - 1.0 - $link_height) / $row_height)}]]
lappend south_rows [expr {[lindex $south_rows 0] - $link_height - 1.08}]

foreach {link part} {0 0 1 0 2 1 3 1 4 2 5 2 6 3 7 3} {
  set inst [find_macro "g_link\\\\?\\\[$link\\\\?\\\]"]
  set level [expr {$link % 2}]
  set y [lindex [expr {$part < 2 ? $north_rows : $south_rows}] $level]
  if {$part % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $west_column $y] -orientation MY
  } else {
    place_macro -macro_name [$inst getName] -location [list $east_column $y] -orientation R0
  }
}

puts [format "macros.tcl: partitions %.3f x %.3f um, arms %.3f and %.3f um" \
  $part_width $part_height [expr {$die_width - 2 * $part_width}] [expr {$die_height - 2 * $part_height}]]
