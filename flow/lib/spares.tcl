# Spare cells

# Kinds of a group, each once. The mix follows the control logic's cell
# count (scripts/spare_mix.py); a missing function is built from two kinds.
set spare_kinds {
  inv sg13g2_inv_1
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  xor2 sg13g2_xor2_1
  buf4 sg13g2_buf_4
  dff sg13g2_dfrbpq_1
}

# A tie cell holds at most seven inputs, under the constraints' fanout limit
# of eight
set spare_tie_fanout 7

# Points of a staggered lattice over a box {x0 y0 x1 y1} in um: rows at most
# dy apart, the outer ones a quarter pitch inside the box, and points in a
# row at most dx apart, every other row shifted by half a pitch. Rows half a
# pitch inside the box left its corners 120 um from a group.
proc spare_lattice {box dx dy} {
  lassign $box x0 y0 x1 y1
  set inset [expr {min($dy / 4, ($y1 - $y0) / 2)}]
  set rows [expr {max(1, int(ceil(($y1 - $y0 - 2 * $inset) / $dy)) + 1)}]
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $dx)))}]
  set row_pitch [expr {$rows > 1 ? ($y1 - $y0 - 2 * $inset) / ($rows - 1) : 0}]
  set column_pitch [expr {($x1 - $x0) / $columns}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    set y [expr {$rows > 1 ? $y0 + $inset + $row * $row_pitch : ($y0 + $y1) / 2}]
    if {$row % 2 == 0} {
      for {set column 0} {$column < $columns} {incr column} {
        lappend points [list [expr {$x0 + ($column + 0.5) * $column_pitch}] $y]
      }
    } else {
      for {set column 0} {$column <= $columns} {incr column} {
        set x [expr {min($x1 - $column_pitch / 4, max($x0 + $column_pitch / 4, $x0 + $column * $column_pitch))}]
        lappend points [list $x $y]
      }
    }
  }
  return $points
}

proc spare_um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# Group points of the slice: the logic east of the SRAM column, and two
# staggered rows in each SRAM channel, a quarter of the channel from each
# edge, so that every group stands in one half channel and so in one fence
proc spare_points_va_slice {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend srams [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
    }
  }
  set srams [lsort -real -index 1 $srams]
  set column_right [tcl::mathfunc::max {*}[lmap box $srams {lindex $box 2}]]
  set logic [list [expr {$column_right + $::macro_row_halo}] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
  set points [spare_lattice $logic $::spare_pitch_x $::spare_pitch_y]
  foreach lower [lrange $srams 0 end-1] upper [lrange $srams 1 end] {
    set bottom [lindex $lower 3]
    set top [lindex $upper 1]
    if {$top - $bottom < 4 * $::spare_group_height} {
      continue
    }
    set quarter [expr {($top - $bottom) / 4}]
    set channel [list [expr {[spare_um [$core xMin]] + $::spare_channel_inset}] [expr {$bottom + $quarter}] \
      [expr {$column_right - $::spare_channel_inset}] [expr {$top - $quarter}]]
    lassign $channel x0 y0 x1 y1
    set columns [expr {max(1, int(ceil(($x1 - $x0) / $::spare_channel_pitch)))}]
    set pitch [expr {($x1 - $x0) / $columns}]
    for {set column 0} {$column <= $columns} {incr column} {
      lappend points [list [expr {$x0 + $column * $pitch}] [expr {$column % 2 ? $y1 : $y0}]]
    }
  }
  return $points
}

# Group points of the top: the west region, off its SRAMs, and one row along
# the north band over the slices and channels
proc spare_points_chipinge_va {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set first [[$block findInst u_slice0] getBBox]
  set west_edge [spare_um [$first xMin]]
  set slice_top [spare_um [$first yMax]]
  set west [list [spare_um [$core xMin]] [spare_um [$core yMin]] [expr {$west_edge - $::macro_row_halo}] [spare_um [$core yMax]]]
  set points {}
  foreach point [spare_lattice $west $::spare_pitch_x $::spare_pitch_y] {
    lassign $point x y
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock] || [regexp $::slice_pattern [$inst getName]]} {
        continue
      }
      set box [$inst getBBox]
      set margin [expr {$::macro_row_halo + $::spare_group_height}]
      if {$x > [spare_um [$box xMin]] - $margin && $x < [spare_um [$box xMax]] + $margin
          && $y > [spare_um [$box yMin]] - $margin && $y < [spare_um [$box yMax]] + $margin} {
        # Move the group off the SRAM to its nearest edge but the east one,
        # which meets the region's edge
        set west [expr {$x - [spare_um [$box xMin]] + $margin + $::spare_group_width / 2}]
        set south [expr {$y - [spare_um [$box yMin]] + $margin}]
        set north [expr {[spare_um [$box yMax]] + $margin - $y}]
        if {$west <= min($south, $north)} {
          set x [expr {$x - $west}]
        } elseif {$south <= $north} {
          set y [expr {$y - $south}]
        } else {
          set y [expr {$y + $north}]
        }
      }
    }
    lappend points [list $x $y]
  }

  # Band rows over the slices: the lowest one that runs east of the west region
  set band_y {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [$first yMax] && [$box xMax] > [$first xMax]} {
      lappend band_y [spare_um [$box yMin]]
    }
  }
  if {[llength $band_y] == 0} {
    error "spares: no band rows over the slices"
  }
  set band_y [tcl::mathfunc::min {*}$band_y]
  set east [expr {[spare_um [[$block getDieArea] xMax]] - $::east_margin - $::spare_group_width}]
  set start [expr {$west_edge + $::spare_band_pitch / 2}]
  set count [expr {max(1, int(round(($east - $start) / $::spare_band_pitch)) + 1)}]
  set pitch [expr {$count > 1 ? ($east - $start) / ($count - 1) : 0}]
  for {set index 0} {$index < $count} {incr index} {
    lappend points [list [expr {$start + $index * $pitch}] [expr {$band_y + $::row_height / 2}]]
  }
  return $points
}

