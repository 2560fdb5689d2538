# ==============================================================================
# eco_paths.tcl  -  timing of the paths through a change's spare cells
# ==============================================================================
# Run once for each corner and mode on a metal revision's routed database.
# Every path through an output of a used spare, and every path into a used
# spare flop, is reported by its worst setup and hold slack.
foreach lib $::env(CTB_PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(CTB_PATHS_DB)

set ::clock_tree_built 1
read_sdc $::env(CTB_PATHS_SDC)
set_propagated_clock [all_clocks]

source $::env(CTB_SET_RC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CTB_RC_RULES)
set spef $::env(CTB_PATHS_WORK)/paths_$::env(CTB_PATHS_CORNER).spef
write_spef $spef
read_spef $spef
file delete $spef

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
proc slack {paths} {
    if {![llength $paths]} {
        return "-"
    }
    return [format %.1f [get_property [lindex $paths 0] slack]]
}

set label "$::env(CTB_PATHS_CORNER) $::env(CTB_PATHS_MODE)"
set worst_setup inf
set worst_hold inf
set count 0
foreach name $::env(CTB_PATHS_SPARES) {
    set cell [get_cells $name]
    if {![llength $cell]} {
        puts "FAIL: no cell $name"
        exit 1
    }
    set pins [get_pins -of_objects $cell -filter "direction == output"]
    if {[regexp {flop} $name]} {
        set pins [concat $pins [get_pins $name/D] [get_pins $name/SI]]
    }
    foreach pin $pins {
        set setup [slack [find_timing_paths -through $pin -path_delay max]]
        set hold  [slack [find_timing_paths -through $pin -path_delay min]]
        puts [format "path %-8s %-30s setup %8s ps  hold %8s ps" $label [get_full_name $pin] $setup $hold]
        if {$setup ne "-"} { set worst_setup [expr {min($worst_setup, $setup)}] }
        if {$hold ne "-"}  { set worst_hold  [expr {min($worst_hold, $hold)}] }
        incr count
    }
}
puts [format "worst %s over %d pins: setup %s ps, hold %s ps" $label $count $worst_setup $worst_hold]
