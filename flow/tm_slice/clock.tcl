# ============================================================================
# clock.tcl -- clock trunk from the corner pin to the centre root
# ============================================================================

set block       [ord::get_db_block]
set die         [$block getDieArea]
set die_width   [ord::dbu_to_microns [$die dx]]
set die_height  [ord::dbu_to_microns [$die dy]]
set part_master [[$block findInst u_part0] getMaster]
set arm_top     [expr {$die_height - [ord::dbu_to_microns [$part_master getHeight]]}]
set trunk_cell  BUFx16f_ASAP7_75t_SL

# The one instance whose name starts with a prefix, as insert_buffer
# numbers the names it is given
proc find_buffer {prefix} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock.tcl: [llength $found] instances named $prefix*"
  }
  return [lindex $found 0]
}

# ============================================================================
# Trunk buffers
# ============================================================================

# The pin lies over u_part0, so the first buffer stands in the arm straight
# below it and the net between them can only run south on M7.
set pin_box [[$block findBTerm clk] getBBox]
set clock_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
insert_buffer -net clk -buffer_cell $trunk_cell -buffer_name clk_corner -net_name clk_root \
  -location [list $clock_x [expr {$arm_top - 1.0}]]
set corner [find_buffer clk_corner]

# The east leg runs along the arm to the centre buffer, the root of the tree
insert_buffer -net [[[$corner findITerm Y] getNet] getName] -buffer_cell $trunk_cell \
  -buffer_name clk_centre -net_name clk_arm \
  -location [list [expr {$die_width / 2}] [expr {$die_height / 2}]]
set centre [find_buffer clk_centre]

# A buffer halfway along the leg, since one buffer driving the whole leg of
# some 320 um gave slews of 290 ps at the centre
insert_buffer -net [[[$corner findITerm Y] getNet] getName] -buffer_cell $trunk_cell \
  -buffer_name clk_midway -net_name clk_arm_east \
  -location [list [expr {($clock_x + $die_width / 2) / 2}] [expr {($arm_top - 1.0 + $die_height / 2) / 2}]]
set midway [find_buffer clk_midway]

set arm_nets [list [[$corner findITerm Y] getNet] [[$midway findITerm Y] getNet]]
set root_net [[$centre findITerm Y] getNet]
puts "clock.tcl: trunk [lmap net $arm_nets {$net getName}], root [$root_net getName]"

# ============================================================================
# Trunk wiring
# ============================================================================

# The trunk keeps the least width and takes twice the spacing. M6 and M7
# allow only the widths of a table (0.032, 0.160, 0.288 um and up), and a
# 0.160 um wire breaks RECTONLY where it narrows into the one-track pin.
set arm_names [lmap net $arm_nets {$net getName}]
create_ndr -name clock_trunk -spacing {M6:M7 0.064}
foreach net [list clk {*}$arm_names] {
  assign_ndr -ndr clock_trunk -net $net
}
set_net_routing -layers M7    [get_nets clk]
set_net_routing -layers M6-M7 [get_nets $arm_names]
set_dont_touch [get_cells [list [$corner getName] [$midway getName] [$centre getName]]]
set_dont_touch [get_nets [list clk {*}$arm_names]]

# ============================================================================
# Tree
# ============================================================================

# The tree grows below the centre buffer and balances the partitions by the
# clock latency inside them, which their timing views give, so their clock
# pins are tapped near the root. CTS_ARGS replaces the flow's whole argument
# list, so sink clustering, clock-net repair and the buffers are named here,
# as in the partition. The trunk and the tree take SLVT buffers, because
# with LVT ones a tree one level deeper put the latest sink at 617 ps,
# beyond the 600 ps limit. With the default cells the partition pins came
# 190 ps after the root and the latest sinks at 715 ps.
set_wire_rc -clock -layer M5
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -max_skew 40 -apply_ndr root_only \
  -root_buf BUFx16f_ASAP7_75t_SL -tree_buf BUFx12f_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}]
