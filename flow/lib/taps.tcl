# Rail tap points

# The chip's four VDD and four VSS TopMetal2 rails cross the strip at 1/8,
# 3/8, 5/8 and 7/8 of its height, VDD the pair offset below and VSS above.
# Each slice and the west region take one tap from every rail, each rail's
# tap in its own quarter of the region's width. The orders give the rail of
# each quarter in eighths, west to east, and are the best of all 24 by the
# IR script in scan shift at global route.
set slice_tap_order {1 7 3 5}
set west_tap_order {5 1 3 7}

# Tall TopMetal1 shapes of a supply, as {x bottom top} in um: its own
# stripes and the supply pins of hardened blocks
proc supply_stripes {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set net [$block findNet $net_name]
  set stripes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer && [$box getDY] > 100 * $dbu} {
        lappend stripes [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
      }
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        if {[$box getTechLayer] == $layer && [$rect dy] > 100 * $dbu} {
          lappend stripes [list [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}] \
            [expr {double([$rect yMin]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
        }
      }
    }
  }
  return $stripes
}

# Taps of one supply over a region from left to right, as {x y eighth}: in
# each quarter the rail of the order lands on the net's stripe nearest the
# quarter's centre that passes under the rail
proc region_taps {net_name left right order strip_height pair_offset} {
  set sign [expr {$net_name == "VDD" ? -1 : 1}]
  set stripes [supply_stripes $net_name]
  set quarter [expr {($right - $left) / 4.0}]
  set taps {}
  set index 0
  foreach eighth $order {
    set low [expr {$left + $index * $quarter}]
    set high [expr {$low + $quarter}]
    set centre [expr {($low + $high) / 2}]
    set y [expr {$strip_height * $eighth / 8.0 + $sign * $pair_offset}]
    set best ""
    foreach stripe $stripes {
      lassign $stripe x bottom top
      if {$x > $low && $x < $high && $bottom <= $y && $y <= $top
          && ($best == "" || abs($x - $centre) < abs($best - $centre))} {
        set best $x
      }
    }
    if {$best == ""} {
      error [format "taps: no %s stripe under the rail at %d/8 in quarter %d (x %.2f to %.2f, y %.2f)" \
        $net_name $eighth [expr {$index + 1}] $low $high $y]
    }
    lappend taps [list $best $y $eighth]
    incr index
  }
  return $taps
}

# Print the taps of both supplies over each region, a list of {left right}
proc report_taps {label regions order strip_height pair_offset} {
  foreach net_name {VDD VSS} {
    foreach region $regions {
      lassign $region left right
      foreach tap [region_taps $net_name $left $right $order $strip_height $pair_offset] {
        lassign $tap x y eighth
        puts [format "tap %s %s TopMetal1 %.2f %.2f rail %d/8" $label $net_name $x $y $eighth]
      }
    }
  }
}
