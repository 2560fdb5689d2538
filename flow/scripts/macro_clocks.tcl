# ==============================================================================
# macro_clocks.tcl  -  SRAM clock pins off the tree build, then beside a leaf
# ==============================================================================
# The tree builder would give the SRAM clock pins a tree of their own, clocked
# far from the registers. They are taken off before the build and hung after it
# on the register tree below their own clock net.
set ::macro_clock_pins {rclk wclk clk}

proc macro_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::macro_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend found $iterm }
        }
    }
    return $found
}

proc disconnect_macro_clocks {} {
    set ::macro_clock_nets {}
    foreach iterm [macro_clock_iterms] {
        lappend ::macro_clock_nets [list [$iterm getInst] [[$iterm getMTerm] getName] [$iterm getNet]]
        $iterm disconnect
    }
    puts "macro_clocks: [llength $::macro_clock_nets] SRAM clock pins taken off the tree"
}

# Nets reached from a clock net through the tree's buffers and inverters, not
# through clock gates, that drive register clock pins. A net that drives only
# clock gates is not a leaf, since it lies high in the tree.
proc leaf_nets {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc nearest_leaf {x y leaves} {
    set best ""
    set best_distance inf
    foreach net $leaves {
        set driver [lindex [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {$driver eq ""} continue
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# Each SRAM gets a copy of the driver of the leaf nearest to its clock pins,
# fed from that driver's input and placed beside the pins. The SRAM is then
# clocked with the leaf's registers, while its clock pins (25 fF each) stay
# off the leaf, whose slew they would double. A leaf driven by a clock gate
# feeds a BUFx12 copy directly.
proc reconnect_macro_clocks {} {
    set block [ord::get_db_block]
    set pins_of [dict create]
    foreach entry $::macro_clock_nets {
        lassign $entry inst pin net
        dict lappend pins_of $inst [list $pin $net]
    }

    set index 0
    dict for {inst pins} $pins_of {
        lassign [lindex $pins 0] first_pin root
        set box [[$inst findITerm $first_pin] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set leaf [nearest_leaf $x $y [leaf_nets $root]]
        if {$leaf eq ""} { set leaf $root }

        set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
        set source $leaf
        set driver [lindex [lmap iterm [$leaf getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
        if {$driver ne "" && [regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
            set master [[$driver getInst] getMaster]
            set source [[lindex [lmap iterm [[$driver getInst] getITerms] {
                if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
        }

        # With CTB_SRAM_CLOCK_EARLY set, the copy is fed one buffer higher in
        # the tree, so that the SRAM is clocked a stage ahead of the leaf.
        if {$source ne $leaf && [info exists ::env(CTB_SRAM_CLOCK_EARLY)] && $::env(CTB_SRAM_CLOCK_EARLY)} {
            set parent [lindex [lmap iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
            if {$parent ne "" && [string match BUF* [[[$parent getInst] getMaster] getName]]} {
                set source [[lindex [lmap iterm [[$parent getInst] getITerms] {
                    if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
            }
        }

        set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
        set net    [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $source }
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach entry $pins { [$inst findITerm [lindex $entry 0]] connect $net }

        # Beside the pins, 3 um out, past the macro and its halo
        set outside [expr {([$inst getOrient] eq "MY" ? 3 : -3) * [$block getDbUnitsPerMicron]}]
        $buffer setLocation [expr {$x + $outside}] $y
        $buffer setPlacementStatus PLACED
        incr index
    }
    global_connect
    puts "macro_clocks: [llength $::macro_clock_nets] SRAM clock pins on $index buffers beside register leaves"
}