# Create a cell at a place in um, placed for the legalizer
proc spare_cell {name master x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# The fence whose boundary holds a point in um, or NULL
proc spare_fence {x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  foreach region [[ord::get_db_block] getRegions] {
    foreach box [$region getBoundaries] {
      if {$x * $dbu >= [$box xMin] && $x * $dbu < [$box xMax] && $y * $dbu >= [$box yMin] && $y * $dbu < [$box yMax]} {
        return $region
      }
    }
  }
  return NULL
}

# Build one group at a point: its gates in two rows, inputs tied low through
# tie cells of its own, outputs open. Returns {inst x y} of each cell.
proc spare_group {group x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set row [expr {round(double($y) / $::row_height) * $::row_height}]
  set masters {}
  foreach {kind master} $::spare_kinds {
    lappend masters $kind $master
  }
  set pins 0
  foreach {kind master} $masters {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        incr pins
      }
    }
  }
  set ties [expr {int(ceil(double($pins) / $::spare_tie_fanout))}]
  for {set index 0} {$index < $ties} {incr index} {
    lappend masters tielo$index sg13g2_tielo
  }

  # Lay the cells out in two rows around the point
  set half [expr {$::spare_group_width / 2}]
  set cursor [list [expr {$x - $half}] [expr {$x - $half}]]
  set placed {}
  set line 0
  foreach {kind master} $masters {
    set width [spare_um [[[ord::get_db] findMaster $master] getWidth]]
    set at [lindex $cursor $line]
    set cell [spare_cell spare_${group}_$kind $master $at [expr {$row + $line * $::row_height}]]
    lset cursor $line [expr {$at + $width}]
    lappend placed [list $cell $at [expr {$row + $line * $::row_height}]]
    set line [expr {[lindex $cursor 0] <= [lindex $cursor 1] ? 0 : 1}]
  }

  # Tie every input low. The flip-flop's RESET_B is tied low too, so that it
  # holds 0 from power-up and shows no unknown in netlist simulation.
  set nets {}
  for {set index 0} {$index < $ties} {incr index} {
    set net [odb::dbNet_create $block spare_${group}_lo$index]
    [[$block findInst spare_${group}_tielo$index] findITerm L_LO] connect $net
    lappend nets $net
  }
  set pin 0
  foreach {kind master} $::spare_kinds {
    set inst [$block findInst spare_${group}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        $iterm connect [lindex $nets [expr {$pin / $::spare_tie_fanout}]]
        incr pin
      }
    }
  }
  foreach net $nets {
    $net setDoNotTouch 1
  }

  # Join the fence that the point lies in, or the legalizer pushes the
  # group out of it
  set fence [spare_fence $x $y]
  foreach item $placed {
    set inst [lindex $item 0]
    $inst setDoNotTouch 1
    if {$fence != "NULL"} {
      $fence addInst $inst
    }
  }
  return $placed
}

