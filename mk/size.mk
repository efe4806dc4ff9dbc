# ============================================================================
# size.mk -- cell counts by module at synthesis
# ============================================================================

.PHONY: size size-tm_partition size-tm_slice

size: $(addprefix size-,$(LEVELS))

size-tm_partition: $(BUILD)/tm_partition/size/size_table.txt
size-tm_slice:     $(BUILD)/tm_slice/size/size_table.txt

# The netlist keeps every module, with logic optimized across their borders,
# so its total equals that of the level's own synthesis.
$(BUILD)/tm_partition/size/size_table.txt: $(PARTITION_RTL) constraints/tm_partition.sdc tools/size.tcl scripts/size_table.tcl
	$(call run_size,tm_partition,$(dir $@),$(PARTITION_RTL),constraints/tm_partition.sdc,)
	tclsh scripts/size_table.tcl $(dir $@)size.v tm_partition $@
	cat $@

$(BUILD)/tm_slice/size/size_table.txt: $(ALL_RTL) constraints/tm_slice.sdc tools/size.tcl scripts/size_table.tcl
	$(call run_size,tm_slice,$(dir $@),$(ALL_RTL),constraints/tm_slice.sdc,tm_partition)
	tclsh scripts/size_table.tcl $(dir $@)size.v tm_slice $@
	cat $@
