# ============================================================================
# write_views.tcl -- partition abstract and timing view of one corner
# ============================================================================

# One corner a session: with several loaded, the fast view would take the
# slow clock-to-output and hide hold misses at the top. The SDC is read in
# mode view, which leaves out the port drivers.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)

set ::env(SDC_MODE) view
read_sdc $::env(VIEW_SDC)
source $::env(VIEW_RC)

# A routed partition is read with its parasitics and its built clock tree
if {[info exists ::env(LAYOUT_SPEF)]} {
  read_spef $::env(LAYOUT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Latency outside the partition belongs to the top
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