# Find the IDCODE version ties and hold them and their nets. They must be
# held from the floorplan on: placement's repairs merged three tie cells of
# one value into one. Any other count than four fails the stage.
proc hold_version_ties {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *u_tap*u_version*u_bit* $name] && [string match sg13g2_tie* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  puts "spares: [llength $found] version ties found"
  if {[llength $found] != 4} {
    error "spares: [llength $found] tie cells under u_tap/u_version/u_bit, 4 expected"
  }
  foreach inst $found {
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  return $found
}

# The free gap of a width in um nearest a place, in its row or the rows
# either side; returns its lower left corner in um
proc spare_free_gap {x y width} {
  set block [ord::get_db_block]
  set best {}
  set best_distance 1e30
  foreach rise [list 0 $::row_height [expr {-$::row_height}]] {
    set row_y [expr {$y + $rise}]
    set spans {}
    set row_box {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {abs([spare_um [$box yMin]] - $row_y) < 0.01 && [spare_um [$box xMin]] <= $x && [spare_um [$box xMax]] >= $x} {
        set row_box [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
      }
    }
    if {$row_box == {}} {
      continue
    }
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[spare_um [$box yMin]] < $row_y + $::row_height - 0.01 && [spare_um [$box yMax]] > $row_y + 0.01
          && [spare_um [$box xMax]] > $x - 50 && [spare_um [$box xMin]] < $x + 50} {
        lappend spans [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
      }
    }
    set edge [expr {max([lindex $row_box 0], $x - 50)}]
    foreach span [lsort -real -index 0 $spans] {
      lassign $span left right
      if {$left - $edge >= $width} {
        set start [expr {ceil(($x > $edge ? min($x, $left - $width) : $edge) / $::site_width - 1e-6) * $::site_width}]
        if {$start >= $edge - 1e-6 && $start + $width <= $left + 1e-6 && abs($start - $x) + abs($rise) < $best_distance} {
          set best [list $start $row_y]
          set best_distance [expr {abs($start - $x) + abs($rise)}]
        }
      }
      set edge [expr {max($edge, $right)}]
    }
  }
  if {$best == {}} {
    error [format "spares: no free gap of %.2f um near (%.2f, %.2f)" $width $x $y]
  }
  return $best
}

# Stand a spare tie of the other polarity beside each version tie. Returns
# {inst x y} of each spare tie.
proc spare_version_ties {} {
  set found [hold_version_ties]
  set placed {}
  foreach inst $found {
    if {![regexp {u_bit(\d+)} [$inst getName] -> bit]} {
      error "spares: no bit number in [$inst getName]"
    }
    set master [[$inst getMaster] getName]
    set other [expr {$master == "sg13g2_tiehi" ? "tielo" : "tiehi"}]
    # Move the tie and its spare into the nearest free gap that holds both,
    # since the legalizer put a spare beside a crowded tie 7.8 um away
    set box [$inst getBBox]
    lassign [spare_free_gap [spare_um [$box xMin]] [spare_um [$box yMin]] [expr {2 * [spare_um [$box dx]]}]] x y
    $inst setLocation [expr {round($x * [[ord::get_db_block] getDefUnits])}] [expr {round($y * [[ord::get_db_block] getDefUnits])}]
    set x [expr {$x + [spare_um [$box dx]]}]
    set spare [spare_cell spare_version_${bit}_$other sg13g2_$other $x $y]
    $spare setDoNotTouch 1
    if {[$inst getRegion] != "NULL"} {
      [$inst getRegion] addInst $spare
    }
    lappend placed [list $spare $x $y]
    puts [format "spares: version bit %s %s at (%.2f, %.2f), spare %s beside it" $bit $master \
      [spare_um [lindex [$inst getLocation] 0]] [spare_um [lindex [$inst getLocation] 1]] [$spare getName]]
  }
  return $placed
}

# Insert the spare groups of the level, and at the top the version ties'
# spares, then legalize and power them
proc insert_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set base_area [design_area]
  set points [spare_points_$::design]
  set points [lsort -real -index 1 [lsort -real -index 0 $points]]
  set placed {}
  set group 0
  foreach point $points {
    lappend placed {*}[spare_group $group {*}$point]
    incr group
  }
  if {$::design == "chipinge_va"} {
    lappend placed {*}[spare_version_ties]
  }

  # Legalize, and measure how far the legalizer took each spare
  detailed_placement
  global_connect
  set worst 0.0
  set total 0.0
  set worst_name ""
  foreach item $placed {
    lassign $item inst x y
    lassign [$inst getLocation] lx ly
    set moved [expr {abs([spare_um $lx] - $x) + abs([spare_um $ly] - $y)}]
    set total [expr {$total + $moved}]
    if {$moved > $worst} {
      set worst $moved
      set worst_name [$inst getName]
    }
  }
  set spare_area [expr {[design_area] - $base_area}]
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  puts [format "spares: %d groups of %d kinds, %d cells, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $group [expr {[llength $::spare_kinds] / 2}] [llength $placed] $spare_area \
    [expr {100 * $spare_area / ($base_area - $macro_area)}] [expr {$base_area - $macro_area}]]
  puts [format "spares: legalizer moved them %.2f um on average, %.2f um at most (%s)" \
    [expr {$total / max(1, [llength $placed])}] $worst $worst_name]
  return $placed
}
