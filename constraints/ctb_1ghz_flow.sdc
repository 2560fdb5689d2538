# ==============================================================================
# ctb_1ghz_flow.sdc  -  1 GHz grade with the test pins free
# ==============================================================================
# Placement and repair read this file. Scan enable and test mode are left free,
# so that shift paths get hold repair beside the functional paths.
set ctb_test_pins_free 1
source constraints/ctb_1ghz_func.sdc

# ------------------------------------------------------------------------------
# Test mode
# ------------------------------------------------------------------------------
# Test mode changes only while the clocks are stopped. Left free here, it would
# reach the ring outputs through the reset bypass as a core to ring path, so it
# is bounded at the scan clock period instead.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]
# Static while the clocks run, so no hold check applies.
set_false_path -hold -from [get_ports test_mode]
