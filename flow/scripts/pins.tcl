# ==============================================================================
# pins.tcl  -  port placement by edge
# ==============================================================================
source $::env(CTB_FLOORPLAN_DATA)

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    }
    return $names
}

proc place_pins_at {names layer edge_x edge_y slots} {
    if {[llength $names] > [llength $slots]} {
        error "[llength $names] pins for [llength $slots] slots, from [lindex $names 0]"
    }
    foreach name $names slot [lrange $slots 0 [llength $names]-1] {
        set location [expr {$edge_x eq "" ? [list $slot $edge_y] : [list $edge_x $slot]}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    }
}

lassign $::floorplan(die) die_left die_bottom die_right die_top
set lanes $::floorplan(lanes)

# ------------------------------------------------------------------------------
# West: CU records, one band a lane, lane 0 in the north
# ------------------------------------------------------------------------------
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names [list cu_valid\[$lane\] cu_ready\[$lane\]]
    for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
        lappend names cu_data\[$bit\]
    }
    place_pins_at $names M4 $die_left "" $::floorplan(lane_slots,$lane)
}

# ------------------------------------------------------------------------------
# East: bins in the pin order file, at the heights of the lane's west pins
# ------------------------------------------------------------------------------
# A blank line ends a lane's block.
set order [open $::env(CTB_BIN_ORDER)]
set blocks {}
set block {}
foreach line [split [read $order] "\n"] {
    set line [string trim $line]
    if {[string match "#*" $line]} continue
    if {$line eq ""} {
        if {[llength $block]} { lappend blocks $block }
        set block {}
    } else {
        lappend block $line
    }
}
if {[llength $block]} { lappend blocks $block }
close $order

if {[llength $blocks] != $lanes} {
    error "pin order file holds [llength $blocks] lanes, the design $lanes"
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    place_pins_at [lindex $blocks $lane] M4 $die_right "" $::floorplan(lane_slots,$lane)
}

# ------------------------------------------------------------------------------
# North: register ring, then scan and test
# ------------------------------------------------------------------------------
set north [port_names {ring_clk ring_rst_n ring_in_valid ring_in_ready ring_in_data[*]
                       ring_out_valid ring_out_ready ring_out_data[*]
                       scan_en test_mode scan_in[*] scan_out[*]}]
place_pins_at $north M5 "" $die_top $::floorplan(north_slots)

# ------------------------------------------------------------------------------
# South: core clock and reset at the centre
# ------------------------------------------------------------------------------
place_pins_at {clk rst_n} M5 "" $die_bottom $::floorplan(south_slots)

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
foreach bterm [[ord::get_db_block] getBTerms] {
    set status [[lindex [$bterm getBPins] 0] getPlacementStatus]
    if {$status ni {FIRM LOCKED PLACED COVER}} {
        error "port [$bterm getName] has no place"
    }
}
