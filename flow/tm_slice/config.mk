# ============================================================================
# config.mk -- slice top layout settings
# ============================================================================

export DESIGN_NAME     = tm_slice
export DESIGN_NICKNAME = tm_slice
export PLATFORM        = asap7

FLOW_DIR   = $(PROJECT_DIR)/flow
LEVEL_DIR  = $(FLOW_DIR)/tm_slice
KIT_LIBS   = $(PLATFORM_DIR)/lib/NLDM
VIEW_DIR   = $(PROJECT_DIR)/build/tm_partition/views

# ============================================================================
# Netlist, constraints and libraries
# ============================================================================

export VERILOG_FILES       = $(PROJECT_DIR)/rtl/tm_slice.sv
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/tm_slice/synth/synth.v
export SDC_FILE            = $(PROJECT_DIR)/constraints/tm_slice.sdc
export PROJECT_SDC         = $(SDC_FILE)

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

# The partition comes in as its abstract and the timing views written from
# its placed database
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(KIT_LIBS)/fakeregfile_128x64.lib $(VIEW_DIR)/tm_partition_slow.lib
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(KIT_LIBS)/fakeregfile_128x64.lib $(VIEW_DIR)/tm_partition_fast.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(VIEW_DIR)/tm_partition.lef

# ============================================================================
# Floorplan
# ============================================================================

# The slice is square: two partitions and a 45.1 um vertical arm across,
# two partitions and a 229.0 um horizontal arm down. The vertical arm is
# sized for the wires between the centre and its link ports and free lists,
# and the horizontal arm follows from the partition, which is 91.9 um wider
# than high. The side is 1.08 um times an odd number, so it is a whole number
# of rows and sites and an odd number of half M5 pitches, and the mirrored
# partitions' pins land on tracks.
export DIE_AREA  = 0 0 433.08 433.08
export CORE_AREA = 0 0 433.08 433.08

export FOOTPRINT_TCL       = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO    = 0.5 0.5
export MACRO_ROWS_HALO_X   = 0.216
export MACRO_ROWS_HALO_Y   = 0.27
export POST_TAPCELL_TCL    = $(FLOW_DIR)/common/streets.tcl
export PDN_TCL             = $(LEVEL_DIR)/pdn.tcl
export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/tools/slice_layout.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/common/scan_swap.tcl

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7
export FASTROUTE_TCL        = $(LEVEL_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/fastroute.tcl

# The last overflow still fell by a few tracks a round when the stock 30
# rounds ended
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# ============================================================================
# Placement
# ============================================================================

export PLACE_DENSITY         = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/place_gate.tcl
export SCAN_CHAINS           = 8

# The router's last violations were end-of-line rules on M2 and M4 at the
# pins of a group of queue manager cells and repair buffers in the east arm.
# Two sites on each side of every cell leave room to reach the pins, where
# one was not always enough.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 2

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(LEVEL_DIR)/clock.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/common/post_cts.tcl

export TNS_END_PERCENT   = 100
export HOLD_SLACK_MARGIN = 20

# ============================================================================
# Finishing
# ============================================================================

# The partition's own GDS is merged. The kit has no layout for the link
# macro, so its cell may stay empty.
export ADDITIONAL_GDS       = $(PROJECT_DIR)/build/tm_partition/final/tm_partition.gds
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/common/final_rc.tcl

# ============================================================================
# Timing repair on the routed slice
# ============================================================================

export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN  = 20
export ECO_SLEW_MARGIN  = 10
export ECO_CAP_MARGIN   = 10
