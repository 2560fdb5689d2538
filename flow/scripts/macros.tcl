# ==============================================================================
# macros.tcl  -  queue and line-buffer macro placement
# ==============================================================================
# Macros are found by master and by the lane or bank index in their path, and
# go to the slots of the floorplan data. They are locked so that no later step
# moves them.
source $::env(CTB_FLOORPLAN_DATA)

# The signal pins are 24 nm squares on M4 at the macro's west side (east once
# mirrored), 48 nm from the ends of the M4 supply rails. A via dropped onto a
# pin from M5 overlaps a rail end, so M5 is blocked over the pin column and
# the router reaches the pins on M4 from the side.
proc place_in_slot {inst slot} {
    lassign $slot x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED

    set block [ord::get_db_block]
    set box   [$inst getBBox]
    set strip [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
    set west  [expr {$orientation eq "MY" ? [$box xMax] - $strip : [$box xMin]}]
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
        $west [$box yMin] [expr {$west + $strip}] [$box yMax]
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
