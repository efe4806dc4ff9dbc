# ============================================================================
# check_floorplan.tcl -- placed design against floorplan and scan targets
# ============================================================================

# Environment: LAYOUT_DB (placed database), CHECK_LEVEL (tm_partition or
# tm_slice) and CHECK_CONFIG (the level's flow settings). Every check prints
# PASS or FAIL. A check that cannot run fails, and so does the script.

# ============================================================================
# Targets by level
# ============================================================================

# The partition's utilization is the specification's. The top's is a limit
# for routing, since the specification gives the top none. The slice's
# clock pin stands over u_part0 near the north-west corner. Wires across a
# cut of an arm may take 70 % of the tracks of its two upper routing layers.
set targets {
  tm_partition {
    max_utilization 0.54
    min_street      4.0
    street_count    5
    macro_orient    {fakeram_256x128 {R0 MY} fakeram_256x64 {R0 MY}}
    route_layer     M6
    supply_layer    M6
    pin_layer       M5
    pin_pitch       0.048
    pin_offset      0.012
  }
  tm_slice {
    max_utilization 0.70
    max_channel     12.0
    macro_orient    {fakeregfile_128x64 {R0 MY}}
    part_orient     {u_part0 R0 u_part1 MY u_part2 MX u_part3 R180}
    route_layer     M7
    supply_layer    M9
    clock_max_x     12.0
    max_track_share 0.70
    arm_layers      {horizontal {M4 0.048 M6 0.064} vertical {M5 0.048 M7 0.064}}
    run_ahead_cells {^u_egress\.g_port\\?\[\d\\?\]\.g_entry\\?\[\d+\\?\]\.}
  }
}

set passed 0
set failed 0

proc result {ok name detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Settings from the level's flow configuration
proc config_value {file name} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*?)\\s*$" $text -> value]} {
    error "$name is not set in $file"
  }
  return $value
}

proc bus_bit {name} {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name 0]
}

# ============================================================================
# Utilization and keep-outs
# ============================================================================

proc check_area {block rules} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set macro_area 0.0
  set cell_area 0.0
  set cells 0
  set slvt_cells 0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      if {[string match *_SL [$master getName]]} {
        incr slvt_cells
      }
    }
  }
  set utilization [expr {$cell_area / ($core_area - $macro_area)}]
  set limit [dict get $rules max_utilization]
  result [expr {$utilization <= $limit}] utilization \
    [format "%.1f %% of %.0f um2 free core (cells %.0f um2, limit %.0f %%)" \
       [expr {100 * $utilization}] [expr {$core_area - $macro_area}] $cell_area [expr {100 * $limit}]]

  set slvt_share [expr {double($slvt_cells) / $cells}]
  result [expr {$slvt_share <= 0.35}] slvt_share \
    [format "%.1f %% of %d cells (limit 35 %%)" [expr {100 * $slvt_share}] $cells]

  # Macros inside the core and apart
  set outside {}
  set overlaps {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend outside [$inst getName]
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend overlaps [$inst getName]
      }
    }
  }
  result [expr {![llength $outside]}] macros_in_core "[llength $macros] macros, outside: $outside"
  result [expr {![llength $overlaps]}] macros_apart "overlapping: $overlaps"

  # No standard cell on a macro
  set covered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
      set macro_box [$macro getBBox]
      if {[$box xMin] < [$macro_box xMax] && [$macro_box xMin] < [$box xMax] &&
          [$box yMin] < [$macro_box yMax] && [$macro_box yMin] < [$box yMax]} {
        incr covered
        break
      }
    }
  }
  result [expr {$covered == 0}] keep_outs "$covered cells on macros"
  return $macros
}

# ============================================================================
# Macro orientation and streets
# ============================================================================

