# ==============================================================================
# cts_post.tcl  -  after the clock tree build
# ==============================================================================
reconnect_macro_clocks

# Port budgets follow the built tree, so the constraints are read again before
# timing repair. Reading them makes the clocks ideal again.
set ::clock_tree_built 1
read_sdc $::env(CTB_FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
