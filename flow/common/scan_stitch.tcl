# ============================================================================
# scan_stitch.tcl -- scan chains stitched by location
# ============================================================================

# The scan flops are ordered along a serpentine over bands of the core, then
# cut into SCAN_CHAINS chains of equal length. Chain c runs from port
# scan_in[c] to port scan_out[c]. SI takes the previous flop's QN net, so
# every stage inverts, which the shift test expects of SDFH.

set block       [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set band        [ord::microns_to_dbu 12.0]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFH} [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "scan_stitch.tcl: [$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan_stitch.tcl: $flop_count scan flops for $chain_count chains"
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Stitch each chain
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last  [expr {($chain + 1) * $flop_count / $chain_count - 1}]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch.tcl: no port pair for chain $chain"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }

  for {set k $first} {$k <= $last} {incr k} {
    set inst [lindex $flops $k 3]
    [$inst findITerm SI] connect $previous
    set previous [output_net $block $inst]
  }

  # The RTL ties the chain output low; drop the tie cell. The port gets a
  # buffer of its own, since port buffering ran before the chain existed.
  set tied [$scan_out getNet]
  $scan_out disconnect
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  lassign [[lindex $flops $last 3] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      if {[regexp {^TIE} [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  puts "scan_stitch.tcl: chain $chain, [expr {$last - $first + 1}] flops"
}

# The chain output buffers join the supplies
global_connect
