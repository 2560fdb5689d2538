# ==============================================================================
# view_arcs.tcl  -  flat timing of a few port arcs of the routed block
# ==============================================================================
# Port, clock and kind of each arc. Setup and hold are taken at an input,
# late and early clock-to-output at an output.
set arcs {
    {cu_valid[0]      clk       setup}
    {cu_valid[0]      clk       hold}
    {cu_data[0]       clk       setup}
    {bin_valid[0]     clk       late}
    {bin_valid[0]     clk       early}
    {ring_in_data[0]  ring_clk  setup}
    {ring_in_data[0]  ring_clk  hold}
    {ring_out_valid   ring_clk  late}
}

foreach lib $::env(CTB_VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(CTB_VIEW_RESULTS)/6_final.odb
read_spef $::env(CTB_VIEW_RESULTS)/6_final.spef

# ------------------------------------------------------------------------------
# Constraints as the timing model is written
# ------------------------------------------------------------------------------
# The resolved mode file without drivers and port budgets, so that every arc
# starts or ends at its clock edge with an ideal transition at the port.
set output $::env(CTB_VIEW_OUTPUT)
set channel [open $::env(CTB_VIEW_SDC)]
set lines [split [read $channel] \n]
close $channel
set channel [open $output.sdc w]
puts $channel [join [lsearch -all -inline -not -regexp $lines {^set_(driving_cell|input_delay|output_delay) }] \n]
close $channel
read_sdc $output.sdc
file delete $output.sdc

foreach arc $arcs {
    lassign $arc port clock kind
    if {$kind in {setup hold}} {
        set_input_delay 0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0 -clock $clock [get_ports $port]
    }
}

# ------------------------------------------------------------------------------
# Arcs
# ------------------------------------------------------------------------------
# The model carries the block's derates in its checks and leaves them off its
# delay arcs, which the top derates itself. Checks are therefore timed first.
proc ps {seconds} {
    return [format %.2f [sta::time_sta_ui $seconds]]
}

proc port_load {port} {
    with_output_to_variable text { report_net -digits 4 $port }
    if {![regexp {Pin capacitance: (\S+)} $text -> load]} {
        error "no load reported for $port"
    }
    return $load
}

set rows {}
foreach kind {setup hold late early} {
    if {$kind eq "late"} {
        unset_timing_derate
    }
    foreach arc $arcs {
        lassign $arc port clock arc_kind
        if {$arc_kind ne $kind} continue
        foreach edge {rise fall} {
            set side [expr {$kind in {setup late} ? "max" : "min"}]
            if {$kind in {setup hold}} {
                set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side]
                set load -
            } else {
                set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side]
                set load [port_load $port]
            }
            if {![llength $ends]} {
                puts "FAIL: no $kind path at $port ($edge)"
                exit 1
            }
            set end [lindex $ends 0]
            set arrival [$end data_arrival_time]
            switch $kind {
                setup   { set value [expr {$arrival - [$end target_clk_delay] + [$end margin]}] }
                hold    { set value [expr {[$end target_clk_delay] - $arrival + [$end margin]}] }
                default { set value $arrival }
            }
            lappend rows [list $port $clock $kind $edge [ps $value] $load]
        }
    }
}

set channel [open $output w]
puts $channel "# port clock kind edge flat_ps load_ff"
foreach row $rows {
    puts $channel [join $row " "]
}
close $channel
puts "[llength $rows] arcs written to $output"
