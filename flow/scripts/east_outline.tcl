# ==============================================================================
# east_outline.tcl  -  second revision: outline, rows, grid and placement
# ==============================================================================
# Runs on the first revision's database after scan stitching and global
# placement. The netlist is kept as it is. The die loses the east strip, the
# east pins move onto the new edge at their heights, and the cells are placed
# again inside the narrower core.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_0_start.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
set old_die  [$block getDieArea]
set old_east [$old_die xMax]
lassign $::env(CTB_EAST_DIE)  die_left  die_bottom  die_right  die_top
lassign $::env(CTB_EAST_CORE) core_left core_bottom core_right core_top

if {[microns [$old_die yMax]] != $die_top || [microns [$old_die xMin]] != $die_left} {
    error "the start database has a die of [microns [$old_die xMax]] x [microns [$old_die yMax]] um"
}

# East pins, by name, with their height and layer before the edge moves
set east_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMax] == $old_east} {
                lappend east_pins [list [$bterm getName] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                                       [[$box getTechLayer] getName]]
            }
        }
    }
}
puts "east pins to move: [llength $east_pins]"

tapcell_ripup
initialize_floorplan -die_area [list $die_left $die_bottom $die_right $die_top] \
    -core_area [list $core_left $core_bottom $core_right $core_top] -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# ------------------------------------------------------------------------------
# East pins on the new edge
# ------------------------------------------------------------------------------
foreach pin $east_pins {
    lassign $pin name height layer
    place_pin -pin_name $name -layer $layer -location [list $die_right $height] -force_to_die_boundary
}

foreach pin $east_pins {
    lassign $pin name height layer
    set bpin  [lindex [[$block findBTerm $name] getBPins] 0]
    set box   [lindex [$bpin getBoxes] 0]
    set moved [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box xMax] != [[$block getDieArea] xMax] || abs($moved - $height) > 1e-6} {
        error "pin $name lies at [microns [$box xMax]], $moved, not on the east edge at $height"
    }
}

# ------------------------------------------------------------------------------
# Taps, spare cells and power grid
# ------------------------------------------------------------------------------
# The tap step leaves a row uncut at the macros where fixed cells stand in it,
# so the spares and revision ties are lifted off the rows until the taps are
# in, and then put back where they were.
set lifted {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        lappend lifted [list $inst {*}[$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus UNPLACED
    }
}
source $::env(TAPCELL_TCL)
foreach cell $lifted {
    lassign $cell inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus LOCKED
}

# Spare clusters in the removed strip, or met by a new tap, move to the nearest
# legal place inside the new core. The others keep their places.
source $::env(CTB_FLOW_DIR)/scripts/spares.tcl

# The old grid's straps and its M9 supply pins go, the east ones beyond the
# new edge among them.
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
source $::env(PDN_TCL)
pdngen

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# The netlist already holds its port buffers and scan chains, so the flow's own
# buffer removal and port buffering before global placement are left out.
# Repairs from here on may only size and buffer. The setting is stored in the
# database and holds for every later stage.
set_opt_config -keep_logic 1 -keep_tie_cells 1 -copy_registers off
set_dont_use $::env(DONT_USE_CELLS)
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -routability_driven -timing_driven \
    -force_center_initial_place -min_phi_coef 0.95 -max_phi_coef 1.05

# The revision cells' ties follow their loads to their new places.
place_revision_pairs

orfs_write_db $::env(RESULTS_DIR)/3_3_place_gp.odb
