# ==============================================================================
# spares.tcl  -  spare-cell clusters and revision cell pairs
# ==============================================================================
# Runs at the end of the scan stitch, while the other cells are at global
# placement, and again in the second revision after its new outline. Where no
# spare exists yet, a cluster is made at each point of CTB_SPARE_GRID. Where
# they exist, a cluster that has left the rows or meets a fixed cell moves to
# the nearest legal place and the others stay. Each revision cell's tie pair
# is then put beside its bit's load.
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set ::spare_dbu $dbu

# ------------------------------------------------------------------------------
# Rows and fixed cells
# ------------------------------------------------------------------------------
# Row segments and blocked spans by row height, in database units. Spares and
# revision ties are placed on whole sites inside one segment, clear of every
# fixed cell, macro halo, placement blockage and the south keep-out.
proc spare_rows {} {
    set block [ord::get_db_block]
    set ::spare_segments [dict create]
    set ::spare_blocked  [dict create]
    set ::spare_orient   [dict create]
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend ::spare_segments [$box yMin] [list [$box xMin] [$box xMax]]
        dict set ::spare_orient [$box yMin] [$row getOrient]
        set ::spare_site   [[$row getSite] getWidth]
        set ::spare_height [[$row getSite] getHeight]
        set ::spare_site_x [expr {[lindex [$row getOrigin] 0] % $::spare_site}]
    }
    set ::spare_levels [lsort -integer [dict keys $::spare_segments]]
}

proc block_box {x0 y0 x1 y1} {
    foreach level $::spare_levels {
        if {$level + $::spare_height <= $y0 || $level >= $y1} continue
        dict lappend ::spare_blocked $level [list $x0 $x1]
    }
}

