# ==============================================================================
# macros.tcl  -  queue and line-buffer macro placement
# ==============================================================================
# Macros are found by master and by the lane or bank index in their path, and
# go to the slots of the floorplan data. They are locked so that no later step
# moves them.
source $::env(CTB_FLOORPLAN_DATA)

proc place_in_slot {inst slot} {
    lassign $slot x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

# Flattened names keep the netlist's escaped brackets, as in gen_lane\[0\].
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    set name   [$inst getName]
    if {$master eq "fakeregfile_128x64" && [regexp {gen_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
        place_in_slot $inst $::floorplan(queue,$lane)
        incr placed
    } elseif {$master eq "fakeram7_256x32" && [regexp {gen_bank\\?\[([0-9]+)\\?\]} $name -> bank]} {
        place_in_slot $inst $::floorplan(bank,$bank)
        incr placed
    }
}

set expected [expr {$::floorplan(lanes) + 8}]
if {$placed != $expected} {
    error "placed $placed macros of $expected"
}
