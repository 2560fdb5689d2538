# ==============================================================================
# scan_swap.tcl  -  plain flops to scan flops
# ==============================================================================
# Each DFFHQN becomes the SDFH of its size and flavour, with its name and nets,
# and its scan enable on scan_en. Scan inputs are joined when the chains are
# stitched after global placement. The reset synchronizers keep their DFFASRHQN.
set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> size_flavour]} continue
    set scan_master [$db findMaster SDFH$size_flavour]
    if {$scan_master eq "NULL"} {
        error "no scan twin SDFH$size_flavour for [$inst getName]"
    }

    set name  [$inst getName]
    set nets  {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops now scan flops"
