# ==============================================================================
# write_netlist.tcl  -  netlist of a saved stage for the equivalence check
# ==============================================================================
# The RTL ties the scan outputs low, so they are taken off this copy, as off the
# reference. Taps carry no logic.
read_db $::env(CTB_NETLIST_FROM)
# Scan outputs are dropped for the equivalence check, and kept for the scan check
if {![info exists ::env(CTB_NETLIST_KEEP_SCAN)]} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
            odb::dbBTerm_destroy $bterm
        }
    }
}
write_verilog -remove_cells {TAPCELL*} $::env(CTB_NETLIST_TO)
