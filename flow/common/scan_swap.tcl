# ============================================================================
# scan_swap.tcl -- replace every flop by its scan twin
# ============================================================================

# Each DFFHQNxN becomes SDFHxN of the same threshold and name, with SE on
# scan_en. SI is left open until the chains are stitched after global
# placement. The kit's SDFH has the same pins plus SE and SI.

set db      [ord::get_db]
set block   [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan_swap.tcl: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# A flop left without a twin would break a chain
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    error "scan_swap.tcl: [$inst getName] is still a [[$inst getMaster] getName]"
  }
}

puts "scan_swap.tcl: $swapped flops replaced by scan flops"
