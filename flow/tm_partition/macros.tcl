# ============================================================================
# macros.tcl -- sub-bank macro columns facing their logic streets
# ============================================================================

# Each sub-bank is two columns with a logic street between them: the low
# data macro on the west (MY, pins facing east) and the high data macro over
# the side macro on the east (R0, pins facing west). Sub-bank 0 is nearest
# the pins at the east end, sub-bank 3 at the outer corner. The data macros
# are flush with the top of the core, so the space under the low data macro
# joins the port band.

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set site_width  0.054
set row_height  0.27
set min_street  4.0
set bank_gap    0.432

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

# Column geometry
set any_data   [dict get $banks 0 data_low]
set data_width [ord::dbu_to_microns [[$any_data getMaster] getWidth]]
set data_height [ord::dbu_to_microns [[$any_data getMaster] getHeight]]
set side_height [ord::dbu_to_microns [[[dict get $banks 0 side] getMaster] getHeight]]
set bank_width  [expr {($core_right - $core_left) / $bank_count}]
set street      [expr {$bank_width - 2 * $data_width - $bank_gap}]
if {$street < $min_street} {
  error "macros.tcl: street of $street um is under $min_street um"
}

set data_y [snap_down [expr {$core_top - $data_height}] $core_bottom $row_height]
set side_y [snap_down [expr {$data_y - $side_height}] $core_bottom $row_height]

# Place sub-bank s counting from the east edge. Neighbouring sub-banks keep
# a gap that the row halos cover, because their macros' M4 shapes break the
# spacing rule when they abut.
dict for {bank roles} $banks {
  set bank_left [expr {$core_right - ($bank + 1) * $bank_width}]
  set low_x  [snap_down [expr {$bank_left + $bank_gap / 2}] $core_left $site_width]
  set high_x [snap_down [expr {$bank_left + $bank_width - $bank_gap / 2 - $data_width}] $core_left $site_width]

  place_macro -macro_name [[dict get $roles data_low] getName]  -location [list $low_x $data_y]  -orientation MY
  place_macro -macro_name [[dict get $roles data_high] getName] -location [list $high_x $data_y] -orientation R0
  place_macro -macro_name [[dict get $roles side] getName]      -location [list $high_x $side_y] -orientation R0
}

puts [format "macros.tcl: %d sub-banks, street %.2f um, data at y %.2f, side at y %.2f" \
  $bank_count $street $data_y $side_y]
