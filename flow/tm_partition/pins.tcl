# ============================================================================
# pins.tcl -- partition pins on the spine-facing edge
# ============================================================================

# The pins sit on the south edge, in the east half that faces the vertical
# arm, with clk near the middle of the group. Every pin lies on an M5 track,
# and the die width is a whole number of M5 pitches, so the mirrored copies
# at the top land on tracks too.

set block      [ord::get_db_block]
set die        [$block getDieArea]
set die_width  [ord::dbu_to_microns [$die dx]]
set pin_layer  M5
set pin_pitch  0.096
set pin_depth  0.384
set track_zero 0.012

# Pin order, west to east. The response flags and metadata, scan and reset
# stand west of clk and the response data east of it, which brings clk
# within 10 % of the middle of the group.
set groups {
  {wr_data           descending}
  {wr_meta           descending}
  {wr_inject         descending}
  {wr_row            descending}
  {wr_bank           descending}
  {wr_valid          descending}
  {rd_row            descending}
  {rd_bank           descending}
  {rd_valid          descending}
  {rsp_valid         ascending}
  {rsp_corrected     ascending}
  {rsp_uncorrectable ascending}
  {rsp_meta          ascending}
  {scan_out          ascending}
  {scan_in           descending}
  {scan_en           descending}
  {rst_n             descending}
  {clk               descending}
  {rsp_data          ascending}
}

proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

set ordered {}
foreach group $groups {
  lassign $group prefix direction
  set members {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regsub {\[\d+\]$} $name {}] eq $prefix} {
      lappend members [list [bit_index $name] $name]
    }
  }
  if {![llength $members]} {
    error "pins.tcl: no port matches $prefix"
  }
  set sort_order [expr {$direction eq "ascending" ? "-increasing" : "-decreasing"}]
  foreach member [lsort -integer -index 0 $sort_order $members] {
    lappend ordered [lindex $member 1]
  }
}

set port_count [llength [$block getBTerms]]
if {[llength $ordered] != $port_count} {
  error "pins.tcl: ordered [llength $ordered] of $port_count ports"
}

# Centre the group on the middle of the east half, on a track
set group_width [expr {($port_count - 1) * $pin_pitch}]
set centre      [expr {0.75 * $die_width}]
set first_track [expr {round(($centre - $group_width / 2 - $track_zero) / 0.048)}]
set x [expr {$track_zero + 0.048 * $first_track}]

foreach name $ordered {
  place_pin -pin_name $name -layer $pin_layer \
    -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
  set x [expr {$x + $pin_pitch}]
}

puts "pins.tcl: [llength $ordered] pins on $pin_layer, south edge"