proc block_fixed_cells {skip_pattern} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign $::env(CTB_SPARE_HALO) halo_x halo_y
    set halo_x [expr {round($halo_x * $dbu)}]
    set halo_y [expr {round($halo_y * $dbu)}]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] isBlock]} {
            block_box [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
        } elseif {[$inst isFixed] && ![string match $skip_pattern [$inst getName]]} {
            block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }

    # The clock and reset trunks enter in the middle of the south edge, at the
    # clock pin, which the second revision keeps where it was.
    lassign $::env(CTB_SPARE_KEEPOUT) width depth
    set core   [$block getCoreArea]
    set pin    [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set middle [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set half   [expr {round($width * $dbu / 2)}]
    block_box [expr {$middle - $half}] [$core yMin] [expr {$middle + $half}] \
              [expr {[$core yMin] + round($depth * $dbu)}]
}

# Free spans of one row height: its segments less the blocked spans
proc free_spans {level} {
    set spans [lsort -integer -index 0 [dict get $::spare_segments $level]]
    set blocked {}
    if {[dict exists $::spare_blocked $level]} {
        set blocked [lsort -integer -index 0 [dict get $::spare_blocked $level]]
    }
    set free {}
    foreach span $spans {
        lassign $span start end
        foreach cut $blocked {
            lassign $cut cut_start cut_end
            if {$cut_end <= $start || $cut_start >= $end} continue
            if {$cut_start > $start} { lappend free [list $start $cut_start] }
            set start [expr {max($start, $cut_end)}]
        }
        if {$start < $end} { lappend free [list $start $end] }
    }
    return $free
}

proc snap_up {x} {
    expr {$::spare_site_x + (($x - $::spare_site_x + $::spare_site - 1) / $::spare_site) * $::spare_site}
}

proc snap_down {x} {
    expr {$::spare_site_x + (($x - $::spare_site_x) / $::spare_site) * $::spare_site}
}

# Left edges at which a run of the given width fits in a row height
proc fitting_starts {level width} {
    set starts {}
    foreach span [free_spans $level] {
        lassign $span start end
        set first [snap_up $start]
        set last  [snap_down [expr {$end - $width}]]
        if {$first <= $last} { lappend starts [list $first $last] }
    }
    return $starts
}

proc intersect_starts {first second} {
    set both {}
    foreach a $first {
        foreach b $second {
            set low  [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$low <= $high} { lappend both [list $low $high] }
        }
    }
    return $both
}

# ------------------------------------------------------------------------------
# Nearest legal place
# ------------------------------------------------------------------------------
# A footprint is a list of row widths, stacked north from its first row and
# left-aligned. The place whose centre lies nearest (x plus y) to the target
# is returned as the left edge and the index of the first row height.
proc nearest_place {widths target_x target_y} {
    set rows   [llength $widths]
    set width  [tcl::mathfunc::max {*}$widths]
    set height [expr {$rows * $::spare_height}]
    set ideal_x [expr {round($target_x - $width / 2.0)}]

    set candidates {}
    for {set index 0} {$index + $rows <= [llength $::spare_levels]} {incr index} {
        set bottom [lindex $::spare_levels $index]
        if {[lindex $::spare_levels [expr {$index + $rows - 1}]] != $bottom + ($rows - 1) * $::spare_height} continue
        lappend candidates [list [expr {abs($bottom + $height / 2.0 - $target_y)}] $index]
    }

    set best {}
    set best_distance inf
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate offset_y index
        if {$offset_y >= $best_distance} break
        set starts [list [list [expr {-1 << 40}] [expr {1 << 40}]]]
        foreach row_width $widths level [lrange $::spare_levels $index [expr {$index + $rows - 1}]] {
            set starts [intersect_starts $starts [fitting_starts $level $row_width]]
        }
        foreach span $starts {
            lassign $span low high
            set x [expr {min(max($ideal_x, $low), $high)}]
            set x [expr {$x == $low || $x == $high ? $x : [snap_down $x]}]
            set distance [expr {abs($x + $width / 2.0 - $target_x) + $offset_y}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best [list $x $index]
            }
        }
    }
    if {![llength $best]} {
        error "no legal place for a footprint of [llength $widths] rows near\
               [expr {$target_x / double($::spare_dbu)}], [expr {$target_y / double($::spare_dbu)}] um"
    }
    return $best
}

# Cells as {inst row offset}: each goes to its row of the footprint at its
# offset, in that row's orientation, and is fixed. The spans are blocked.
proc put_footprint {cells x index} {
    foreach cell $cells {
        lassign $cell inst row offset
        set level [lindex $::spare_levels [expr {$index + $row}]]
        $inst setPlacementStatus PLACED
        $inst setOrient [dict get $::spare_orient $level]
        $inst setLocation [expr {$x + $offset}] $level
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

proc footprint_widths {cells} {
    set widths {}
    foreach cell $cells {
        lassign $cell inst row offset
        while {[llength $widths] <= $row} { lappend widths 0 }
        lset widths $row [expr {max([lindex $widths $row], $offset + [[$inst getMaster] getWidth])}]
    }
    return $widths
}

# A placed cell is legal when it lies in one free span of its row height, in
# that row's orientation.
proc legal_cell {inst} {
    set box [$inst getBBox]
    set level [$box yMin]
    if {![dict exists $::spare_segments $level] || ([$box xMin] - $::spare_site_x) % $::spare_site} {
        return 0
    }
    set flipped [dict get {R0 MY MX R180} [dict get $::spare_orient $level]]
    if {[$inst getOrient] ni [list [dict get $::spare_orient $level] $flipped]} {
        return 0
    }
    foreach span [free_spans $level] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} { return 1 }
    }
    return 0
}

proc footprint_centre {cells} {
    set x0 inf; set y0 inf; set x1 -inf; set y1 -inf
    foreach cell $cells {
        set box [[lindex $cell 0] getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

spare_rows
block_fixed_cells {spare_*}

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_([0-9]+)_} [$inst getName] -> column row]} {
        dict lappend clusters "spare_${column}_${row}" $inst
    }
}

