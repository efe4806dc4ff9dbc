# ============================================================================
# config.mk -- buffer partition layout settings
# ============================================================================

export DESIGN_NAME     = tm_partition
export DESIGN_NICKNAME = tm_partition
export PLATFORM        = asap7

FLOW_DIR   = $(PROJECT_DIR)/flow
LEVEL_DIR  = $(FLOW_DIR)/tm_partition
KIT_LIBS   = $(PLATFORM_DIR)/lib/NLDM

# ============================================================================
# Netlist, constraints and libraries
# ============================================================================

export VERILOG_FILES       = $(PROJECT_DIR)/rtl/tm_partition.sv
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/tm_partition/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/tm_partition.sdc
export PROJECT_SDC         = $(SDC_FILE)

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_LIBS = $(KIT_LIBS)/fakeram_256x128.lib $(KIT_LIBS)/fakeram_256x64.lib
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                          $(PLATFORM_DIR)/lef/fakeram_256x64.lef

# DONT_USE_CELLS comes from the top Makefile's command line, because the
# platform would overwrite it here.

# ============================================================================
# Floorplan
# ============================================================================

# Sizes are derived in the floorplan run record. The height is the data
# macro column over a port band, the width gives 54 % utilization, and both
# are whole rows, sites and M5 pitches.
export DIE_AREA  = 0 0 193.968 102.060
export CORE_AREA = 1.080 1.080 192.888 100.980

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 0.5 0.5
export MACRO_ROWS_HALO_X   = 0.216
export MACRO_ROWS_HALO_Y   = 0.27
export POST_TAPCELL_TCL    = $(FLOW_DIR)/common/streets.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_gate.tcl
export SCAN_CHAINS           = 4

# ============================================================================
# Clock tree
# ============================================================================

# LVT clock buffers take about 25 ps off the tree, and a BUFx16f root
# with BUFx12f trunks takes a few more, which the slice's insertion limit
# needs. The list is repeated in CTS_ARGS, which replaces it.
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -root_buf BUFx16f_ASAP7_75t_L \
                                -tree_buf BUFx12f_ASAP7_75t_L \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl

export TNS_END_PERCENT   = 100
export HOLD_SLACK_MARGIN = 20
export SKIP_REPORT_METRICS = 0
