# ==============================================================================
# config_4lane.mk  -  flow settings of the four-lane derivative
# ==============================================================================
# The derivative takes every setting from flow/config.mk unless it is given
# again here.
include $(CTB_ROOT)/flow/config.mk

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
export CTB_BIN_ORDER       = $(CTB_FLOW_DIR)/pins/bin_order_4lane.txt

# Core outline, frozen at four lanes. The first four-lane placement, in a core
# of 197.86 x 142.56 um derived from the synthesized area, placed 14,427 um2
# of cells, taps and macros. At aspect 1.40 on whole sites and rows, the core
# of 199.584 x 142.56 um brings that nearest to 50% (50.7%), against 49.2% for
# the next size up.
export CTB_CORE_SIZE       = 199.584 142.56

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------
# Spare clusters on a grid of pitch 16.6 x 15.8 um over the wider core
export CTB_SPARE_GRID      = 12 9
