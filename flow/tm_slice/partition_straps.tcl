# ============================================================================
# partition_straps.tcl -- M7 supply straps over each partition's pin centre
# ============================================================================

# The ECO stage of commit 430a947 sourced this on the routed slice of run
# 87. The grid script now draws the same pair of straps over each
# partition, and no stage of the flow sources this file. A partition draws its current
# through its M6 supply pins, which run across its whole width, 0.288 um
# wide, at 1.32 ohm/um by the drop analysis's 0.38 ohm a square. The
# slice's M7 straps cross them every 10.8 um. In sign-off's drop analysis
# each partition's current enters at the centre of each pin, and every
# partition had its nearest VDD strap 3.08 um and its nearest VSS strap
# 2.22 um from that centre (drop 3.82 % and 2.81 %, run 86). Where a supply's
# nearest strap is more than 1 um from the pins' centre, a strap of the
# same width is added beside the centre, and the vias of the supply's
# nearest strap over the same partition are copied across to it: V6 to
# each of the partition's pins of that supply and V7 to each M8 strap.
# No signal is routed on M7 over a partition, and the script stops if a
# new strap meets any other shape on M7.

proc strap_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

proc box_overlaps {box x0 y0 x1 y1} {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Every M7 shape of any net, signal wires included, that meets the box
proc m7_shapes_in {x0 y0 x1 y1} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        if {[[$box getTechLayer] getName] eq "M7" && [box_overlaps $box $x0 $y0 $x1 $y1]} {
          lappend found "[$net getName] special"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    # Only a wire whose extent meets the box is searched shape by shape
    set extent [$wire getBBox]
    if {[$extent xMin] >= $x1 || [$extent xMax] <= $x0 || [$extent yMin] >= $y1 || [$extent yMax] <= $y0} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        continue
      }
      if {[[$shape getTechLayer] getName] eq "M7" &&
          [$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
        lappend found "[$net getName] wire"
      }
    }
  }
  return $found
}

proc add_partition_straps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {round(1.0 * $dbu)}]
  # Centres 0.864 um apart, as in the M7 pairs of pdn.tcl (0.544 um wide,
  # 0.32 um apart)
  set shift(VDD) [expr {-round(0.432 * $dbu)}]
  set shift(VSS) [expr {round(0.432 * $dbu)}]
  set added 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tm_partition"} {
      continue
    }
    set bbox [$inst getBBox]
    set centre [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    foreach name {VDD VSS} {
      set net [$block findNet $name]
      # The supply's M7 straps over this partition, nearest first
      set nearest ""
      set distance 0
      foreach box [strap_boxes $net M7] {
        # A strap over the partition covers most of its height
        set low [expr {max([$box yMin], [$bbox yMin])}]
        set high [expr {min([$box yMax], [$bbox yMax])}]
        if {2 * ($high - $low) < [$bbox yMax] - [$bbox yMin] ||
            [$box xMax] <= [$bbox xMin] || [$box xMin] >= [$bbox xMax]} {
          continue
        }
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        set away [expr {abs($middle - $centre)}]
        if {$nearest eq "" || $away < $distance} {
          set nearest $box
          set distance $away
        }
      }
      if {$nearest eq ""} {
        error "partition_straps.tcl: no $name strap on M7 over [$inst getName]"
      }
      if {$distance <= $limit} {
        puts "partition_straps.tcl: [$inst getName] $name strap [expr {double($distance) / $dbu}] um from the pins' centre, kept"
        continue
      }
      set width [expr {[$nearest xMax] - [$nearest xMin]}]
      set middle [expr {([$nearest xMin] + [$nearest xMax]) / 2}]
      set x0 [expr {$centre + $shift($name) - $width / 2}]
      set x1 [expr {$x0 + $width}]
      set y0 [expr {max([$nearest yMin], [$bbox yMin])}]
      set y1 [expr {min([$nearest yMax], [$bbox yMax])}]
      set others [m7_shapes_in $x0 $y0 $x1 $y1]
      if {[llength $others]} {
        error "partition_straps.tcl: a $name strap over [$inst getName] would meet [lsort -unique $others]"
      }
      set swire [$nearest getSWire]
      odb::dbSBox_create $swire [$nearest getTechLayer] $x0 $y0 $x1 $y1 STRIPE
      # The vias of the nearest strap, moved across
      set dx [expr {$centre + $shift($name) - $middle}]
      set vias 0
      foreach sw [$net getSWires] {
        foreach box [$sw getWires] {
          if {![$box isVia]} {
            continue
          }
          set vx [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$vx < [$nearest xMin] || $vx > [$nearest xMax] || [$box yMin] < $y0 || [$box yMax] > $y1} {
            continue
          }
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            error "partition_straps.tcl: a via of the $name strap over [$inst getName] is not a generated via"
          }
          # Only the strap's own vias, V6 down to the pins and V7 up to M8
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          if {$layers ni {{M6 M7} {M7 M8}}} {
            continue
          }
          set xy [$box getViaXY]
          odb::dbSBox_create $swire $via [expr {[lindex $xy 0] + $dx}] [lindex $xy 1] STRIPE
          incr vias
        }
      }
      if {$vias == 0} {
        error "partition_straps.tcl: the $name strap over [$inst getName] has no via to copy"
      }
      puts "partition_straps.tcl: [$inst getName] $name strap added at x = [expr {double($centre + $shift($name)) / $dbu}] um, $vias vias, was [expr {double($distance) / $dbu}] um from the pins' centre"
      incr added
    }
  }
  return $added
}
