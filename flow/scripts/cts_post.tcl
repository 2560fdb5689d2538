# ==============================================================================
# cts_post.tcl  -  after the clock tree build
# ==============================================================================
# Port budgets follow the built tree, so the constraints are read again before
# timing repair.
reconnect_macro_clocks

set ::clock_tree_built 1
read_sdc $::env(CTB_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
