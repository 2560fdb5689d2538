# ==============================================================================
# hold_classes.tcl  -  hold buffers by the endpoint they protect
# ==============================================================================
# Run from the top of the repository, since the SDC sources its neighbours by
# relative path.
set stage_db   $::env(CTB_HOLD_DB)
set sdc        $::env(CTB_HOLD_SDC)
set report_tsv $::env(CTB_HOLD_TSV)
set threshold  [expr {[info exists ::env(CTB_HOLD_SETUP_SLACK)] ? $::env(CTB_HOLD_SETUP_SLACK) : 100}]
set parasitics [expr {[info exists ::env(CTB_HOLD_PARASITICS)] ? $::env(CTB_HOLD_PARASITICS) : "auto"}]
# The layout tool names each buffer of hold repair hold<N>, at every stage.
set pattern    [expr {[info exists ::env(CTB_HOLD_PATTERN)] ? $::env(CTB_HOLD_PATTERN) : {^hold[0-9]+$}}]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

if {$parasitics ni {auto placement global_routing spef}} {
    fail "CTB_HOLD_PARASITICS is '$parasitics', not auto, placement, global_routing or spef"
}
if {![string is double -strict $threshold]} {
    fail "CTB_HOLD_SETUP_SLACK is '$threshold', not a number of ps"
}
if {[catch {regexp -- $pattern ""}]} {
    fail "CTB_HOLD_PATTERN '$pattern' is no regular expression"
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
foreach lib $::env(CTB_HOLD_LIBS) {
    read_liberty $lib
}
read_db $stage_db
set block [ord::get_db_block]

# Hold repair runs after the tree is built, and the tree builder marks the
# nets it drives as clock nets.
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
if {!$has_tree} {
    fail "[file tail $stage_db] has no clock tree, so hold repair has not run on it"
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------
# The port budgets follow the mean clock arrival once a tree exists.
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "cannot read SDC $sdc: $message"
}
if {![llength [all_clocks]]} {
    fail "no clocks defined by $sdc"
}
set_propagated_clock [all_clocks]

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

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
set hold_buffers {}
foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]]} {
        dict set hold_buffers [$inst getName] $inst
    }
}
puts "stage [file tail $stage_db]: [dict size $hold_buffers] hold buffers named like $pattern"

# Chains are followed through hold buffers and through plain buffers and
# inverters, which only pass the value on.
proc passes_value {inst} {
    global hold_buffers
    expr {[dict exists $hold_buffers [$inst getName]]
          || [regexp {^(BUF|INV|HB)[A-Za-z0-9]*_ASAP7} [[$inst getMaster] getName]]}
}

proc plain_name {name} {
    string map {\\ {}} $name
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Sinks below an instance, each {kind name}: macro_input, scan_in, data (any
# other input of a register), output_port or logic.
proc sinks_of {inst} {
    global sinks_seen
    set key [$inst getName]
    if {[dict exists $sinks_seen $key]} {
        return [dict get $sinks_seen $key]
    }
    # An empty entry first, so that a loop of buffers ends here.
    dict set sinks_seen $key {}
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list output_port [plain_name [$bterm getName]]]
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            set master [$load_inst getMaster]
            set pin [plain_name "[$load_inst getName]/[[$load getMTerm] getName]"]
            if {[passes_value $load_inst]} {
                lappend found {*}[sinks_of $load_inst]
            } elseif {[$master isBlock]} {
                lappend found [list macro_input $pin]
            } elseif {[$master isSequential] && [[$load getMTerm] getName] eq "SI"} {
                lappend found [list scan_in $pin]
            } elseif {[$master isSequential]} {
                lappend found [list data $pin]
            } else {
                lappend found [list logic $pin]
            }
        }
    }
    set found [lsort -unique $found]
    dict set sinks_seen $key $found
    return $found
}

# Source of the chain above an instance: {input_port NAME} or {pin NAME}.
proc source_of {inst} {
    global sources_seen
    set key [$inst getName]
    if {[dict exists $sources_seen $key]} {
        return [dict get $sources_seen $key]
    }
    dict set sources_seen $key {none ""}
    set found {none ""}
    set net [input_net $inst]
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set found [list input_port [plain_name [$bterm getName]]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[passes_value $driver]} {
                set found [source_of $driver]
            } else {
                set found [list pin [plain_name "[$driver getName]/[[$iterm getMTerm] getName]"]]
            }
        }
    }
    dict set sources_seen $key $found
    return $found
}

