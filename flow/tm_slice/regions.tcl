# ============================================================================
# regions.tcl -- run-ahead buffers between the east pin groups
# ============================================================================

# The run-ahead buffers take all eight response channels at edge 9, so they
# are held in the spine centre east of the vertical arm, between the pin
# groups of u_part1 and u_part3. Their cells may not leave the region, and
# other cells may still enter it.

set block [ord::get_db_block]
set band  [ord::microns_to_dbu 10.0]

# Entry registers and their clock gates. The output registers stay free:
# fenced with them, the cells that drive the east edge crowd the region's
# east side, where a trial placement had every overflowed gcell edge.
set pattern {^u_egress\.g_port\\?\[\d\\?\]\.g_entry\\?\[\d+\\?\]\.}
if {[info exists ::env(RUN_AHEAD_PATTERN)]} {
  set pattern $::env(RUN_AHEAD_PATTERN)
}

# ============================================================================
# Region
# ============================================================================

# West end at the vertical arm, east end at the far end of the pin group.
# A band along each partition edge stays free for the read request and write
# registers at the pins.
set north [$block findInst u_part1]
set south [$block findInst u_part3]
set pins_east 0
foreach part [list $north $south] {
  foreach iterm [$part getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pins_east [expr {max($pins_east, [[$iterm getBBox] xMax])}]
  }
}
set x_min [[$north getBBox] xMin]
set y_min [expr {[[$south getBBox] yMax] + $band}]
set y_max [expr {[[$north getBBox] yMin] - $band}]

set region [odb::dbRegion_create $block run_ahead]
odb::dbBox_create $region $x_min $y_min $pins_east $y_max
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region run_ahead]

# ============================================================================
# Members
# ============================================================================

set members 0
foreach inst [$block getInsts] {
  if {[regexp $pattern [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
if {$members == 0} {
  error "regions.tcl: no instance matches $pattern"
}

puts [format "regions.tcl: %d cells in %.3f %.3f %.3f %.3f um" $members \
  [ord::dbu_to_microns $x_min] [ord::dbu_to_microns $y_min] \
  [ord::dbu_to_microns $pins_east] [ord::dbu_to_microns $y_max]]
