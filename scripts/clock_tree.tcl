# ==============================================================================
# clock_tree.tcl  -  core clock insertion and skew over every sink
# ==============================================================================
# Run once for each corner. The SRAM clock pins count as sinks beside the
# registers, because the tree builder leaves them out and sign-off's latency
# and skew figures do too.
set corner        $::env(CTB_CLOCK_CORNER)
set max_insertion $::env(CTB_MAX_INSERTION)
set max_skew      $::env(CTB_MAX_SKEW)

foreach lib $::env(CTB_CLOCK_LIBS) {
    read_liberty $lib
}
read_db $::env(CTB_CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(CTB_CLOCK_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
source $::env(CTB_SET_RC)
if {$::env(CTB_CLOCK_PARASITICS) eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CTB_RC_RULES)
    set spef $::env(CTB_CLOCK_WORK)/clock_tree_$corner.spef
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------
# Flops and SRAM clock pins. Clock gates pass the clock on and are not sinks.
# The core clock by default; CTB_CLOCK_NAMES adds the ring clock where a
# change joins flops to it.
set clock_names {clk}
if {[info exists ::env(CTB_CLOCK_NAMES)] && $::env(CTB_CLOCK_NAMES) ne ""} {
    set clock_names $::env(CTB_CLOCK_NAMES)
}
set failed 0
foreach clock_name $clock_names {
    set sinks {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set names {rclk wclk clk}
        } elseif {[regexp {^(SDF|DFF|ASYNC)} [$master getName]]} {
            set names {CLK}
        } else {
            continue
        }
        foreach name $names {
            set iterm [$inst findITerm $name]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
            set pin [get_pins [$inst getName]/$name]
            if {$clock_name in [lmap clock [get_property $pin clocks] { get_name $clock }]} {
                lappend sinks [list $pin [$master isBlock]]
            }
        }
    }
    if {![llength $sinks]} {
        puts "FAIL: no sink of $clock_name found"
        exit 1
    }

    # Late arrivals, with the SDC's derates, from the clock port to each sink
    set latest   {-inf ""}
    set earliest {inf ""}
    set range(0) {inf -inf}
    set range(1) {inf -inf}
    set macro_count 0
    foreach sink $sinks {
        lassign $sink pin is_macro
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival > [lindex $latest 0]}   { set latest   [list $arrival [get_full_name $pin]] }
        if {$arrival < [lindex $earliest 0]} { set earliest [list $arrival [get_full_name $pin]] }
        lassign $range($is_macro) low high
        set range($is_macro) [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
        incr macro_count $is_macro
    }
    set insertion [lindex $latest 0]
    set skew      [expr {$insertion - [lindex $earliest 0]}]

    puts [format "clock %s at %s: %d sinks, %d of them SRAM clock pins" $clock_name $corner [llength $sinks] $macro_count]
    puts [format "  earliest %7.1f ps  %s" {*}$earliest]
    puts [format "  latest   %7.1f ps  %s" {*}$latest]
    if {$macro_count} {
        puts [format "  registers from %.1f to %.1f ps, SRAM clock pins from %.1f to %.1f ps" {*}$range(0) {*}$range(1)]
    } else {
        puts [format "  registers from %.1f to %.1f ps" {*}$range(0)]
    }
    puts [format "  insertion %.1f ps (limit %s), skew %.1f ps (limit %s)" $insertion $max_insertion $skew $max_skew]

    if {$insertion > $max_insertion} {
        puts "FAIL: $clock_name insertion at $corner exceeds $max_insertion ps"
        set failed 1
    }
    if {$skew > $max_skew} {
        puts "FAIL: $clock_name skew at $corner exceeds $max_skew ps"
        set failed 1
    }
}
exit $failed
