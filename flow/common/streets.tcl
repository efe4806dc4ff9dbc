# ============================================================================
# streets.tcl -- logic streets between macro columns opened for cells
# ============================================================================

set block      [ord::get_db_block]

# The macro placer covers every narrow channel with a soft blockage. The
# streets are meant for the registers beside the macros, so they are
# removed.
set opened 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
puts "streets.tcl: $opened soft blockages removed"

# The tap command may skip row segments under about 14 um beside a macro.
# Each row without a tap gets one at its west end, which covers it.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_width  [$tap_master getWidth]

# Tap cells by row
set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  set covered 0
  if {[dict exists $tapped $row_y]} {
    foreach x [dict get $tapped $row_y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} {
    continue
  }
  set name "STREET_TAP_[incr added]"
  set inst [odb::dbInst_create $block $tap_master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation [$box xMin] $row_y
  $inst setPlacementStatus FIRM
}

puts "streets.tcl: $added taps added in short rows"
