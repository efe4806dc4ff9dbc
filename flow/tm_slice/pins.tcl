# ============================================================================
# pins.tcl -- slice pins by edge and port
# ============================================================================

# Ingress and flow control sit on the west edge and egress and credits on
# the east edge, inside the horizontal arm, because the top routes over a
# partition only on M7. Each port's pins stay together, port 0 at the north
# end. Pins alternate between every second track of M4 and of M6, so that
# some 1,100 pins an edge spread over the arm's height.

set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]
set part_master [[$block findInst u_part0] getMaster]
set arm_bottom  [ord::dbu_to_microns [$part_master getHeight]]
set arm_top     [expr {$die_height - $arm_bottom}]
set arm_west    [ord::dbu_to_microns [$part_master getWidth]]
set arm_east    [expr {$die_width - $arm_west}]
set pin_depth   0.5
set edge_margin 1.0

proc port_pins {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}

# Pins of one port: each bus contributes bits W*port to W*port+W-1
proc port_group {port buses} {
  set names {}
  foreach {bus width} $buses {
    for {set bit [expr {$width * $port}]} {$bit < $width * ($port + 1)} {incr bit} {
      if {![llength [port_pins "$bus\\\[$bit\\\]"]]} {
        error "pins.tcl: no port $bus\[$bit\]"
      }
      lappend names "$bus\[$bit\]"
    }
  }
  return $names
}

# Place names north to south at x, spread over the M4 and M6 sites between
# low and high
proc place_edge {names x low high} {
  set sites {}
  for {set y [expr {0.012 + 0.048 * ceil($low / 0.048)}]} {$y < $high} {set y [expr {$y + 0.096}]} {
    lappend sites [list $y M4 0.024]
  }
  for {set y [expr {0.016 + 0.064 * ceil($low / 0.064)}]} {$y < $high} {set y [expr {$y + 0.128}]} {
    lappend sites [list $y M6 0.032]
  }
  set sites [lsort -real -decreasing -index 0 $sites]
  set count [llength $names]
  if {$count > [llength $sites]} {
    error "pins.tcl: $count pins for [llength $sites] sites at x $x"
  }
  set step [expr {double([llength $sites]) / $count}]
  for {set k 0} {$k < $count} {incr k} {
    lassign [lindex $sites [expr {int($k * $step)}]] y layer width
    place_pin -pin_name [lindex $names $k] -layer $layer \
      -location [list $x $y] -pin_size [list 0.5 $width]
  }
  puts "pins.tcl: $count pins at x $x"
}

# ============================================================================
# West edge: ingress and flow control
# ============================================================================

set west {in_cfg}
for {set port 0} {$port < 4} {incr port} {
  lappend west {*}[port_group $port {in_valid 1 in_sop 1 in_eop 1 in_bytes 5 in_prio 3 in_dest 2 in_data 256 pfc_xoff 8}]
}
place_edge $west [expr {$pin_depth / 2}] [expr {$arm_bottom + $edge_margin}] [expr {$arm_top - $edge_margin}]

# ============================================================================
# East edge: egress and credits
# ============================================================================

set east {eg_cfg}
for {set port 0} {$port < 4} {incr port} {
  lappend east {*}[port_group $port {eg_valid 1 eg_sop 1 eg_eop 1 eg_bytes 5 eg_prio 3 eg_err 1 eg_data 256 cr_valid 1 cr_prio 3}]
}
place_edge $east [expr {$die_width - $pin_depth / 2}] [expr {$arm_bottom + $edge_margin}] [expr {$arm_top - $edge_margin}]

# ============================================================================
# North edge: clock and reset
# ============================================================================

# The clock enters on M7 at the north-west corner, over u_part0, and its
# trunk runs south over the partition on M7. The pin must be one track wide
# and on an M7 track: a wider pin breaks the layer's width table and one off
# the tracks has no access point (DRT-0073). The column chosen lies between
# the M7 straps and clear of the M9 straps above.
set arm_centre [expr {($arm_west + $arm_east) / 2}]
set clock_x    [expr {0.016 + 0.064 * 110}]
place_pin -pin_name clk -layer M7 -location [list $clock_x [expr {$die_height - $pin_depth / 2}]] \
  -pin_size [list 0.032 $pin_depth]

# Reset enters at the north end of the vertical arm, next to its register
place_pin -pin_name rst_n -layer M5 \
  -location [list [expr {0.012 + 0.048 * round(($arm_centre - 0.012) / 0.048)}] [expr {$die_height - $pin_depth / 2}]] \
  -pin_size [list 0.024 $pin_depth]

# ============================================================================
# South edge: scan
# ============================================================================

set south [list scan_en]
for {set chain 0} {$chain < 24} {incr chain} {
  lappend south "scan_in\[$chain\]"
}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend south "scan_out\[$chain\]"
}
set x [expr {0.012 + 0.048 * round(($arm_centre - 0.144 * [llength $south] / 2 - 0.012) / 0.048)}]
foreach name $south {
  place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_depth / 2}]] \
    -pin_size [list 0.024 $pin_depth]
  set x [expr {$x + 0.144}]
}

# Every port must have been placed
set placed [expr {[llength $west] + [llength $east] + 2 + [llength $south]}]
if {$placed != [llength [$block getBTerms]]} {
  error "pins.tcl: placed $placed of [llength [$block getBTerms]] ports"
}
