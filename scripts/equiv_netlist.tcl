# ============================================================================
# equiv_netlist.tcl -- placed netlist for the equivalence check
# ============================================================================

# The RTL ties the scan outputs low and the placed design drives them from
# the chains, so both sides drop them. Taps and fillers have no function.

read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out\[} [$bterm getName]]} {
    $bterm disconnect
    odb::dbBTerm_destroy $bterm
  }
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LAYOUT_VERILOG)
