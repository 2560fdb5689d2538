# ==============================================================================
# scan_restitch.tcl  -  scan chains stitched again by clock leaf
# ==============================================================================
# A scan link between flops of two clock leaves sees the skew between them and
# then needs a hold buffer, so the chains are stitched again leaf by leaf.
set block [ord::get_db_block]

# Spare flops are on no chain, and their clock is tied low.
proc is_scan_flop {inst} {
    expr {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]}
}

proc passes_value {inst} {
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

proc cell_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------
# Each clock net below a root, through the tree's buffers and inverters and
# through clock gates, with the scan flops that it clocks directly.
set domain     [dict create]
set ::leaf     [dict create]
set ::sinks    [dict create]
set ::children [dict create]
set ::parent   [dict create]
foreach port {clk ring_clk} {
    set queue [list [[$block findBTerm $port] getNet]]
    set seen  [dict create [lindex $queue 0] 1]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set net [lindex $queue $next]
        foreach iterm [net_loads $net] {
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "CLK"} {
                dict set ::leaf $inst $net
                dict set domain $inst $port
                dict lappend ::sinks $net $inst
                continue
            }
            if {![regexp {^(BUF|CKINV|INV)} $master] && !([string match ICG* $master] && $pin eq "CLK")} continue
            set child [cell_output $inst]
            if {$child eq "NULL" || [dict exists $seen $child]} continue
            dict set seen $child 1
            dict lappend ::children $net $child
            dict set ::parent $child $net
            lappend queue $child
        }
    }
}

set flops [lmap inst [$block getInsts] { if {[is_scan_flop $inst]} { set inst } else continue }]
foreach flop $flops {
    if {![dict exists $::leaf $flop]} {
        error "scan flop [$flop getName] is not clocked from clk or ring_clk"
    }
}

