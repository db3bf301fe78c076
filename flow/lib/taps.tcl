# Rail tap points

# Centres in x of the supply's tall TopMetal1 shapes: its own stripes and the
# supply pins of hardened blocks
proc supply_stripes {net_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set net [$block findNet $net_name]
  set positions {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer && [$box getDY] > 100 * $dbu} {
        lappend positions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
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
          lappend positions [expr {([$rect xMin] + [$rect xMax]) / 2.0 / $dbu}]
        }
      }
    }
  }
  return $positions
}

# Print the chip's rail taps on the TopMetal1 stripes nearest the given
# centres. Each rail pair has VDD below VSS, at a quarter and three quarters
# of the strip height.
proc report_taps {label centres strip_height pair_offset} {
  foreach net_name {VDD VSS} sign {-1 1} {
    set positions [supply_stripes $net_name]
    foreach centre $centres {
      set best [lindex $positions 0]
      foreach x $positions {
        if {abs($x - $centre) < abs($best - $centre)} {
          set best $x
        }
      }
      foreach fraction {0.25 0.75} {
        set y [expr {$strip_height * $fraction + $sign * $pair_offset}]
        puts [format "tap %s %s TopMetal1 %.2f %.2f" $label $net_name $best $y]
      }
    }
  }
}
