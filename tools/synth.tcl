# ==============================================================================
# synth.tcl  -  synthesis of ctb at the slow corner
# ==============================================================================
lassign $argv out_dir threads sdc_file
set rtl_files [lrange $argv 3 end]
set platform  $::env(FLOW_HOME)/platforms/asap7

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------
# LVT is read first and is the base flavour. The SRAM views come last, since
# the first file sets the units (ps, fF) and theirs are in ns and pF.
foreach vt {LVT RVT SLVT} {
    foreach group {AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz
                   OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz
                   SEQ_${vt}_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[subst $group]
    }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
flow_source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# DFFHQx4 has no scan twin, so flops must map to DFFHQN, which the floorplan
# swaps for SDFH. Scan flops and clock gates are placed by hand or by the flow.
# A grade may bar more cells through CTB_SYNTH_DONT_USE.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
if {[info exists ::env(CTB_SYNTH_DONT_USE)]} {
    lappend dont_use {*}$::env(CTB_SYNTH_DONT_USE)
}
set_dont_use $dont_use
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Registers and hierarchy
# ------------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal ones stay, so
# that the sign-off RTL comparison can pair every flop with the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells take the path of their unit, for the size figures. Logic is still
# optimised across the units.
set_keep_hierarchy -all -across

set_thread_count $threads

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# A derivative's defines (CTB_LANES=4) come from its design file.
set defines {}
if {[info exists ::env(CTB_DEFINES)]} {
    foreach define $::env(CTB_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top ctb {*}$defines {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -stages $out_dir/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
report_results
report_results > $out_dir/results.txt
report_estimate > $out_dir/estimate.txt
report_cell_usage > $out_dir/cells.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/ctb.v

# ------------------------------------------------------------------------------
# Cells by top-level unit
# ------------------------------------------------------------------------------
# LANES is set from these figures, so every lane and shared unit is counted.
set units [dict create]
foreach cell [get_cells *] {
    if {![regexp {^(gen_lane\[[0-9]+\]\.u_lane|u_[a-z0-9_]+)[./]} [get_full_name $cell] -> unit]} {
        set unit ctb
    }
    dict incr units $unit
}
set report [open $out_dir/units.txt w]
puts $report [format "%-22s %8s" unit cells]
dict for {unit count} [lsort -stride 2 -index 0 $units] {
    puts $report [format "%-22s %8d" $unit $count]
}
puts $report [format "%-22s %8d" total [llength [get_cells *]]]
close $report
