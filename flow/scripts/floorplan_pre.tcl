# ==============================================================================
# floorplan_pre.tcl  -  revision cells kept through the floorplan
# ==============================================================================
# A revision cell holds a tie-high and a tie-low cell, of which only one drives
# its bit. Both must reach the layout, so that a metal revision can move the
# bit's load to the other, so they and their nets are set dont_touch ahead of
# dead-logic removal, the tie fanout repair and every later repair.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_revision_cell.*u_tie_(high|low)$} [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
    incr kept
}
puts "floorplan_pre: $kept revision cell ties and their nets set dont_touch"
