# ============================================================================
# signoff.mk -- full rebuild, sign-off runs and hand-off views
# ============================================================================

SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: signoff signoff-tm_partition signoff-tm_slice own-checks handoff

# ============================================================================
# Sign-off
# ============================================================================

# The partition is signed off first, because the slice's levels check reads
# that run's verdict on the same GDS and RTL. The slice is judged on the
# layout of its repair stage, which replaces the flow's final layout.
signoff: signoff-tm_slice own-checks

signoff-tm_partition: final-tm_partition views-tm_partition
	signoff run signoff/tm_partition.toml -j $(SIGNOFF_JOBS)

signoff-tm_slice: signoff-tm_partition eco-tm_slice
	signoff run signoff/tm_slice.toml -j $(SIGNOFF_JOBS)

# Targets that the sign-off command does not measure
own-checks: reset-xcheck reset-xcheck-tm_partition reset-xcheck-tm_slice \
            scan-shift-tm_partition scan-shift-tm_slice \
            clock-tree flat-timing port-budgets check-tm_partition check-tm_slice

# ============================================================================
# Hand-off views
# ============================================================================

# GDS and LEF of both levels, the partition's Liberty per corner, and the
# netlists and parasitics that sign-off wrote from the final layouts.
handoff: port-budgets
	mkdir -p $(HANDOFF_DIR)
	cp $(BUILD)/tm_partition/final/tm_partition.gds $(BUILD)/tm_slice/final/tm_slice.gds $(HANDOFF_DIR)/
	cp $(VIEW_DIR)/tm_partition.lef $(VIEW_DIR)/tm_partition_*.lib $(HANDOFF_DIR)/
	cp constraints/tm_partition.sdc constraints/tm_slice.sdc $(HANDOFF_DIR)/
	for level in $(LEVELS); do \
	  cp $(SIGNOFF_OUT)/$$level/layout/final.v $(HANDOFF_DIR)/$$level.v && \
	  for spef in $(SIGNOFF_OUT)/$$level/parasitics/*.spef; do \
	    cp $$spef $(HANDOFF_DIR)/$$level.$$(basename $$spef) || exit 1; \
	  done || exit 1; \
	done
	ls -l $(HANDOFF_DIR)
