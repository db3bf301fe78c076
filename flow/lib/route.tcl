# Routing procedures

# Set the global router's capacity cuts, layer by layer
proc set_layer_adjustments {adjustments} {
  foreach {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# Put an antenna diode on each net at the given place, for nets that cross a
# hardened block's edge, whose abstract states no antenna values. Each target
# is a net and a place in um; detailed_placement legalizes the diodes later.
proc add_edge_diodes {targets} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [[ord::get_db] findMaster $::diode_master]
  set core [$block getCoreArea]
  set count 0
  foreach {net x y} $targets {
    set name edge_diode_$count
    set inst [odb::dbInst_create $block $master $name]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], round($x * $dbu)))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], round($y * $dbu)))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
  }
  puts "diodes: $count at block edges"
  return $count
}

# Count the router's violations by type and layer from its report
proc drc_items {report} {
  set items {}
  if {![file exists $report]} {
    return $items
  }
  set file [open $report]
  set rule ""
  foreach line [split [read $file] \n] {
    if {[regexp {violation type:\s*(.+)$} $line -> rule]} {
      set rule [string trim $rule]
    } elseif {[regexp {on Layer (\S+)} $line -> layer] && $rule != ""} {
      lappend items $rule/$layer
      set rule ""
    }
  }
  close $file
  return $items
}