proc check_macros {block rules macros} {
  set wrong {}
  set allowed [dict get $rules macro_orient]
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {[dict exists $allowed $master]} {
      if {[$inst getOrient] ni [dict get $allowed $master]} {
        lappend wrong "[$inst getName] [$inst getOrient]"
      }
    }
  }
  if {[dict exists $rules part_orient]} {
    dict for {name orient} [dict get $rules part_orient] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "no instance $name"
      }
      if {[$inst getOrient] ne $orient} {
        lappend wrong "$name [$inst getOrient]"
      }
    }
  }
  result [expr {![llength $wrong]}] macro_orientation "wrong: $wrong"

  # Facing pin edges of neighbouring macros leave a street. Macros stacked
  # in one column share their street.
  if {[dict exists $rules min_street]} {
    set narrow {}
    set street_edges {}
    foreach inst $macros {
      if {[$inst getOrient] ne "MY"} {
        continue
      }
      set box [$inst getBBox]
      set nearest {}
      foreach other $macros {
        set other_box [$other getBBox]
        if {[$other getOrient] eq "R0" && [$other_box xMin] >= [$box xMax] &&
            [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]} {
          set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
          if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
          }
        }
      }
      if {$nearest eq ""} {
        lappend narrow "[$inst getName] faces no macro"
      } elseif {$nearest < [dict get $rules min_street]} {
        lappend narrow "[$inst getName] $nearest um"
      }
      dict set street_edges [$box xMax] 1
    }
    set streets [dict size $street_edges]
    result [expr {![llength $narrow] && $streets == [dict get $rules street_count]}] streets \
      "$streets streets of [dict get $rules street_count], narrow: $narrow"
  }

  # Gaps between partitions: a plain one holds no cell and is a channel
  if {[dict exists $rules max_channel]} {
    set parts {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq "tm_partition"} {
        lappend parts $inst
      }
    }
    result [expr {[llength $parts] == 4}] partitions "[llength $parts] partitions placed"

    # Partition pins on the top's M5 tracks in every copy
    set off_track {}
    foreach inst $parts {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
          continue
        }
        set box [$iterm getBBox]
        set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        set steps [expr {($x - 0.012) / 0.048}]
        if {abs($steps - round($steps)) > 0.01} {
          lappend off_track "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    result [expr {![llength $off_track]}] partition_pin_tracks "off the M5 tracks: [lrange $off_track 0 4]"
    set wide {}
    foreach inst $parts {
      foreach other $parts {
        set gap [partition_gap [$inst getBBox] [$other getBBox]]
        if {$gap eq ""} {
          continue
        }
        lassign $gap x_min y_min x_max y_max
        set width [um [expr {min($x_max - $x_min, $y_max - $y_min)}]]
        if {$width > [dict get $rules max_channel] && [cells_in $block $gap] == 0} {
          lappend wide "[$inst getName]-[$other getName] $width um"
        }
      }
    }
    result [expr {![llength $wide]}] channels "plain channels over [dict get $rules max_channel] um: $wide"
  }
}

# The gap between two boxes that face each other east-west or north-south
proc partition_gap {box other} {
  set y_overlap [expr {[$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}]
  set x_overlap [expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]}]
  if {$y_overlap && [$other xMin] > [$box xMax]} {
    return [list [$box xMax] [expr {max([$box yMin], [$other yMin])}] \
                 [$other xMin] [expr {min([$box yMax], [$other yMax])}]]
  }
  if {$x_overlap && [$other yMin] > [$box yMax]} {
    return [list [expr {max([$box xMin], [$other xMin])}] [$box yMax] \
                 [expr {min([$box xMax], [$other xMax])}] [$other yMin]]
  }
  return ""
}

proc cells_in {block area} {
  lassign $area x_min y_min x_max y_max
  set count 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      incr count
    }
  }
  return $count
}

# ============================================================================
# Pins
# ============================================================================

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  error "port [$bterm getName] has no pin shape"
}