if {![dict size $clusters]} {
    lassign $::env(CTB_SPARE_GRID) columns rows
    set core [$block getCoreArea]
    set pitch_x [expr {double([$core dx]) / $columns}]
    set pitch_y [expr {double([$core dy]) / $rows}]

    # Cells widest first, each into the least filled of three rows
    set mix {}
    foreach {function master count} $::env(CTB_SPARE_MIX) {
        if {[$db findMaster $master] eq "NULL"} {
            error "spare master $master is not in the libraries"
        }
        for {set index 1} {$index <= $count} {incr index} {
            set name [expr {[string match tie* $function] ? $function : "${function}_$index"}]
            lappend mix [list $name [$db findMaster $master]]
        }
    }
    set mix [lsort -decreasing -integer -command {apply {{a b} {
        expr {[[lindex $a 1] getWidth] - [[lindex $b 1] getWidth]}}}} $mix]
    set fill {0 0 0}
    set arrangement {}
    foreach cell $mix {
        set row [lsearch -exact $fill [tcl::mathfunc::min {*}$fill]]
        lappend arrangement [list {*}$cell $row [lindex $fill $row]]
        lset fill $row [expr {[lindex $fill $row] + [[lindex $cell 1] getWidth]}]
    }

    set moved 0
    set farthest 0.0
    set fanouts {}
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows} {incr row} {
            set prefix [format "spare_%02d_%02d" $column $row]
            set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
            set target_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]

            set cells {}
            foreach cell $arrangement {
                lassign $cell name master cell_row offset
                set inst [odb::dbInst_create $block $master "${prefix}_$name"]
                lappend cells [list $inst $cell_row $offset]
            }
            lassign [nearest_place [footprint_widths $cells] $target_x $target_y] x index
            put_footprint $cells $x $index
            lassign [footprint_centre $cells] centre_x centre_y
            set distance [expr {(abs($centre_x - $target_x) + abs($centre_y - $target_y)) / $dbu}]
            if {$distance > 1.0} { incr moved }
            set farthest [expr {max($farthest, $distance)}]

            # Ties. Clock, scan and gate enables are held low, the other
            # inputs are shared out so that neither tie drives far more pins.
            set low  [odb::dbNet_create $block "${prefix}_low"]
            set high [odb::dbNet_create $block "${prefix}_high"]
            [[$block findInst "${prefix}_tielo"] findITerm L] connect $low
            [[$block findInst "${prefix}_tiehi"] findITerm H] connect $high
            set held {}
            set shared {}
            foreach cell $cells {
                set inst [lindex $cell 0]
                set master [[$inst getMaster] getName]
                foreach iterm [$inst getITerms] {
                    if {![$iterm isInputSignal]} continue
                    if {[string match ICG* $master]
                            || [string match SDF* $master] && [[$iterm getMTerm] getName] in {CLK SE SI}} {
                        lappend held $iterm
                    } else {
                        lappend shared $iterm
                    }
                }
            }
            foreach iterm $held { $iterm connect $low }
            foreach iterm $shared {
                $iterm connect [expr {[llength [$high getITerms]] <= [llength [$low getITerms]] ? $high : $low}]
            }
            lappend fanouts [expr {[llength [$low getITerms]] - 1}] [expr {[llength [$high getITerms]] - 1}]

            # Flops stay free of dont_touch, which stops the tree builder.
            foreach cell $cells {
                set inst [lindex $cell 0]
                if {![string match SDF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
            }
            $low setDoNotTouch 1
            $high setDoNotTouch 1
            dict set clusters $prefix [lmap cell $cells { lindex $cell 0 }]
        }
    }
    puts "spares: [dict size $clusters] clusters of [llength $mix] cells in [llength [lsort -unique [lmap c $arrangement { lindex $c 2 }]]] rows,\
          [llength [$block getRows]] row segments; $moved moved off their grid point, farthest [format %.2f $farthest] um"
    puts "spares: tie fanout [tcl::mathfunc::min {*}$fanouts] to [tcl::mathfunc::max {*}$fanouts] pins"
} else {
    # Clusters that still lie on free sites stay. The others keep their
    # arrangement and move to the nearest legal place from where they were.
    set stay {}
    set move {}
    dict for {prefix insts} $clusters {
        set legal 1
        foreach inst $insts {
            if {![legal_cell $inst]} { set legal 0 }
        }
        if {$legal} {
            foreach inst $insts {
                set box [$inst getBBox]
                block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
            lappend stay $prefix
        } else {
            lappend move $prefix
        }
    }
    foreach prefix $move {
        set insts [dict get $clusters $prefix]
        set bottom [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] yMin }]]
        set left   [tcl::mathfunc::min {*}[lmap inst $insts { [$inst getBBox] xMin }]]
        set cells [lmap inst $insts {
            list $inst [expr {([[$inst getBBox] yMin] - $bottom) / $::spare_height}] [expr {[[$inst getBBox] xMin] - $left}]
        }]
        lassign [footprint_centre $cells] centre_x centre_y
        lassign [nearest_place [footprint_widths $cells] $centre_x $centre_y] x index
        put_footprint $cells $x $index
        lassign [footprint_centre $cells] new_x new_y
        puts [format "spares: %s moved %.2f um, from %.2f %.2f to %.2f %.2f um" $prefix \
              [expr {(abs($new_x - $centre_x) + abs($new_y - $centre_y)) / $dbu}] \
              [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}] [expr {$new_x / $dbu}] [expr {$new_y / $dbu}]]
    }
    puts "spares: [llength $stay] clusters stay, [llength $move] moved"
}

