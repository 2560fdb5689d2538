# ==============================================================================
# config_east.mk  -  flow settings of the second revision
# ==============================================================================
# The second revision starts from the first revision's database after scan
# stitching and global placement, and takes every later stage's settings from
# flow/config.mk.
include $(CTB_ROOT)/flow/config.mk

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# The east edge moves in by 6% of the first revision's 185.76 um, to
# 174.61 um. The core keeps its 2.16 um margins on whole sites: 3,153 sites of
# 0.054 um leave 2.188 um on the east side.
export CTB_EAST_DIE        = 0.000 0.000 174.610 133.920
export CTB_EAST_CORE       = 2.160 2.160 172.422 131.760
export DIE_AREA            = $(CTB_EAST_DIE)
export CORE_AREA           = $(CTB_EAST_CORE)

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The chains are already stitched, so the netlist keeps them. The frozen
# check allows no rewiring of scan inputs, so they keep their order after the
# clock tree too.
export POST_GLOBAL_PLACE_TCL =
export CTB_SCAN_RESTITCH     = 0
