# ==============================================================================
# ctb_shift.sdc  -  scan shift mode constraints
# ==============================================================================
# Every clock runs at 100 MHz, and every port outside the ring takes half the
# core period.
set core_period 10000
set cu_budget   5000
set bin_budget  5000

source constraints/ctb_clocks.sdc

# Scan shift: the test mode pin is held high, which bypasses the reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: scan enable held high, so only the chains are timed.
set_case_analysis 1 [get_ports scan_en]

source constraints/ctb_ports.sdc
