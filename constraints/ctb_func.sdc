# ==============================================================================
# ctb_func.sdc  -  functional mode constraints
# ==============================================================================
set core_period 1176
set cu_budget   530
set bin_budget  470

source constraints/ctb_clocks.sdc

# Functional mode: test mode held low, so the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: scan enable held low, so only capture paths are timed.
set_case_analysis 0 [get_ports scan_en]

source constraints/ctb_ports.sdc
