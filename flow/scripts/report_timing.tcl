# ==============================================================================
# report_timing.tcl  -  setup and hold of a saved stage at the slow corner
# ==============================================================================
# Reads the stage with the slow libraries alone and the functional SDC, with
# its 5% derates, and wires estimated from the placement.
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CTB_STAGE).odb
read_sdc $::env(CTB_REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/timing_$::env(CTB_STAGE).rpt
report_checks -path_delay max -group_path_count 30 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report

puts "timing $::env(CTB_STAGE), slow corner:\
      setup WNS [format %.1f [worst_slack -max]] TNS [format %.1f [total_negative_slack -max]],\
      hold WNS [format %.1f [worst_slack -min]] TNS [format %.1f [total_negative_slack -min]] (ps)"
puts "paths in $report"
