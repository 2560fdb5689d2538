# ==============================================================================
# config.mk  -  flow settings of ctb, by stage
# ==============================================================================
# Read by the flow's own Makefile. CTB_ROOT, CTB_NETLIST and CTB_FLOORPLAN come
# from the top Makefile.

# ------------------------------------------------------------------------------
# Design and platform
# ------------------------------------------------------------------------------
export DESIGN_NAME         = ctb
export PLATFORM            = asap7
export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC

export SYNTH_NETLIST_FILES = $(CTB_NETLIST)
export SDC_FILE            = $(CTB_ROOT)/constraints/ctb_flow.sdc

export CTB_FLOW_DIR        = $(CTB_ROOT)/flow
export CTB_FLOW_SDC        = $(SDC_FILE)
export CTB_BIN_ORDER       = $(CTB_FLOW_DIR)/pins/bin_order.txt
export CTB_FLOORPLAN_DATA  = $(CTB_FLOORPLAN).tcl

# ------------------------------------------------------------------------------
# Macros and corners
# ------------------------------------------------------------------------------
# Both SRAMs have typical views only, which serve at both corners. The SDC
# derates them by 10%.
SRAM_LIBS                  = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                             $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export ADDITIONAL_LEFS     = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                             $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS     = $(SRAM_LIBS)
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export GDS_ALLOW_EMPTY     = fake.*

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
include $(CTB_FLOORPLAN).mk

export POST_FLOORPLAN_TCL  = $(CTB_FLOW_DIR)/scripts/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(CTB_FLOW_DIR)/scripts/macros.tcl
export PDN_TCL             = $(CTB_FLOW_DIR)/scripts/pdn.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(CTB_FLOW_DIR)/scripts/scan_stitch.tcl
export TNS_END_PERCENT        = 100

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
export PRE_CTS_TCL            = $(CTB_FLOW_DIR)/scripts/cts_pre.tcl
export POST_CTS_TCL           = $(CTB_FLOW_DIR)/scripts/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# ------------------------------------------------------------------------------
# Final report
# ------------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL   = $(CTB_FLOW_DIR)/scripts/final_pre.tcl
