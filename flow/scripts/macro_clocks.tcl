# ==============================================================================
# macro_clocks.tcl  -  SRAM clock pins off the tree build, then on a leaf
# ==============================================================================
# The tree builder would give the SRAM clock pins a tree of their own, clocked
# far from the registers. They are taken off before the build and joined after
# it to the nearest leaf net of the register tree below their own clock net.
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
# through clock gates, with the register clock pins that each drives.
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
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}

proc nearest_leaf {inst leaves} {
    lassign [$inst getLocation] x y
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

proc reconnect_macro_clocks {} {
    foreach entry $::macro_clock_nets {
        lassign $entry inst pin net
        set leaf [nearest_leaf $inst [leaf_nets $net]]
        if {$leaf eq ""} { set leaf $net }
        [$inst findITerm $pin] connect $leaf
    }
    puts "macro_clocks: [llength $::macro_clock_nets] SRAM clock pins joined to register leaves"
}
