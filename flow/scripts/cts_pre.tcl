# ==============================================================================
# cts_pre.tcl  -  before the clock tree build
# ==============================================================================
source $::env(CTB_FLOW_DIR)/scripts/macro_clocks.tcl
disconnect_macro_clocks

# The platform estimates clock wires at about 51 ohm/um, where the tree runs on
# M5 at 19. Estimated on M5, the tree is built with fewer and smaller buffers.
set_wire_rc -clock -layer M5