proc pin_edge {block box} {
  set die [$block getDieArea]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc check_partition_pins {block rules} {
  set die [$block getDieArea]
  set die_width [um [$die dx]]
  set pitch [dict get $rules pin_pitch]
  set offset [dict get $rules pin_offset]
  set wrong_edge {}
  set off_track {}
  set wrong_layer {}
  set west_half {}
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [pin_box $bterm]
    set name [$bterm getName]
    if {[pin_edge $block $box] ne "south"} {
      lappend wrong_edge $name
    }
    set x [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set steps [expr {($x - $offset) / $pitch}]
    if {abs($steps - round($steps)) > 0.01} {
      lappend off_track $name
    }
    if {$x < $die_width / 2} {
      lappend west_half $name
    }
    lappend pins [list $x $name]
  }
  set pins [lsort -real -index 0 $pins]
  result [expr {![llength $wrong_edge]}] pin_side "[llength $pins] pins, off the south edge: [lrange $wrong_edge 0 4]"
  result [expr {![llength $west_half]}] pin_half "in the west half: [lrange $west_half 0 4]"

  # Mirrored copies stay on tracks when the die width is whole pitches
  set width_steps [expr {$die_width / $pitch}]
  result [expr {![llength $off_track] && abs($width_steps - round($width_steps)) < 0.01}] pin_tracks \
    "off track: [lrange $off_track 0 4], die width $die_width um"

  # clk in the middle of the group
  set names [lmap pin $pins {lindex $pin 1}]
  set clk_index [lsearch -exact $names clk]
  set middle [expr {([llength $names] - 1) / 2.0}]
  result [expr {$clk_index >= 0 && abs($clk_index - $middle) <= 0.1 * [llength $names]}] pin_clock \
    "clk is pin $clk_index of [llength $names]"

  # Groups in order, west to east
  set order {wr_data wr_meta wr_inject wr_row wr_bank wr_valid rd_row rd_bank rd_valid
             rsp_valid rsp_corrected rsp_uncorrectable rsp_meta scan_out scan_in scan_en
             rst_n clk rsp_data}
  set last -1
  set out_of_order {}
  foreach name $names {
    set rank [lsearch -exact $order [lindex [bus_bit $name] 0]]
    if {$rank < 0} {
      error "pin $name is in no group"
    }
    if {$rank < $last} {
      lappend out_of_order $name
    }
    set last [expr {max($last, $rank)}]
  }
  result [expr {![llength $out_of_order]}] pin_order "out of order: [lrange $out_of_order 0 4]"
}

proc check_slice_pins {block rules} {
  set die [$block getDieArea]
  set widths {in_valid 1 in_sop 1 in_eop 1 in_bytes 5 in_prio 3 in_dest 2 in_data 256 in_cfg 0
              pfc_xoff 8 eg_valid 1 eg_sop 1 eg_eop 1 eg_bytes 5 eg_prio 3 eg_err 1 eg_data 256
              eg_cfg 0 cr_valid 1 cr_prio 3}
  set sides {in_ west pfc_ west eg_ east cr_ east clk north rst_n north scan_ south}
  set wrong_side {}
  set port_spans {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    lassign [bus_bit $name] bus bit
    set box [pin_box $bterm]
    set edge [pin_edge $block $box]
    set expected ""
    dict for {prefix side} $sides {
      if {[string match "$prefix*" $name]} {
        set expected $side
        break
      }
    }
    if {$expected eq ""} {
      error "port $name has no side"
    }
    if {$edge ne $expected} {
      lappend wrong_side "$name $edge"
    }

    # Port index of the pin, port 0 at the north end
    if {[dict exists $widths $bus]} {
      set width [dict get $widths $bus]
      set port [expr {$width ? $bit / $width : 0}]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend port_spans "$expected $port" $y
    }
    if {$name eq "clk"} {
      set clk_x [um [expr {[$box xMin] - [$die xMin]}]]
    }
  }
  result [expr {![llength $wrong_side]}] pin_side "wrong: [lrange $wrong_side 0 4]"
  result [expr {[info exists clk_x] && $clk_x < [dict get $rules clock_max_x]}] pin_clock \
    "clk [expr {[info exists clk_x] ? "$clk_x um from the west end" : "missing"}]"

  set interleaved {}
  foreach side {west east} {
    for {set port 0} {$port < 3} {incr port} {
      set upper [dict get $port_spans "$side $port"]
      set lower [dict get $port_spans "$side [expr {$port + 1}]"]
      if {[tcl::mathfunc::min {*}$upper] <= [tcl::mathfunc::max {*}$lower]} {
        lappend interleaved "$side port $port"
      }
    }
  }
  result [expr {![llength $interleaved]}] pin_order "ports not together, north to south: $interleaved"
}

# ============================================================================
# Slice floorplan
# ============================================================================

# Partitions flush with the corners of a square die, link macros in the
# vertical arms and the run-ahead buffers east of the vertical arm
proc check_slice_floorplan {block rules} {
  set die [$block getDieArea]
  result [expr {[$die dx] == [$die dy]}] square \
    [format "die %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]

  set corners {u_part0 {xMin yMax} u_part1 {xMax yMax} u_part2 {xMin yMin} u_part3 {xMax yMin}}
  set loose {}
  dict for {name edges} $corners {
    set box [[$block findInst $name] getBBox]
    foreach edge $edges {
      if {[$box $edge] != [$die $edge]} {
        lappend loose "$name $edge"
      }
    }
  }
  result [expr {![llength $loose]}] partition_corners "off the die edge: $loose"

  # Arms between the partitions
  set west_edge  [[[$block findInst u_part0] getBBox] xMax]
  set east_edge  [[[$block findInst u_part1] getBBox] xMin]
  set south_edge [[[$block findInst u_part2] getBBox] yMax]
  set north_edge [[[$block findInst u_part0] getBBox] yMin]

  set stray {}
  set links 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    incr links
    set box [$inst getBBox]
    if {[$box xMin] < $west_edge || [$box xMax] > $east_edge ||
        ([$box yMin] < $north_edge && [$box yMax] > $south_edge)} {
      lappend stray [$inst getName]
    }
  }
  result [expr {$links == 8 && ![llength $stray]}] link_macros \
    "$links link macros, outside the vertical arms: $stray"

  # Run-ahead entries in the horizontal arm east of the vertical arm. The
  # flow leaves them unfenced, because a region around them walled them in
  # and the routes along its sides overflowed.
  set entries 0
  set outside 0
  set x_sum 0.0
  foreach inst [$block getInsts] {
    if {![regexp [dict get $rules run_ahead_cells] [$inst getName]]} {
      continue
    }
    incr entries
    set box [$inst getBBox]
    set x_sum [expr {$x_sum + [um [$box xMin]]}]
    if {[$box xMin] < $east_edge || [$box yMin] < $south_edge || [$box yMax] > $north_edge} {
      incr outside
    }
  }
  result [expr {$entries > 0 && $outside == 0}] run_ahead \
    [format "%d entry cells, %d outside the arm east of the vertical arm, mean x %.1f um" \
       $entries $outside [expr {$entries ? $x_sum / $entries : 0}]]

  check_arm_cuts $block $rules $west_edge $east_edge $south_edge $north_edge
}

# Nets across lines through the arms against the tracks of the arm's upper
# layers. A net crosses where it has pins on both sides of the line and its
# span along the line meets the arm.
proc check_arm_cuts {block rules west_edge east_edge south_edge north_edge} {
  set die [$block getDieArea]
  set side [$die xMax]
  set cuts {}
  foreach x [list [expr {$west_edge / 2}] $west_edge [expr {$side / 2}] $east_edge \
               [expr {($east_edge + $side) / 2}]] {
    lappend cuts [list x $x $south_edge $north_edge horizontal]
  }
  foreach y [list [expr {$north_edge + 1000}] [expr {($north_edge + $side) / 2}] \
               [expr {$south_edge - 1000}] [expr {$south_edge / 2}]] {
    lappend cuts [list y $y $west_edge $east_edge vertical]
  }

  set spans {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] > 1} {
      lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
                          [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
    }
  }

  set full {}
  foreach cut $cuts {
    lassign $cut axis position low high direction
    set crossing 0
    foreach span $spans {
      lassign $span x_min x_max y_min y_max
      if {$axis eq "x"} {
        set across [expr {$x_min < $position && $x_max > $position && $y_max >= $low && $y_min <= $high}]
      } else {
        set across [expr {$y_min < $position && $y_max > $position && $x_max >= $low && $x_min <= $high}]
      }
      incr crossing $across
    }
    set tracks 0
    foreach {layer pitch} [dict get $rules arm_layers $direction] {
      set tracks [expr {$tracks + int([um [expr {$high - $low}]] / $pitch)}]
    }
    set share [expr {double($crossing) / $tracks}]
    puts [format "  cut %s = %.1f um: %d nets, %d tracks, %.1f %%" $axis [um $position] $crossing $tracks [expr {100 * $share}]]
    if {$share > [dict get $rules max_track_share]} {
      lappend full [format "%s = %.1f um %.1f %%" $axis [um $position] [expr {100 * $share}]]
    }
  }
  result [expr {![llength $full]}] arm_tracks \
    "[llength $cuts] cuts, over [expr {100 * [dict get $rules max_track_share]}] % of the tracks: $full"
}

