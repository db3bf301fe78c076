# Metal-only change: edits and routing of the changed nets

source flow/eco/setup.tcl
source flow/lib/route.tcl

set started [clock milliseconds]
proc eco_time {step} {
  puts [format "eco time: %s at %.1f s" $step [expr {([clock milliseconds] - $::started) / 1000.0}]]
}

# Read the released layout from its DEF, since a session read from the
# database crashed once its nets were made special (sign-off's notes on ECOs)
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $eco_start
set block [ord::get_db_block]
set cells_before [eco_cells]
eco_time "read $eco_start"

# Apply the edits
if {![file readable $eco_file]} {
  eco_fail "no edit file $eco_file"
}
source $eco_file
eco_check_drivers
eco_check_cells $cells_before "after the edits"
puts "eco: [llength $eco_edits] edits, [llength $eco_changed] nets changed, [llength $eco_drawn] nets with drawn wiring held"

# Layers of a net's wiring, as the DEF names them
proc wire_layers {net} {
  set layers {}
  set wire [$net getWire]
  if {$wire == "NULL"} {
    return $layers
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      foreach box [$via getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

# Turn a net's wire into special wires, which the routers take as fixed
# metal. They move regular wires to make way, FIXED or dont_touch ones too
# (sign-off's notes on ECOs).
proc hold_wire {net} {
  set special [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape getTechVia] != "NULL"} {
      odb::dbSBox_create $special [$shape getTechVia] {*}[$shape getViaXY] NONE
    } elseif {[$shape getVia] != "NULL"} {
      odb::dbSBox_create $special [$shape getVia] {*}[$shape getViaXY] NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
}

# Free the neighbours that shut in a newly connected pin. A pin that the
# release left open may lie under other nets' Metal1 and Metal2 wires, and
# held, they leave it no access point (DRT-0073). A neighbour wired on the
# low layers alone, and not a clock net, is routed again with the changed
# nets, and keeps its pins.
set low_layers {Metal1 Via1 Metal2 Via2 Metal3}
set margin 400
set areas {}
foreach edit $eco_edits {
  if {[lindex $edit 0] == "connect"} {
    set box [[eco_find_pin [lindex $edit 1] [lindex $edit 2]] getBBox]
    lappend areas [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set freed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $eco_changed || [$net getWire] == "NULL" || [$net getSigType] == "CLOCK"} {
    continue
  }
  set low 1
  foreach layer [wire_layers $net] {
    if {$layer ni $low_layers} {
      set low 0
    }
  }
  if {!$low} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  set covers 0
  while {!$covers && [$shapes next $shape]} {
    if {![$shape isVia] && [[$shape getTechLayer] getName] in {Metal1 Metal2}} {
      set box [$shape getBox]
      foreach area $areas {
        lassign $area x0 y0 x1 y1
        if {[$box xMin] <= $x1 && [$box xMax] >= $x0 && [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          set covers 1
          break
        }
      }
    }
  }
  if {$covers} {
    lappend freed $name
  }
}
foreach name $freed {
  lappend eco_changed $name
  lappend eco_lost $name
}
puts "eco: [llength $freed] neighbour nets freed around the new pins"

# Take the wires off the changed nets that lost a pin. A net that only
# gained pins keeps its wire, and the router adds the new branches to it.
set report [open $build_dir/eco_nets.txt w]
set kept {}
foreach name $eco_changed {
  set net [eco_find_net $name]
  set old_layers($name) [wire_layers $net]
  if {[$net getWire] == "NULL"} {
    puts $report "$name unrouted"
  } elseif {$name in $eco_lost} {
    puts $report "$name rerouted, old layers [join $old_layers($name) ,]"
    odb::dbWire_destroy [$net getWire]
  } else {
    puts $report "$name extended, old layers [join $old_layers($name) ,]"
    lappend kept $name
  }
}

# Hold every other net
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $eco_changed || [$net getWire] == "NULL"} {
    continue
  }
  hold_wire $net
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires"
eco_time "edits and holds"

# Route the changed nets on the low layers. The design keeps its own range,
# since the router reroutes a net with wire above the range, and an
# extended net keeps its upper wiring. The antenna cure may bridge wires but
# never adds cells.
set_routing_layers -signal $min_route_layer-$max_route_layer
if {[llength $eco_changed] > 0} {
  limit_net_layers [get_nets $eco_changed] $eco_bottom_layer-$eco_top_layer
  global_route -critical_nets_percentage 0 -verbose
  eco_time "global route"
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bridge_antennas -no_timing -verbose 1
  eco_time "detailed route"
}

# Bridge what antennas remain, with metal alone
proc changed_antennas {} {
  set count 0
  foreach name $::eco_changed {
    set net [eco_find_net $name]
    if {[$net getWire] != "NULL"} {
      incr count [check_antennas -net $name]
    }
  }
  return $count
}
set antennas [changed_antennas]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  puts "eco: $antennas antenna faults on the changed nets, bridging round $round"
  repair_antennas $diode_master -jumper_only
  detailed_route -output_drc $build_dir/reports/eco_drc.rpt -bridge_antennas -no_timing -verbose 1
  set antennas [changed_antennas]
}
puts "eco: $antennas antenna faults on the changed nets"

# Check cells, rules and wiring
eco_check_cells $cells_before "after routing"
drt::check_drc -output_file $build_dir/reports/eco_drc.rpt
set violations [drc_items $build_dir/reports/eco_drc.rpt]
puts "eco: [llength $violations] router violations"
set faults [wiring_fault_count]
puts "eco: $faults wiring faults"

# Record the new wiring's layers and keep to the allowed ones
set allowed {}
set inside 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getName] == "Metal1"} {
    set inside 1
  }
  if {$inside} {
    lappend allowed [$layer getName]
  }
  if {[$layer getName] == $eco_top_layer} {
    break
  }
}
set above {}
foreach name $eco_changed {
  set layers [wire_layers [eco_find_net $name]]
  puts $report "$name new layers [join $layers ,]"
  foreach layer $layers {
    if {$layer ni $allowed && ($name ni $kept || $layer ni $old_layers($name))} {
      lappend above "$name/$layer"
    }
  }
}
close $report
puts "eco: layers allowed [join $allowed ,]"

# Write the routed change for the splice, with the changed nets as the
# DEF's only wiring. The held wires go first: patches that are odd in both
# directions can't be written as special wires.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroySWires $net
  }
}
write_def $build_dir/eco_routed.def
set list [open $build_dir/eco_changed.txt w]
puts $list [join $eco_changed \n]
close $list
eco_time "written"

if {$antennas > 0 || [llength $violations] > 0 || $faults > 0 || [llength $above] > 0} {
  eco_fail "route left $antennas antenna faults, [llength $violations] violations, $faults wiring faults, wire above $eco_top_layer on [lrange $above 0 9]"
}
puts "eco: route passed"
