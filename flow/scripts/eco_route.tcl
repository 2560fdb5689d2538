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
}

write_def $::env(CTB_ECO_ROUTED)
