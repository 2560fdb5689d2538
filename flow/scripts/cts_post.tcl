# ==============================================================================
# cts_post.tcl  -  after the clock tree build
# ==============================================================================
reconnect_macro_clocks

# Scan chains by clock leaf. Without the restitch, the chain file of an earlier
# build is removed, since the scan check would otherwise take it.
if {[info exists ::env(CTB_SCAN_RESTITCH)] && $::env(CTB_SCAN_RESTITCH)} {
    source $::env(CTB_FLOW_DIR)/scripts/scan_restitch.tcl
} else {
    file delete $::env(RESULTS_DIR)/scan_chains_cts.txt
}

# Port budgets follow the built tree, so the constraints are read again before
# timing repair. Reading them makes the clocks ideal again.
set ::clock_tree_built 1
read_sdc $::env(CTB_FLOW_SDC)
set_propagated_clock [all_clocks]

# Hold repair may use the delay cells that CTB_HOLD_DELAY_CELLS names. One
# delay cell takes the place of a chain of buffers.
if {[info exists ::env(CTB_HOLD_DELAY_CELLS)] && $::env(CTB_HOLD_DELAY_CELLS) ne ""} {
    unset_dont_use [get_lib_cells $::env(CTB_HOLD_DELAY_CELLS)]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
