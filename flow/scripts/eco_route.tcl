# ==============================================================================
# eco_route.tcl  -  route a metal-only change with every other net held
# ==============================================================================
# The session starts from the DEF, since reading the routed database here
# crashes. Every net that the plan does not change becomes a special net whose
# wiring is copied shape by shape into special wires, so that the router takes
# it as fixed metal and can neither move nor reroute it.
foreach lef $::env(CTB_ECO_LEFS) {
  read_lef $lef
}
read_def $::env(CTB_ECO_DEF)
source $::env(CTB_ECO_PLAN)
set block [ord::get_db_block]

# Markers of a route under temporary blockages, as {other blockage}. The held
# nets are fixed metal, so a held net's shape on M4 or V3 inside a blockage
# gives a marker between that net and the blockage, which goes once the
# blockage is removed. Such markers are counted apart; any other marker is
# printed, and a line of the report that is not understood, or a marker
# without its sources, stops the session.
proc eco_blockage_markers {report changed} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set kinds 0
  set markers 0
  set blockage_markers 0
  set kind ""
  set changed [lmap name $changed {string map {\\ {}} $name}]
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> kind]} {
      incr kinds
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      set held 0
      if {[regexp {^net:(\S+) obstruction:\s*$} $sources -> source_net]} {
        set held [expr {[lsearch -exact $changed [string map {\\ {}} $source_net]] < 0}]
      }
      if {$held} {
        incr blockage_markers
      } else {
        incr markers
        puts "marker: $kind: $sources"
      }
    } elseif {![regexp {^\s*bbox = } $line] && [string trim $line] ne ""} {
      error "line of $report not understood: $line"
    }
  }
  if {$kinds != $markers + $blockage_markers} {
    error "$report lists $kinds markers but sources for [expr {$markers + $blockage_markers}]"
  }
  return [list $markers $blockage_markers]
}

# Highest routing level that a net's wiring reaches
proc eco_wire_level {net} {
  set level  0
  set shape  [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set level [expr {max($level, [$layer getRoutingLevel])}]
  }
  return $level
}

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------
foreach net_name $eco_created {
  odb::dbNet_create $block $net_name
}

foreach edit $eco_edits {
  lassign $edit kind inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin_name"
  }
  if {$kind eq "break"} {
    if {[[$iterm getNet] getName] ne $net_name} {
      error "$inst_name/$pin_name is not on $net_name"
    }
    $iterm disconnect
  } else {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "no net $net_name"
    }
    $iterm connect $net
  }
  puts "$kind $inst_name/$pin_name $net_name"
}

set changed [concat $eco_route $eco_strip]
foreach net_name $changed {
  set wire [[$block findNet $net_name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

foreach net_name $eco_removed {
  odb::dbNet_destroy [$block findNet $net_name]
}

# ------------------------------------------------------------------------------
# Held nets as special wiring
# ------------------------------------------------------------------------------
set shape  [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        # A via shape gives its outline; the special via goes in at its origin.
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set outline [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] \
          [expr {[$shape yMin] - [$outline yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "held nets: $held, with $held_shapes shapes"

# ------------------------------------------------------------------------------
# Routing of the changed nets
# ------------------------------------------------------------------------------
lassign $eco_layers lowest highest
set tech [$block getTech]
set bottom $lowest
if {[[$tech findLayer $::env(CTB_ECO_MIN_LAYER)] getRoutingLevel] > [[$tech findLayer $lowest] getRoutingLevel]} {
  set bottom $::env(CTB_ECO_MIN_LAYER)
}
puts "changed nets: [llength $eco_route] routed on $bottom to $highest, [llength $eco_strip] stripped"

if {[llength $eco_route] > 0} {
  set_routing_layers -signal $bottom-$highest
  global_route -verbose
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $highest \
    -output_drc $::env(CTB_ECO_DRC) -verbose 1

  # The report holds the markers left at the end, and is empty when none is.
  set report [open $::env(CTB_ECO_DRC)]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
  puts "router markers left: $markers"
  if {$markers != 0 || [file size $::env(CTB_ECO_DRC)] != 0} {
    error "router markers are left, listed in $::env(CTB_ECO_DRC)"
  }

  # A REVISION bit net that the change rewires must stay on M1 to M3, so that
  # a later metal revision can move the bit on those layers alone. A changed
  # bit net that the router took above M3 is routed again with M4 and V3
  # closed over its cells, as after the flow's detailed routing.
  set top_level [[$tech findLayer M3] getRoutingLevel]
  set high_nets {}
  foreach net_name $eco_route {
    set net [$block findNet $net_name]
    set bit_net 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {u_revision_cell.*u_tie_(high|low)$} [[$iterm getInst] getName]]} {
        set bit_net 1
      }
    }
    if {$bit_net && [$net getWire] ne "NULL" && [eco_wire_level $net] > $top_level} {
      lappend high_nets $net
    }
  }
  puts "revision bit nets above M3: [llength $high_nets]"
  if {[llength $high_nets] > 0} {
    set blockages {}
    foreach net $high_nets {
      set x_min 1e12
      set y_min 1e12
      set x_max -1e12
      set y_max -1e12
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set x_min [expr {min($x_min, [$box xMin])}]
        set y_min [expr {min($y_min, [$box yMin])}]
        set x_max [expr {max($x_max, [$box xMax])}]
        set y_max [expr {max($y_max, [$box yMax])}]
      }
      foreach layer {M4 V3} {
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] \
                             [expr {int($x_min)}] [expr {int($y_min)}] [expr {int($x_max)}] [expr {int($y_max)}]]
      }
      puts "revision bit net [$net getName] routed again below M4"
      odb::dbWire_destroy [$net getWire]
    }
    set report [file rootname $::env(CTB_ECO_DRC)]_revision.rpt
    detailed_route -bottom_routing_layer $bottom -top_routing_layer $highest -output_drc $report -verbose 1
    foreach blockage $blockages {
      odb::dbObstruction_destroy $blockage
    }
    lassign [eco_blockage_markers $report $changed] markers blockage_markers
    puts "router markers left after the revision bit nets: $markers, and $blockage_markers between held nets and the blockage"
    if {$markers != 0} {
      error "router markers are left, listed in $report"
    }
    foreach net $high_nets {
      if {[$net getWire] eq "NULL" || [eco_wire_level $net] > $top_level} {
        error "revision bit net [$net getName] is not routed on M1 to M3"
      }
    }
  }
}

write_def $::env(CTB_ECO_ROUTED)
