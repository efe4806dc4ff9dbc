# ============================================================================
# Makefile -- Filefish-TM build, from RTL to layout and sign-off
# ============================================================================

LEVELS       := tm_partition tm_slice
BUILD        := build
FLOW_HOME    ?= /opt/orfs/flow
SIGNOFF_HOME ?= /opt/signoff
NUM_CORES    ?= 8

export FLOW_HOME NUM_CORES

# ============================================================================
# Kit
# ============================================================================

KIT_DIR       := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR   := $(KIT_DIR)/lib/NLDM
KIT_TECH_LEF  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
KIT_VT        := R L SL
KIT_CELL_LEFS := $(foreach vt,$(KIT_VT),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                 $(KIT_DIR)/lef/fakeram_256x128.lef \
                 $(KIT_DIR)/lef/fakeram_256x64.lef \
                 $(KIT_DIR)/lef/fakeregfile_128x64.lef

kit_slow_libs = $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(1)VT_SS_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)VT_SS_nldm_220122.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(1)VT_SS_nldm_211120.lib.gz \
                $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(1)VT_SS_nldm_220123.lib \
                $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)VT_SS_nldm_211120.lib.gz

# Synthesis maps to RVT and LVT. SLVT is left to timing repair in layout,
# where its share can be watched. FAx1 is barred because parity trees built
# of full adders missed the clock at SS after placement.
SYNTH_LIBS     := $(call kit_slow_libs,R) $(call kit_slow_libs,L) \
                  $(KIT_LIB_DIR)/fakeram_256x128.lib \
                  $(KIT_LIB_DIR)/fakeram_256x64.lib \
                  $(KIT_LIB_DIR)/fakeregfile_128x64.lib
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* FAx1_*

# Layout bars what synthesis bars. DFFHQx4 has no scan twin, and the scan
# swap needs one for every flop. It goes on the flow's command line, because
# the platform overwrites the variable.
FLOW_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* FAx1_*

# ============================================================================
# Sources
# ============================================================================

PARTITION_RTL := rtl/tm_pkg.sv rtl/tm_ecc_pkg.sv rtl/tm_clock_gate.sv \
                 rtl/tm_data_ram.sv rtl/tm_side_ram.sv \
                 rtl/tm_ecc_encode.sv rtl/tm_ecc_decode.sv \
                 rtl/tm_sub_bank.sv rtl/tm_partition.sv
