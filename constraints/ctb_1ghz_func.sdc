# ==============================================================================
# ctb_1ghz_func.sdc  -  functional mode of the 1 GHz grade
# ==============================================================================
# The port budgets are the neighbours' absolute delays, so only the core period
# differs from the first revision's functional mode.
set core_period 1000
set cu_budget   530
set bin_budget  470

source constraints/ctb_clocks.sdc

# The grade's flow constraints read this file with the test pins left free.
if {![info exists ctb_test_pins_free]} {
    # Functional mode: test mode held low, so the reset synchronizers are in use.
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: scan enable held low, so only capture paths are timed.
    set_case_analysis 0 [get_ports scan_en]
}

source constraints/ctb_ports.sdc
