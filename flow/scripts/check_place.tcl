# ==============================================================================
# check_place.tcl  -  placed design held to the constraint and layout rules
# ==============================================================================
source $::env(CTB_FLOORPLAN_DATA)
set failures 0

# The first 20 failures are printed, the rest only counted.
proc fail {text} {
    if {[incr ::failures] <= 20} { puts "FAIL: $text" }
}

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CTB_STAGE).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Each query of the SDC must find something, so the queries are wrapped while
# it is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::checked_$query
    proc $query {args} [format {
        set found [::checked_%1$s {*}$args]
        if {![llength $found]} { fail "SDC: %1$s $args matches nothing" }
        return $found
    } $query]
}
read_sdc $::env(CTB_FLOW_SDC)
foreach query $queries {
    rename $query {}
    rename ::checked_$query $query
}

set unconstrained $::env(REPORTS_DIR)/unconstrained_$::env(CTB_STAGE).rpt
check_setup -unconstrained_endpoints -verbose > $unconstrained
if {[file size $unconstrained] > 0} {
    fail "unconstrained endpoints, listed in $unconstrained"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core [$block getCoreArea]
set strip_x [expr {round($::floorplan(strip_x) * $dbu)}]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box  [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {LOCKED FIRM}} {
        fail "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "macro $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name leaves the core"
    }
    if {[$box xMax] > $strip_x} {
        fail "macro $name reaches the east strip"
    }
    foreach other $boxes {
        lassign $other other_name x0 y0 x1 y1
        if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
            fail "macros $name and $other_name overlap"
        }
    }
    lappend boxes [list $name {*}$edges]
}
if {[llength $boxes] != $::floorplan(lanes) + 8} {
    fail "[llength $boxes] macros, not [expr {$::floorplan(lanes) + 8}]"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
# The grid is checked as at the floorplan, since cells stand on rows only after
# detailed placement; their own supply pins are checked above.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        fail "supply net $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box  [[lindex [$bterm getBPins] 0] getBBox]
    set edge [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east"
                  : [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
    switch -glob -- $name {
        cu_*        { set wanted west }
        bin_*       { set wanted east }
        clk - rst_n { set wanted south }
        default     { set wanted north }
    }
    if {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, not $wanted"
    }
    if {$edge in {north south} && [$box xMax] > $strip_x} {
        fail "pin $name stands in the east strip"
    }
}

# ------------------------------------------------------------------------------
# Floorplan rules
# ------------------------------------------------------------------------------
# Queues in the west with a gap of zero or at least 14 um for taps, the first
# and last flush with the core's north and south edges, and each inner queue
# inside its band. Banks four to the north edge and four to the south edge in
# facing pairs (MY, then R0), clear of the middle 16.2 um of the south edge.
set lanes $::floorplan(lanes)
set band  [expr {([$core yMax] - [$core yMin]) / double($lanes)}]
set queues {}
set banks  {north {} south {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    set box [$inst getBBox]
    if {$master eq "fakeregfile_128x64" && [regexp {gen_lane\\?\[([0-9]+)\\?\]} $name -> lane]} {
        set gap [expr {([$box xMin] - [$core xMin]) / double($dbu)}]
        if {$gap > 0.001 && $gap < 14.0} {
            fail "queue $lane stands [format %.3f $gap] um from the west edge, under 14 um"
        }
        set top    [expr {[$core yMax] - $lane * $band}]
        set bottom [expr {$top - $band}]
        if {$lane == 0 && [$box yMax] != [$core yMax]} {
            fail "queue 0 is not flush with the core's north edge"
        } elseif {$lane == $lanes - 1 && [$box yMin] != [$core yMin]} {
            fail "queue $lane is not flush with the core's south edge"
        } elseif {[$box yMin] < $bottom - 1 || [$box yMax] > $top + 1} {
            fail "queue $lane leaves its band"
        }
    } elseif {$master eq "fakeram7_256x32"} {
        if {[$box yMax] == [$core yMax]} {
            dict lappend banks north [list [$box xMin] [$box xMax] [$inst getOrient]]
        } elseif {[$box yMin] == [$core yMin]} {
            dict lappend banks south [list [$box xMin] [$box xMax] [$inst getOrient]]
        } else {
            fail "bank $name stands on neither the north nor the south edge"
        }
    }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clear  [expr {round(8.1 * $dbu)}]
dict for {edge placed} $banks {
    if {[llength $placed] != 4} {
        fail "[llength $placed] banks on the $edge edge, not 4"
        continue
    }
    set placed [lsort -integer -index 0 $placed]
    foreach {west east} $placed {
        if {[lindex $west 2] ne "MY" || [lindex $east 2] ne "R0"} {
            fail "banks on the $edge edge at x = [expr {[lindex $west 0] / double($dbu)}] are not a facing pair"
        }
    }
    if {$edge eq "south"} {
        foreach bank $placed {
            lassign $bank x0 x1
            if {$x0 < $middle + $clear && $middle - $clear < $x1} {
                fail "a bank stands in the middle 16.2 um of the south edge"
            }
        }
    }
}

# Each lane's record and bin pins inside its band
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(cu_valid|cu_ready|cu_data|bin_valid|bin_ready|bin_count|bin_value|bin_bypass|bin_ctx)\[([0-9]+)\]$} \
            $name -> port bit]} continue
    set width [dict get {cu_valid 1 cu_ready 1 cu_data 64 bin_valid 1 bin_ready 1 bin_count 3
                         bin_value 4 bin_bypass 4 bin_ctx 36} $port]
    set lane [expr {$bit / $width}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set top [expr {[$core yMax] - $lane * $band}]
    if {[$box yMin] < $top - $band || [$box yMax] > $top} {
        fail "pin $name stands outside the band of lane $lane"
    }
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
# Each chain is walked from scan_in to scan_out through buffers and inverters;
# every scan flop must lie on exactly one chain of one clock.
proc next_scan_input {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} { lappend found {*}[next_scan_input $output] }
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] { if {[$bterm getName] eq $port} { return 1 } }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [reaches_port $output $port]} { return 1 }
        }
    }
    return 0
}

set on_chain [dict create]
set lengths {}
for {set chain 0} {$chain <= 16} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set length 0
    while {[llength [set next [next_scan_input $net]]] == 1} {
        set flop [lindex $next 0]
        if {[dict exists $on_chain $flop]} {
            fail "chain $chain meets [$flop getName] twice"
            break
        }
        dict set on_chain $flop $chain
        incr length
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $next] > 1} {
        fail "chain $chain forks after $length flops"
    }
    if {![reaches_port $net scan_out\[$chain\]]} {
        fail "chain $chain does not end at scan_out\[$chain\]"
    }
    lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    # Spare flops have their clocks tied low and stay off the chains
    if {[string match spare_* [$inst getName]]} {
        if {[dict exists $on_chain $inst]} {
            fail "spare flop [$inst getName] is on a chain"
        }
        continue
    }
    incr scan_flops
    if {![dict exists $on_chain $inst]} {
        fail "scan flop [$inst getName] is on no chain"
    }
}
set core_lengths [lrange $lengths 0 15]
if {[tcl::mathfunc::max {*}$core_lengths] > 1.02 * [tcl::mathfunc::min {*}$core_lengths] + 4} {
    fail "core chains are unbalanced: $core_lengths"
}
puts "scan: $scan_flops flops, chain lengths $lengths"

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
if {$failures} {
    puts "check_place: $failures failures in $::env(CTB_STAGE)"
    exit 1
}
puts "check_place: $::env(CTB_STAGE) passes"
