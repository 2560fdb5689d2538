# ==============================================================================
# path_classes.tcl  -  near-critical setup endpoints by path class
# ==============================================================================
# Run from the top of the repository, since the SDC sources its neighbours by
# relative path.
set started    [clock seconds]
set stage_db   $::env(CTB_PATH_DB)
set sdc        $::env(CTB_PATH_SDC)
set report_tsv $::env(CTB_PATH_TSV)
set threshold  [expr {[info exists ::env(CTB_PATH_SLACK)] ? $::env(CTB_PATH_SLACK) : 100}]
set parasitics [expr {[info exists ::env(CTB_PATH_PARASITICS)] ? $::env(CTB_PATH_PARASITICS) : "auto"}]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

if {$parasitics ni {auto placement global_routing spef}} {
    fail "CTB_PATH_PARASITICS is '$parasitics', not auto, placement, global_routing or spef"
}
if {![string is double -strict $threshold]} {
    fail "CTB_PATH_SLACK is '$threshold', not a number of ps"
}
if {![file readable $stage_db]} {
    fail "cannot read stage $stage_db"
}
if {![file readable $sdc]} {
    fail "cannot read SDC $sdc"
}

# ------------------------------------------------------------------------------
# Stage and libraries
# ------------------------------------------------------------------------------
foreach lib $::env(CTB_PATH_LIBS) {
    read_liberty $lib
}
read_db $stage_db
set block [ord::get_db_block]

# The tree builder marks the nets it drives as clock nets, so a buffered clock
# net means the stage has a tree.
set has_tree 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set has_tree 1
            break
        }
    }
    if {$has_tree} break
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets follow the mean clock arrival only once a tree exists.
set ::clock_tree_built $has_tree
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read SDC $sdc: $message"
}
if {![llength [all_clocks]]} {
    fail "no clocks defined by $sdc"
}
if {$has_tree} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
set spef [file rootname $stage_db].spef
if {$parasitics eq "auto"} {
    set parasitics placement
    if {[file readable $spef]} {
        set parasitics spef
    } else {
        foreach net [$block getNets] {
            if {[llength [$net getGuides]]} {
                set parasitics global_routing
                break
            }
        }
    }
}
source $::env(CTB_SET_RC)
if {$parasitics eq "spef" && ![file readable $spef]} {
    fail "no SPEF beside the stage ($spef)"
}
switch $parasitics {
    spef           { set command [list read_spef $spef] }
    global_routing { set command {estimate_parasitics -global_routing} }
    placement      { set command {estimate_parasitics -placement} }
}
if {[catch $command message]} {
    fail "parasitics by $parasitics: $message"
}

set clock_mode [expr {$has_tree ? "propagated" : "ideal"}]
puts "stage [file tail $stage_db], SDC $sdc, clocks $clock_mode, parasitics $parasitics, slack below $threshold ps"

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [string map {\\ {}} [$inst getName]] 1
    }
}

proc instance_of {name} {
    set slash [string last / $name]
    expr {$slash < 0 ? "" : [string range $name 0 $slash-1]}
}

proc clock_name {clock} {
    expr {$clock in {"" NULL} ? "" : [get_name $clock]}
}

# First match wins. Reset, crossing and port paths go before the units they
# end in, because their budgets come from the SDC rather than the logic.
proc path_class {start end start_clock end_clock pins} {
    global macros
    set start_cell [instance_of $start]
    set end_cell   [instance_of $end]

    if {$start in {rst_n ring_rst_n} || [regexp {^u_(core|ring)_reset\.} $start_cell]} {
        return reset
    }
    if {($start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock)
        || [regexp {^ring_} $start] || [regexp {^ring_} $end]} {
        return ring
    }
    if {[regexp {^cu_} $start]}       { return cu_input }
    if {[regexp {^bin_} $start]}      { return bin_input }
    if {[regexp {^cu_ready} $end]}    { return cu_output }
    if {[regexp {^bin_} $end]}        { return bin_output }
    if {[dict exists $macros $start_cell]} { return sram_read }
    if {[dict exists $macros $end_cell]}   { return xbar_to_bank }
    if {[regexp {^u_line_buffer\.} $end_cell]} {
        foreach pin $pins {
            if {[string match u_bank_xbar.* $pin]} { return xbar_to_bank }
        }
    }
    if {[regexp {\.u_walker\.} $start_cell] && [regexp {\.u_walker\.} $end_cell]} {
        return walker
    }
    if {[regexp {^gen_lane\[[0-9]+\]\.u_lane\.(.*)$} $end_cell -> inside]} {
        if {[regexp {^u_([A-Za-z0-9_]+)\.} $inside -> unit]} {
            return other_lane/$unit
        }
        return other_lane/lane
    }
    if {$end_cell eq "" && [regexp {^[A-Za-z_]+} $end port]} {
        return other/[string trimright $port _]
    }
    if {[regexp {^u_([A-Za-z0-9_]+)\.} $end_cell -> unit]} {
        return other/$unit
    }
    if {[string first . $end_cell] < 0} {
        return other/top
    }
    return unclassified
}

# ------------------------------------------------------------------------------
# Endpoints below the threshold
# ------------------------------------------------------------------------------
# The search gives one path for each endpoint and path group. An endpoint timed
# in two groups keeps its worst path.
set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $threshold -sort_by_slack]

set worst_paths {}
foreach path_end $path_ends {
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[dict exists $worst_paths $end] && [lindex [dict get $worst_paths $end] 0] <= $slack} continue

    set start [get_full_name [get_property $path_end startpoint]]
    set pins  [lmap pin [[$path_end path] pins] { get_full_name $pin }]
    set class [path_class $start $end [clock_name [get_property $path_end startpoint_clock]] \
                   [clock_name [get_property $path_end endpoint_clock]] $pins]
    if {$class eq "unclassified"} {
        fail "endpoint $end (from $start) fits no class"
    }
    dict set worst_paths $end [list $slack $class $start $end]
}
set rows [lsort -real -index 0 [dict values $worst_paths]]

# ------------------------------------------------------------------------------
# Table and list
# ------------------------------------------------------------------------------
set classes {}
set total_negative 0.0
foreach row $rows {
    lassign $row slack class start end
    set negative [expr {min($slack, 0.0)}]
    set total_negative [expr {$total_negative + $negative}]
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 $slack 0.0 $start $end]
    }
    lassign [dict get $classes $class] count worst tns worst_start worst_end
    dict set classes $class [list [incr count] $worst [expr {$tns + $negative}] $worst_start $worst_end]
}

set line_format "%-22s %9s %10s %11s  %s  ->  %s"
puts [format $line_format class endpoints "worst (ps)" "TNS (ps)" startpoint endpoint]
foreach {name values} [lsort -real -stride 2 -index {1 1} $classes] {
    lassign $values count worst tns worst_start worst_end
    puts [format $line_format $name $count [format %.1f $worst] [format %.1f $tns] $worst_start $worst_end]
}
set worst_all [expr {[llength $rows] ? [format %.1f [lindex $rows 0 0]] : "-"}]
puts [format "total: %d endpoints below %s ps in %d classes, worst %s ps, TNS %.1f ps" \
          [llength $rows] $threshold [dict size $classes] $worst_all $total_negative]

file mkdir [file dirname $report_tsv]
set out [open $report_tsv w]
puts $out [join {slack_ps class startpoint endpoint} \t]
foreach row $rows {
    lassign $row slack class start end
    puts $out [join [list [format %.1f $slack] $class $start $end] \t]
}
close $out
puts "endpoints in $report_tsv, [expr {[clock seconds] - $started}] s in all"