# ------------------------------------------------------------------------------
# Revision cell pairs
# ------------------------------------------------------------------------------
# Each pair stands in one row beside the one load of its bit, so that a later
# metal revision changes only the short wires between them.
proc tie_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc place_revision_pairs {} {
    set block [ord::get_db_block]
    set pairs [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^(.*u_revision_cell.*)u_tie_(high|low)$} [$inst getName] -> prefix level]} {
            dict set pairs $prefix $level $inst
        }
    }

    set farthest 0.0
    dict for {prefix pair} $pairs {
        if {![dict exists $pair high] || ![dict exists $pair low]} {
            error "revision cell ${prefix} has lost a tie cell: [dict keys $pair] remain"
        }
        # The load may take the bit on more than one pin.
        set loads {}
        foreach level {high low} {
            set net [tie_net [dict get $pair $level]]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [$iterm getInst] ni $loads} { lappend loads [$iterm getInst] }
            }
        }
        if {[llength $loads] != 1} {
            error "revision cell ${prefix} drives [llength $loads] cells, not one"
        }
        set load_box [[lindex $loads 0] getBBox]
        set target_x [expr {([$load_box xMin] + [$load_box xMax]) / 2.0}]
        set target_y [expr {([$load_box yMin] + [$load_box yMax]) / 2.0}]

        set high [dict get $pair high]
        set low  [dict get $pair low]
        # A pair placed before gives up its own sites first.
        foreach inst [list $high $low] {
            set box [$inst getBBox]
            set level [$box yMin]
            if {[$inst isFixed] && [dict exists $::spare_blocked $level]} {
                set spans [dict get $::spare_blocked $level]
                set found [lsearch -exact $spans [list [$box xMin] [$box xMax]]]
                if {$found >= 0} { dict set ::spare_blocked $level [lreplace $spans $found $found] }
            }
        }
        set cells [list [list $high 0 0] [list $low 0 [[$high getMaster] getWidth]]]
        lassign [nearest_place [footprint_widths $cells] $target_x $target_y] x index
        put_footprint $cells $x $index
        lassign [footprint_centre $cells] centre_x centre_y
        set farthest [expr {max($farthest, (abs($centre_x - $target_x) + abs($centre_y - $target_y)) / $::spare_dbu)}]
    }
    puts "spares: [dict size $pairs] revision cell pairs beside their loads, farthest [format %.2f $farthest] um"
}

place_revision_pairs
global_connect
