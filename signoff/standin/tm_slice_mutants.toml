# ============================================================================
# tm_slice_mutants.toml -- slice mutants without the allocator's stores
# ============================================================================

# Stand-in for the slice's own mutant check while it cannot run. That check
# simulates the written-out copy of the RTL in Verilator, which ignores the
# variable base of the indexed part-selects written for the allocator's
# stores by partition, so the unmutated copy already fails. Here the
# allocator is kept whole, and every other module draws mutants as usual.
include = "signoff/tm_slice.toml"
name    = "tm_slice_mutants"

[[mutants.keep]]
module = "tm_allocator"
reason = "the written-out copy of its stores by partition simulates wrongly in Verilator, so its mutants cannot be judged"
