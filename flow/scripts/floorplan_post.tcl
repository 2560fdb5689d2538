# ==============================================================================
# floorplan_post.tcl  -  pins and scan flops after the outline
# ==============================================================================
source $::env(CTB_FLOW_DIR)/scripts/pins.tcl
source $::env(CTB_FLOW_DIR)/scripts/scan_swap.tcl