SLICE_RTL     := $(filter-out $(PARTITION_RTL),$(wildcard rtl/*.sv))
ALL_RTL       := $(PARTITION_RTL) $(SLICE_RTL)

include tools/tools.mk $(filter-out tools/tools.mk,$(wildcard tools/*.mk))
-include mk/*.mk

.PHONY: all synth floorplan place help
all: place

help:
	@echo "make synth | floorplan | place          every level"
	@echo "make synth-LEVEL | floorplan-LEVEL | place-LEVEL | equiv-LEVEL | check-LEVEL"
	@echo "levels: $(LEVELS)"

synth:     $(addprefix synth-,$(LEVELS))
floorplan: $(addprefix floorplan-,$(LEVELS))
place:     $(addprefix place-,$(LEVELS))

# ============================================================================
# Synthesis
# ============================================================================

.PHONY: synth-tm_partition synth-tm_slice
synth-tm_partition: $(BUILD)/tm_partition/synth/synth.v
synth-tm_slice:     $(BUILD)/tm_slice/synth/synth.v

$(BUILD)/tm_partition/synth/synth.v: $(PARTITION_RTL) constraints/tm_partition.sdc tools/synth.tcl
	$(call run_synthesis,tm_partition,$(BUILD)/tm_partition/synth,$(PARTITION_RTL),constraints/tm_partition.sdc,)

# The partition is a black box here. Its timing view joins at placement.
$(BUILD)/tm_slice/synth/synth.v: $(ALL_RTL) constraints/tm_slice.sdc tools/synth.tcl
	$(call run_synthesis,tm_slice,$(BUILD)/tm_slice/synth,$(ALL_RTL),constraints/tm_slice.sdc,tm_partition)

# ============================================================================
# Layout
# ============================================================================

# Each level runs the layout flow in its own folder. The netlist and the SDC
# are handed over as the flow's synthesis results, and make is told not to
# rebuild them.
flow_results = $(CURDIR)/$(BUILD)/$(1)/results/asap7/$(1)/base
flow_make    = $(MAKE) --no-print-directory -C $(BUILD)/$(1) -f $(FLOW_HOME)/Makefile \
                 DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/$(BUILD)/$(1) \
                 PROJECT_DIR=$(CURDIR) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
                 -o $(call flow_results,$(1))/1_2_yosys.v -o $(call flow_results,$(1))/1_2_yosys.sdc

# The synthesized netlist and the SDC enter the flow as its synthesis results.
# Since make is told not to rebuild anything on their account, a netlist or
# SDC that differs in content from the one that the flow was run with
# removes every layout result of the level, so that all its stages run
# again. A netlist that was only rewritten keeps the layout.
flow_level_dirs = $(foreach kind,results logs reports objects,$(BUILD)/$(1)/$(kind)/asap7/$(1))

define flow_inputs
$(call flow_results,$(1))/1_2_yosys.v: $(BUILD)/$(1)/synth/synth.v constraints/$(1).sdc
	if ! cmp -s $(BUILD)/$(1)/synth/synth.v $$@ || ! cmp -s constraints/$(1).sdc $$(dir $$@)1_2_yosys.sdc; then \
	  rm -rf $(call flow_level_dirs,$(1)); \
	  mkdir -p $$(dir $$@); \
	  cp $(BUILD)/$(1)/synth/synth.v $$@; \
	  cp constraints/$(1).sdc $$(dir $$@)1_2_yosys.sdc; \
	else \
	  touch $$@; \
	fi
endef
$(foreach level,$(LEVELS),$(eval $(call flow_inputs,$(level))))

$(foreach level,$(LEVELS),$(eval floorplan-$(level): $(call flow_results,$(level))/1_2_yosys.v))
$(foreach level,$(LEVELS),$(eval place-$(level): $(call flow_results,$(level))/1_2_yosys.v))
$(foreach level,$(LEVELS),$(foreach stage,cts route final,$(eval $(stage)-$(level): $(call flow_results,$(level))/1_2_yosys.v)))

floorplan-%:
	$(call flow_make,$*) floorplan

cts-% route-%: $(BUILD)/%/synth/synth.v
	$(call flow_make,$*) $(patsubst %-$*,%,$@)

# The finished level, where its sign-off configuration looks for it
final-%: $(BUILD)/%/synth/synth.v
	$(call flow_make,$*) finish
	mkdir -p $(BUILD)/$*/final
	cp $(call flow_results,$*)/6_final.def $(BUILD)/$*/final/$*.def
	cp $(call flow_results,$*)/6_final.gds $(BUILD)/$*/final/$*.gds

# Timing repair on the routed slice, finished as a flow variant of its own
# whose final layout then stands for the slice
ECO_RESULTS = $(CURDIR)/$(BUILD)/tm_slice/results/asap7/tm_slice/eco

eco-tm_slice: final-tm_slice
	$(call flow_make,tm_slice) FLOW_VARIANT=eco RUN_SCRIPT=$(CURDIR)/flow/tm_slice/eco.tcl \
	  RUN_LOG_NAME_STEM=5_4_eco run
	$(call flow_make,tm_slice) FLOW_VARIANT=eco do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(BUILD)/tm_slice/final/tm_slice.def
	cp $(ECO_RESULTS)/6_final.gds $(BUILD)/tm_slice/final/tm_slice.gds

# A constraint that matches nothing is only a warning to the timer, so the
# logs are searched for it.
place-%:
	$(call flow_make,$*) place
	! grep -H "WARNING STA-036[3-7]" $(BUILD)/$*/logs/asap7/$*/base/*.log

# ============================================================================
# Partition views
# ============================================================================

kit_corner_libs = $(foreach vt,$(KIT_VT),$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
                    $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz) \
                  $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib
VIEW_DIR := $(BUILD)/tm_partition/views

# The abstract and timing views come from the routed partition and its
# parasitics. VIEW_STAGE=place writes them from the placed partition, so that
# the top can be placed before the partition is routed, and figures that rest
# on such views are estimates.
VIEW_STAGE ?= final
ifeq ($(VIEW_STAGE),final)
VIEW_LAYOUT := LAYOUT_DB=$(call flow_results,tm_partition)/6_final.odb \
               LAYOUT_SPEF=$(call flow_results,tm_partition)/6_final.spef
else
VIEW_LAYOUT := LAYOUT_DB=$(call flow_results,tm_partition)/3_place.odb
endif

views-tm_partition:
	mkdir -p $(VIEW_DIR)
	$(foreach corner,slow:SS typical:TT fast:FF, \
	  VIEW_CORNER=$(word 1,$(subst :, ,$(corner))) \
	  VIEW_LIBS="$(call kit_corner_libs,$(word 2,$(subst :, ,$(corner))))" \
	  VIEW_SDC=constraints/tm_partition.sdc VIEW_RC=$(KIT_DIR)/setRC.tcl VIEW_DIR=$(VIEW_DIR) \
	  $(VIEW_LAYOUT) \
	  $(call run_layout,scripts/write_views.tcl,$(VIEW_DIR)/$(word 1,$(subst :, ,$(corner))).log) &&) true
	ls -l $(VIEW_DIR)

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_LIBS       := $(foreach vt,$(KIT_VT),$(call kit_slow_libs,$(vt))) \
                    $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib \
                    $(KIT_LIB_DIR)/fakeregfile_128x64.lib
EQUIV_REF_LIBS   := $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
                    $(KIT_LIB_DIR)/fakeram_256x128.lib $(KIT_LIB_DIR)/fakeram_256x64.lib \
                    $(KIT_LIB_DIR)/fakeregfile_128x64.lib

# The placed netlist, the last of the CI flow, against the RTL
equiv-tm_partition: $(BUILD)/tm_partition/equiv/net.v
	$(call run_equivalence,tm_partition,$(BUILD)/tm_partition/equiv/check,$(PARTITION_RTL),,$<)

equiv-tm_slice: $(BUILD)/tm_slice/equiv/net.v
	$(call run_equivalence,tm_slice,$(BUILD)/tm_slice/equiv/check,$(ALL_RTL),tm_partition,$<)

$(BUILD)/%/equiv/net.v: FORCE
	mkdir -p $(dir $@)
	LAYOUT_DB=$(call flow_results,$*)/3_place.odb LAYOUT_VERILOG=$@ \
	  $(call run_layout,scripts/equiv_netlist.tcl,$@.log)

FORCE:

# ============================================================================
# Views and pictures
# ============================================================================

PICTURE_LEFS = $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(wildcard $(VIEW_DIR)/tm_partition.lef)

# DEF of the placed level, for pictures and for the early sign-off run
def-%:
	LAYOUT_DB=$(call flow_results,$*)/3_place.odb LAYOUT_DEF=$(BUILD)/$*/3_place.def \
	  $(call run_layout,scripts/write_def.tcl,$(BUILD)/$*/3_place.def.log)

picture-%: def-%
	PICTURE_LEFS="$(PICTURE_LEFS)" $(call run_picture,$(BUILD)/$*/3_place.def,$(BUILD)/$*/3_place.png)

# Picture of the finished level, from its final DEF
picture-final-%:
	PICTURE_LEFS="$(PICTURE_LEFS)" $(call run_picture,$(BUILD)/$*/final/$*.def,$(BUILD)/$*/final/$*.png)

clean-%:
	rm -rf $(addprefix $(BUILD)/$*/,results logs reports objects)

# ============================================================================
# Floorplan and scan check
# ============================================================================

check-%:
	LAYOUT_DB=$(call flow_results,$*)/3_place.odb CHECK_LEVEL=$* \
	  CHECK_CONFIG=$(CURDIR)/flow/$*/config.mk \
	  $(call run_layout,scripts/check_floorplan.tcl,$(BUILD)/$*/check.log); \
	  status=$$?; grep -E "^(PASS|FAIL)|passed," $(BUILD)/$*/check.log; exit $$status

# ============================================================================
# Early sign-off
# ============================================================================

# The partition is judged on its placed DEF, the top on its netlist, since
# continuous integration places only the partition.
early-tm_partition: def-tm_partition
	signoff run signoff/tm_partition.toml --early $(BUILD)/tm_partition/3_place.def

early-tm_slice: $(BUILD)/tm_slice/synth/synth.v
	signoff run signoff/tm_slice.toml --early $<
