# ==============================================================================
# cts_pre.tcl  -  before the clock tree build
# ==============================================================================
source $::env(CTB_FLOW_DIR)/scripts/macro_clocks.tcl
disconnect_macro_clocks
