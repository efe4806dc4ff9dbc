# ============================================================================
# post_cts.tcl -- constraints again on the built tree, then timing repair
# ============================================================================

# Port budgets count from the mean clock arrival at the registers, which is
# known only once the tree stands, so the SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
