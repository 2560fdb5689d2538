# ==============================================================================
# scan_stitch.tcl  -  scan chains stitched by location
# ==============================================================================
set block       [ord::get_db_block]
set core_chains 16

proc is_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc net_loads {net} {
    lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
    }
    return [$iterm getNet]
}

# ------------------------------------------------------------------------------
# Clock domain of each scan flop
# ------------------------------------------------------------------------------
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Spare flops, whose clock is tied low, stay off the chains.
set flops  {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk ring_clk}} {
        error "scan flop [$inst getName] is clocked from '$port', not clk or ring_clk"
    }
    lappend flops $inst
    dict set domain $inst $port
}

# ------------------------------------------------------------------------------
# Successors that must follow their flop
# ------------------------------------------------------------------------------
# A flop whose output reaches only the data pin of one flop of its own clock,
# through single-load gates at most (such as a synchronous reset), keeps that
# flop as its successor. So no synchronizer stage feeds a second flop, and no
# chain ends on a first stage.
proc pinned_successor {flop domain} {
    set net [[$flop findITerm QN] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [net_loads $net]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set pin  [[[lindex $loads 0] getMTerm] getName]
        if {[dict exists $domain $inst]} {
            if {$pin eq "D" && [dict get $domain $inst] eq [dict get $domain $flop]} { return $inst }
            break
        }
        set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[[$inst getMaster] isBlock] || [llength $outputs] != 1} break
        set net [[lindex $outputs 0] getNet]
    }
    return ""
}

set successor   [dict create]
set predecessor [dict create]
foreach flop $flops {
    set next [pinned_successor $flop $domain]
    if {$next ne "" && ![dict exists $predecessor $next]} {
        dict set successor $flop $next
        dict set predecessor $next $flop
    }
}

# Units are runs of pinned flops, started where no flop leads in. A closed
# ring of pinned flops is opened at its first flop.
set units   {}
set visited [dict create]
foreach start [concat [lmap flop $flops { if {[dict exists $predecessor $flop]} continue; set flop }] $flops] {
    if {[dict exists $visited $start]} continue
    set unit {}
    for {set flop $start} {$flop ne "" && ![dict exists $visited $flop]} {} {
        dict set visited $flop 1
        lappend unit $flop
        set flop [expr {[dict exists $successor $flop] ? [dict get $successor $flop] : ""}]
    }
    lappend units $unit
}

# ------------------------------------------------------------------------------
# Order by location and cut into chains
# ------------------------------------------------------------------------------
# Units are taken in a serpentine over rows, north to south, so that each chain
# covers one patch of the die.
proc serpentine {units rows} {
    set die [[ord::get_db_block] getDieArea]
    set height [expr {double([$die yMax] - [$die yMin]) / $rows}]
    set keyed {}
    foreach unit $units {
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {min($rows - 1, int(([$die yMax] - $y) / $height))}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
    }
    lmap entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lindex $entry 2 }
}

proc cut_chains {units count} {
    set total 0
    foreach unit $units { incr total [llength $unit] }
    set chains {}
    set chain  {}
    set done   0
    foreach unit $units {
        lappend chain {*}$unit
        incr done [llength $unit]
        if {$done >= $total * ([llength $chains] + 1) / double($count) && [llength $chains] < $count - 1} {
            lappend chains $chain
            set chain {}
        }
    }
    lappend chains $chain
    if {[llength $chains] != $count || [llength [lindex $chains end]] == 0} {
        error "cannot cut $total flops into $count chains"
    }
    return $chains
}

set core_units [lmap unit $units { if {[dict get $domain [lindex $unit 0]] eq "clk"} { set unit } else continue }]
set ring_units [lmap unit $units { if {[dict get $domain [lindex $unit 0]] eq "ring_clk"} { set unit } else continue }]
set chains [cut_chains [serpentine $core_units [expr {2 * $core_chains}]] $core_chains]
lappend chains {*}[cut_chains [serpentine $ring_units 4] 1]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Every scan port switches, so each keeps or gets a buffer of its own beside its
# pin. scan_in may already sit behind one. scan_out is driven by a tie cell,
# directly or through buffers, and the chain takes over from the tie.
proc port_buffer {port} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set pin   [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set name  [string map {[ _ ] {}} $port]_buffer
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 2000)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan_in_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set buffered 0
    while {[llength [set loads [net_loads $net]]] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [output_net [[lindex $loads 0] getInst] Y]
        set buffered 1
    }
    if {[llength [net_loads $net]] != 0} {
        error "$port already drives logic"
    }
    if {!$buffered} {
        set buffer [port_buffer $port]
        [$buffer findITerm A] connect $net
        set net [output_net $buffer Y]
    }
    return $net
}

proc take_scan_out {port net} {
    set from [[[ord::get_db_block] findBTerm $port] getNet]
    while {[set driver [net_driver $from]] ne ""} {
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]] && $from eq [[[ord::get_db_block] findBTerm $port] getNet]} {
            $driver disconnect
            set buffer [port_buffer $port]
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $from
            return
        }
        if {![is_buffer $inst]} break
        set input  [$inst findITerm A]
        set source [net_driver [$input getNet]]
        if {$source ne "" && [string match TIE* [[[$source getInst] getMaster] getName]]} {
            $input disconnect
            $input connect $net
            return
        }
        set from [$input getNet]
    }
    error "$port is not driven by a tie cell, directly or through buffers"
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
    set net [scan_in_net scan_in\[$index\]]
    foreach flop $chain {
        [$flop findITerm SI] connect $net
        set net [output_net $flop QN]
    }
    take_scan_out scan_out\[$index\] $net
    puts $report "chain $index [dict get $domain [lindex $chain 0]] [llength $chain] [lmap flop $chain { $flop getName }]"
    incr index
}
close $report

# Tie cells left without loads. A revision cell's unused tie stays for a later
# metal revision.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]] || [string match *u_revision_cell* [$inst getName]]} continue
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getNet]
    if {$net eq "NULL" || ([llength [net_loads $net]] == 0 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
}

global_connect
puts "scan_stitch: [llength $flops] flops in [llength $chains] chains of\
      [join [lmap chain $chains { llength $chain }] { }]"

source $::env(CTB_FLOW_DIR)/scripts/spares.tcl