# ============================================================================
# Scan chains
# ============================================================================

# Scan inputs and the chain's output port behind a net, through buffers and
# inverters that repair may have put on the stitching wires
proc chain_loads {net port depth} {
  set found {}
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    lappend found [list port $port]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list scan $inst]
    } elseif {$depth > 0 && [regexp {^(BUF|INV|HB)} $master]} {
      set found [concat $found [chain_loads [output_net $inst] $port [expr {$depth - 1}]]]
    }
  }
  return $found
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc check_chains {block chain_count} {
  set scan_flops 0
  set plain_flops {}
  set open_inputs {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master]} {
      incr scan_flops
      if {[[$inst findITerm SI] getNet] eq "NULL"} {
        lappend open_inputs [$inst getName]
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      lappend plain_flops [$inst getName]
    }
  }
  result [expr {![llength $plain_flops]}] scan_swap "$scan_flops scan flops, plain: [lrange $plain_flops 0 4]"
  result [expr {![llength $open_inputs]}] scan_inputs "open SI: [lrange $open_inputs 0 4]"

  set visited 0
  set broken {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "no scan ports for chain $chain"
    }
    set net [$scan_in getNet]
    set length 0
    set reached 0
    while {$net ne "NULL" && $length <= $scan_flops} {
      set loads [chain_loads $net "scan_out\[$chain\]" 6]
      if {[lsearch -index 0 $loads port] >= 0} {
        set reached 1
        break
      }
      if {[llength $loads] != 1} {
        break
      }
      incr length
      set net [output_net [lindex $loads 0 1]]
    }
    if {!$reached} {
      lappend broken "chain $chain stops after $length flops"
    }
    incr visited $length
    puts "  chain $chain: $length flops"
  }
  result [expr {![llength $broken] && $visited == $scan_flops}] scan_chains \
    "$chain_count chains hold $visited of $scan_flops scan flops. $broken"
}

