# ==============================================================================
# ctb_flow.sdc  -  functional clocks with the test pins free
# ==============================================================================
# Placement and repair read this file. Scan enable and test mode are left free,
# so that shift paths get hold repair beside the functional paths.
set core_period 1176
set cu_budget   530
set bin_budget  470

source constraints/ctb_clocks.sdc
source constraints/ctb_ports.sdc

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# Test mode changes only while the clocks are stopped. Left free here, it would
# reach the ring outputs through the reset bypass as a core to ring path, so it
# is bounded at the scan clock period instead.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]
# Static while the clocks run, so no hold check applies.
set_false_path -hold -from [get_ports test_mode]