# ------------------------------------------------------------------------------
# Chains as stitched
# ------------------------------------------------------------------------------
# Scan inputs and scan_out ports reached from a net through buffers, inverters
# and hold buffers
proc scan_targets {net} {
    set found {}
    set queue [list $net]
    set seen  [dict create $net 1]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set net [lindex $queue $next]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $inst
            } elseif {[passes_value $inst]} {
                set output [cell_output $inst]
                if {$output ne "NULL" && ![dict exists $seen $output]} {
                    dict set seen $output 1
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

set old_chains {}
set ports_of   [dict create]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set targets [scan_targets [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set chain   {}
    while {[llength $targets] == 1 && [lindex $targets 0] ne "scan_out\[$index\]"} {
        set flop [lindex $targets 0]
        if {[string match scan_out* $flop] || [llength $chain] > [llength $flops]} break
        lappend chain $flop
        set targets [scan_targets [[$flop findITerm QN] getNet]]
    }
    if {$targets ne [list "scan_out\[$index\]"] || ![llength $chain]} {
        set reached [lmap target $targets { expr {[string match scan_out* $target] ? $target : [$target getName]} }]
        error "chain $index does not run from scan_in\[$index\] to scan_out\[$index\]: after [llength $chain]\
               flops it reaches [expr {[llength $reached] ? [join $reached {, }] : {no scan input}}]"
    }
    set chain_domain [dict get $domain [lindex $chain 0]]
    foreach flop $chain {
        if {[dict get $domain $flop] ne $chain_domain} {
            error "chain $index mixes $chain_domain and [dict get $domain $flop] flops"
        }
    }
    dict lappend ports_of $chain_domain $index
    lappend old_chains $chain
}

set chained 0
foreach chain $old_chains { incr chained [llength $chain] }
if {$chained != [llength $flops]} {
    error "the chains hold $chained flops, the netlist [llength $flops] scan flops"
}

# ------------------------------------------------------------------------------
# Pinned runs
# ------------------------------------------------------------------------------
# The runs that the first stitch kept together (a flop whose output reaches
# only the data pin of one flop of its own clock, through single-load gates).
# Scan inputs, and buffers that feed only scan inputs, have joined those
# outputs since, so they are not counted as loads.
proc scan_only {iterm} {
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} { return [expr {[[$iterm getMTerm] getName] eq "SI"}] }
    if {![passes_value $inst]} { return 0 }
    set net [cell_output $inst]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    foreach load [net_loads $net] {
        if {![scan_only $load]} { return 0 }
    }
    return 1
}

proc pinned_successor {flop domain} {
    set net [[$flop findITerm QN] getNet]
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set loads [lmap iterm [net_loads $net] { if {[scan_only $iterm]} continue; set iterm }]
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

# A pinned successor that does not follow its flop in the chains was not kept
# with it by the first stitch, and is not kept now.
set units [dict create]
set pinned_links 0
foreach chain $old_chains {
    set unit [lrange $chain 0 0]
    foreach flop [lrange $chain 1 end] {
        if {[pinned_successor [lindex $unit end] $domain] eq $flop} {
            incr pinned_links
        } else {
            dict lappend units [dict get $domain [lindex $unit 0]] $unit
            set unit {}
        }
        lappend unit $flop
    }
    dict lappend units [dict get $domain [lindex $unit 0]] $unit
}

# ------------------------------------------------------------------------------
# Order by clock tree
# ------------------------------------------------------------------------------
# Units belong to the leaf of their first flop. Every net's subtree gets the
# centre of its scan flops, by which the children of a net are visited.
set ::leaf_units [dict create]
dict for {port port_units} $units {
    foreach unit $port_units {
        dict lappend ::leaf_units [dict get $::leaf [lindex $unit 0]] $unit
    }
}

proc subtree_centre {net} {
    set count 0
    set x_sum 0.0
    set y_sum 0.0
    if {[dict exists $::sinks $net]} {
        foreach flop [dict get $::sinks $net] {
            lassign [$flop getLocation] x y
            incr count
            set x_sum [expr {$x_sum + $x}]
            set y_sum [expr {$y_sum + $y}]
        }
    }
    if {[dict exists $::children $net]} {
        foreach child [dict get $::children $net] {
            lassign [subtree_centre $child] child_count child_x child_y
            incr count $child_count
            set x_sum [expr {$x_sum + $child_count * $child_x}]
            set y_sum [expr {$y_sum + $child_count * $child_y}]
        }
    }
    set result [list $count [expr {$count ? $x_sum / $count : 0}] [expr {$count ? $y_sum / $count : 0}]]
    dict set ::centre $net $result
    return $result
}

# Index of the point nearest to where the chain last stopped
proc nearest {points} {
    lassign $::cursor cursor_x cursor_y
    set best 0
    set best_distance inf
    set index 0
    foreach point $points {
        set gap [expr {abs([lindex $point 0] - $cursor_x) + abs([lindex $point 1] - $cursor_y)}]
        if {$gap < $best_distance} {
            set best $index
            set best_distance $gap
        }
        incr index
    }
    return $best
}

# A leaf's units are taken nearest first. A pinned run that ends on another
# leaf comes last, and the walk goes on at that leaf when it has not been
# visited, so that the run adds one crossing and not two.
proc visit {net} {
    if {[dict exists $::leaf_units $net]} {
        set staying {}
        set leaving {}
        foreach unit [dict get $::leaf_units $net] {
            if {[dict get $::leaf [lindex $unit end]] eq $net} {
                lappend staying $unit
            } else {
                lappend leaving $unit
            }
        }
        foreach group [list $staying $leaving] {
            while {[llength $group]} {
                set best [nearest [lmap unit $group { [lindex $unit 0] getLocation }]]
                set unit [lindex $group $best]
                set group [lreplace $group $best $best]
                lappend ::order $unit
                set ::cursor [[lindex $unit end] getLocation]
            }
        }
    }

    if {![dict exists $::children $net]} return
    set pending [lmap child [dict get $::children $net] {
        if {[lindex [dict get $::centre $child] 0] == 0} continue
        set child
    }]
    while {[llength $pending]} {
        set best -1
        if {[llength $::order]} {
            set target [dict get $::leaf [lindex $::order end end]]
            while {[set best [lsearch -exact $pending $target]] < 0 && [dict exists $::parent $target]} {
                set target [dict get $::parent $target]
            }
        }
        if {$best < 0} {
            set best [nearest [lmap child $pending { lrange [dict get $::centre $child] 1 2 }]]
        }
        set child [lindex $pending $best]
        set pending [lreplace $pending $best $best]
        visit $child
    }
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

# The walk starts at the scan input pins.
set new_chains [lrepeat [llength $old_chains] {}]
foreach port {clk ring_clk} {
    if {![dict exists $ports_of $port]} continue
    set root [[$block findBTerm $port] getNet]
    set first [lindex [dict get $ports_of $port] 0]
    set ::cursor [[[lindex [[$block findBTerm "scan_in\[$first\]"] getBPins] 0] getBBox] ll]
    set ::centre [dict create]
    set ::order {}
    subtree_centre $root
    visit $root

    set placed 0
    foreach unit $::order { incr placed [llength $unit] }
    set expected 0
    foreach unit [dict get $units $port] { incr expected [llength $unit] }
    if {$placed != $expected} {
        error "the walk of the $port tree reached $placed of $expected flops"
    }

    foreach index [dict get $ports_of $port] chain [cut_chains $::order [llength [dict get $ports_of $port]]] {
        lset new_chains $index $chain
    }
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# Each chain keeps its port buffers. Its first flop joins the scan_in buffer's
# output, and the scan_out buffer takes its last flop's output.
set stale {}
set index 0
foreach chain $new_chains {
    set in_loads [net_loads [[$block findBTerm "scan_in\[$index\]"] getNet]]
    set out_driver [net_driver [[$block findBTerm "scan_out\[$index\]"] getNet]]
    if {[llength $in_loads] != 1 || ![passes_value [[lindex $in_loads 0] getInst]]} {
        error "scan_in\[$index\] does not drive one buffer"
    }
    if {$out_driver eq "" || ![passes_value [$out_driver getInst]]} {
        error "scan_out\[$index\] is not driven by a buffer"
    }

    set net [cell_output [[lindex $in_loads 0] getInst]]
    foreach flop $chain {
        set scan_in [$flop findITerm SI]
        if {[$scan_in getNet] ne "NULL"} {
            lappend stale [[$scan_in getNet] getName]
            $scan_in disconnect
        }
        $scan_in connect $net
        set net [output_net $flop QN]
    }

    set out_input [lindex [lmap iterm [[$out_driver getInst] getITerms] {
        if {[$iterm isInputSignal]} { set iterm } else continue }] 0]
    lappend stale [[$out_input getNet] getName]
    $out_input disconnect
    $out_input connect $net
    incr index
}

# Buffers, inverters and hold buffers of the old links that now drive nothing
set removed 0
for {set next 0} {$next < [llength $stale]} {incr next} {
    set net [$block findNet [lindex $stale $next]]
    if {$net eq "NULL" || [llength [net_loads $net]] || [llength [$net getBTerms]]} continue
    set driver [net_driver $net]
    if {$driver eq ""} {
        if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
        continue
    }
    set inst [$driver getInst]
    if {![passes_value $inst]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend stale [[$iterm getNet] getName] }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
}

# ------------------------------------------------------------------------------
# Chain file and summary
# ------------------------------------------------------------------------------
set report [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
set index 0
foreach chain $new_chains {
    set names [lmap flop $chain { string cat "{" [$flop getName] "}" }]
    puts $report "chain $index [dict get $domain [lindex $chain 0]] [llength $chain] [join $names]"
    incr index
}
close $report

proc link_counts {chains} {
    set within 0
    set across 0
    foreach chain $chains {
        foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
            if {[dict get $::leaf $from] eq [dict get $::leaf $to]} { incr within } else { incr across }
        }
    }
    list $within $across
}

set pinned_across 0
dict for {port port_units} $units {
    foreach unit $port_units {
        foreach from [lrange $unit 0 end-1] to [lrange $unit 1 end] {
            if {[dict get $::leaf $from] ne [dict get $::leaf $to]} { incr pinned_across }
        }
    }
}

lassign [link_counts $old_chains] old_within old_across
lassign [link_counts $new_chains] new_within new_across
puts "scan_restitch: [llength $flops] flops on [dict size $::sinks] clock leaves, $pinned_links links pinned"
puts "scan_restitch: before, [llength $old_chains] chains of [lmap chain $old_chains { llength $chain }]"
puts "scan_restitch: after,  [llength $new_chains] chains of [lmap chain $new_chains { llength $chain }]"
puts "scan_restitch: links within a leaf $old_within before, $new_within after;\
      across leaves $old_across before, $new_across after ($pinned_across of them pinned)"
puts "scan_restitch: $removed buffers of the old links removed"