# ============================================================================
# Routing layers
# ============================================================================

proc layer_number {name} {
  if {![regexp {^M(\d+)$} $name -> number]} {
    error "layer $name is no metal"
  }
  return $number
}

proc check_layers {block rules config} {
  set route_layer [config_value $config MAX_ROUTING_LAYER]
  result [expr {$route_layer eq [dict get $rules route_layer]}] routing_layer \
    "flow routes to $route_layer, target [dict get $rules route_layer]"

  set top_signal [layer_number $route_layer]
  set high_pins {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set limit [expr {[$bterm getSigType] in {POWER GROUND} ? [layer_number [dict get $rules supply_layer]] : $top_signal}]
        if {[layer_number $layer] > $limit} {
          lappend high_pins "[$bterm getName] $layer"
        }
      }
    }
  }
  result [expr {![llength $high_pins]}] pin_layers "above their layer: [lrange $high_pins 0 4]"

  set supply_top 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          set supply_top [expr {max($supply_top, [layer_number [$layer getName]])}]
        }
      }
    }
  }
  result [expr {$supply_top == [layer_number [dict get $rules supply_layer]]}] supply_layer \
    "grid ends on M$supply_top, target [dict get $rules supply_layer]"
}

# ============================================================================
# Run
# ============================================================================

if {[catch {
  set level $::env(CHECK_LEVEL)
  set config $::env(CHECK_CONFIG)
  if {![dict exists $targets $level]} {
    error "no targets for level $level"
  }
  set rules [dict get $targets $level]

  read_db $::env(LAYOUT_DB)
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no design in $::env(LAYOUT_DB)"
  }

  set macros [check_area $block $rules]
  check_macros $block $rules $macros
  if {$level eq "tm_partition"} {
    check_partition_pins $block $rules
  } else {
    check_slice_pins $block $rules
    check_slice_floorplan $block $rules
  }
  check_chains $block [config_value $config SCAN_CHAINS]
  check_layers $block $rules $config
} message]} {
  result 0 run "cannot run: $message"
}

puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
