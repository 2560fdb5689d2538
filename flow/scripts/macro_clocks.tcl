# ==============================================================================
# macro_clocks.tcl  -  SRAM clock gates off the tree build, then beside a leaf
# ==============================================================================
# Each SRAM clock pin sits behind its own clock gate. The tree builder would
# give the gates and SRAMs a tree of their own, clocked far from the registers,
# so the gates' clock pins are taken off before the build and hung after it on
# the register tree below their own clock net.
set ::macro_clock_pins {rclk wclk clk}

proc net_driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { return $iterm }
    }
    error "[$inst getName] has no input pin"
}

# The clock pin of the gate in front of each SRAM clock pin, or the SRAM pin
# itself where no gate drives it.
proc macro_clock_iterms {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin $::macro_clock_pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set driver [net_driver_iterm [$iterm getNet]]
            if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate_clock [[$driver getInst] findITerm CLK]
                if {[$gate_clock getNet] ne "NULL" && $gate_clock ni $found} { lappend found $gate_clock }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc disconnect_macro_clocks {} {
    set ::macro_clock_nets {}
    foreach iterm [macro_clock_iterms] {
        lappend ::macro_clock_nets [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
    puts "macro_clocks: [llength $::macro_clock_nets] SRAM clock gates and pins taken off the tree"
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
        set driver [net_driver_iterm $net]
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

# Each gate gets a copy of the driver of the leaf nearest to it, fed from that
# driver's input and placed beside the gate, so that the SRAM is clocked with
# the leaf's registers while the gate and its SRAM pin stay off the leaf.
# CTB_SRAM_CLOCK_EARLY moves the copy's input that many buffers higher in the
# tree, so that the SRAM is clocked ahead of the leaf. A leaf driven by a clock
# gate feeds a BUFx12 copy directly.
proc reconnect_macro_clocks {} {
    set block  [ord::get_db_block]
    set levels [expr {[info exists ::env(CTB_SRAM_CLOCK_EARLY)] ? $::env(CTB_SRAM_CLOCK_EARLY) : 0}]
    set index  0
    foreach entry $::macro_clock_nets {
        lassign $entry target root
        set box [$target getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set leaf [nearest_leaf $x $y [leaf_nets $root]]
        if {$leaf eq ""} { set leaf $root }

        set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
        set source $leaf
        set driver [net_driver_iterm $leaf]
        if {$driver ne "" && [regexp {^(BUF|CKINV|INV)} [[[$driver getInst] getMaster] getName]]} {
            set master [[$driver getInst] getMaster]
            set source [[input_iterm [$driver getInst]] getNet]
        }
        for {set level 0} {$level < $levels && $source ne $leaf} {incr level} {
            set parent [net_driver_iterm $source]
            if {$parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} break
            set source [[input_iterm [$parent getInst]] getNet]
        }

        set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
        set net    [odb::dbNet_create $block sram_clock_$index]
        $net setSigType CLOCK
        [input_iterm $buffer] connect $source
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        $target connect $net

        # The wrapper's gate is the smallest, and took about 150 ps at SS to
        # drive an SRAM clock pin. CTB_SRAM_CLOCK_GATE names the size it gets.
        set inst [$target getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [info exists ::env(CTB_SRAM_CLOCK_GATE)]} {
            $inst swapMaster [[ord::get_db] findMaster $::env(CTB_SRAM_CLOCK_GATE)]
        }

        # A gate stands in a row, and the legalizer moves the copy next to it.
        # An SRAM pin gets its copy 3 um out, past the macro and its halo.
        if {[[$inst getMaster] isBlock]} {
            set x [expr {$x + ([$inst getOrient] eq "MY" ? 3 : -3) * [$block getDbUnitsPerMicron]}]
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr index
    }
    global_connect
    puts "macro_clocks: [llength $::macro_clock_nets] SRAM clock gates and pins on $index buffers beside register leaves"
    check_macro_clocks
}

# Each SRAM clock pin must be driven by a gate of its own, enabled by the net
# on that port's enable pin, so that no port is clocked by another's access.
set ::macro_clock_enables {clk ce_in rclk ren_in wclk wen_in}

# The net ahead of any buffers and delay cells that repair has put on a net
proc unbuffered {net} {
    while {$net ne "NULL"} {
        set driver [net_driver_iterm $net]
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
        set net [[input_iterm [$driver getInst]] getNet]
    }
    return $net
}

proc check_macro_clocks {} {
    set faults {}
    set checked 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach {pin enable} $::macro_clock_enables {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} continue
            incr checked
            set where "[$inst getName]/$pin"
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "$where has no clock net"
                continue
            }
            set driver [net_driver_iterm $net]
            if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                lappend faults "$where is not driven by a clock gate"
                continue
            }
            set loads [lmap load [$net getITerms] { if {[$load isInputSignal]} { set load } else continue }]
            if {[llength $loads] != 1} {
                lappend faults "$where shares its gate with [expr {[llength $loads] - 1}] other pins"
            }
            if {[unbuffered [[[$driver getInst] findITerm ENA] getNet]] ne [unbuffered [[$inst findITerm $enable] getNet]]} {
                lappend faults "$where has a gate that is not enabled by $enable"
            }
        }
    }
    if {!$checked || [llength $faults]} {
        foreach fault $faults { puts "macro_clocks: $fault" }
        error "macro_clocks: [llength $faults] of $checked SRAM clock pins are not gated by their own access"
    }
    puts "macro_clocks: $checked SRAM clock pins each on a gate of their own access"
}