set sinks_seen   {}
set sources_seen {}
set class_order  {sram_input scan port_input port_output functional other}

# First match wins, in the order of class_order.
proc buffer_class {sinks chain_source} {
    lassign $chain_source source_kind source_name
    set kinds [lmap sink $sinks { lindex $sink 0 }]
    set scan_port [expr {$source_kind eq "input_port" && [string match scan_in* $source_name]}]
    if {"macro_input" in $kinds}                  { return [list sram_input macro_input] }
    if {"scan_in" in $kinds || $scan_port}        { return [list scan scan_in] }
    if {$source_kind eq "input_port"}             { return [list port_input ""] }
    if {"output_port" in $kinds}                  { return [list port_output output_port] }
    if {"data" in $kinds}                         { return [list functional data] }
    return [list other ""]
}

set buffer_rows {}
foreach {name inst} $hold_buffers {
    set sinks        [sinks_of $inst]
    set chain_source [source_of $inst]
    lassign [buffer_class $sinks $chain_source] class kind
    set sink [lindex $sinks 0 1]
    foreach candidate $sinks {
        if {[lindex $candidate 0] eq $kind} {
            set sink [lindex $candidate 1]
            break
        }
    }
    if {$sink eq ""} { set sink - }
    set source_name [lindex $chain_source 1]
    if {$source_name eq ""} { set source_name - }
    lappend buffer_rows [list [plain_name $name] [[$inst getMaster] getName] $class $sink [llength $sinks] \
                            $source_name [lmap candidate $sinks { lindex $candidate 1 }]]
}

# ------------------------------------------------------------------------------
# Table and list of buffers
# ------------------------------------------------------------------------------
foreach class $class_order {
    set buffer_count($class) 0
    set class_sinks($class) {}
}
set all_sinks {}
foreach row $buffer_rows {
    lassign $row name master class sink sink_count source_name sink_names
    incr buffer_count($class)
    foreach sink_name $sink_names {
        dict set class_sinks($class) $sink_name 1
        dict set all_sinks $sink_name 1
    }
}

puts "hold buffers by the endpoint they protect:"
set line_format "  %-12s %8s %8s"
puts [format $line_format class buffers sinks]
foreach class $class_order {
    puts [format $line_format $class $buffer_count($class) [dict size $class_sinks($class)]]
}
puts [format $line_format total [llength $buffer_rows] [dict size $all_sinks]]
if {![llength $buffer_rows]} {
    puts "0 hold buffers: no instance is named like $pattern"
}

file mkdir [file dirname $report_tsv]
set out [open $report_tsv w]
puts $out [join {instance master class sink sinks source} \t]
foreach row [lsort -index 0 -dictionary $buffer_rows] {
    puts $out [join [lrange $row 0 5] \t]
}
close $out
puts "buffers in $report_tsv"

# ------------------------------------------------------------------------------
# Setup-critical paths through hold buffers
# ------------------------------------------------------------------------------
set hold_names {}
foreach row $buffer_rows {
    dict set hold_names [lindex $row 0] 1
}

set path_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
                   -slack_max $threshold -sort_by_slack]
set worst_paths {}
foreach path_end $path_ends {
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {[dict exists $worst_paths $end] && [lindex [dict get $worst_paths $end] 0] <= $slack} continue

    set on_path {}
    foreach pin [[$path_end path] pins] {
        set name  [get_full_name $pin]
        set slash [string last / $name]
        if {$slash < 0} continue
        set cell [string range $name 0 $slash-1]
        if {[dict exists $hold_names $cell] && $cell ni $on_path} {
            lappend on_path $cell
        }
    }
    dict set worst_paths $end [list $slack $end $on_path]
}
set critical [dict size $worst_paths]
set touched {}
foreach row [lsort -real -index 0 [dict values $worst_paths]] {
    if {[llength [lindex $row 2]]} {
        lappend touched $row
    }
}

puts "setup at the slow corner, clocks propagated, parasitics $parasitics:\
      [llength $touched] of $critical endpoints below $threshold ps have a hold buffer on their worst path"
foreach row $touched {
    lassign $row slack end on_path
    puts [format "  %8.1f ps  %s  (%d: %s)" $slack $end [llength $on_path] [join $on_path " "]]
}
