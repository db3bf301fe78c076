# Tracks past the matcher SRAMs and along the north band

set stage $::env(TRACKS_STAGE)
set report $::env(TRACKS_REPORT)

source flow/chipinge_va/setup.tcl
read_libraries slow
read_db [stage_file $stage odb]

# Find the west region and the SRAM stack on its east side
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set grid [$block getGCellGrid]
if {$grid == "NULL"} {
  error "tracks: $stage has no global route"
}
set west ""
set srams {}
set slice_top 0
set slice_right 0
foreach inst [$block getInsts] {
  if {[$inst getName] == "u_slice0"} {
    set west [[$inst getBBox] xMin]
  } elseif {[[$inst getMaster] getName] == $sram_master} {
    lappend srams [$inst getBBox]
  }
  if {[regexp $slice_pattern [$inst getName]]} {
    set slice_top [expr {max($slice_top, [[$inst getBBox] yMax])}]
    set slice_right [expr {max($slice_right, [[$inst getBBox] xMax])}]
  }
}
if {$west == "" || [llength $srams] != 2} {
  error "tracks: no u_slice0 or not two $sram_master in $stage"
}
set sram_left [expr {min([[lindex $srams 0] xMin], [[lindex $srams 1] xMin])}]
set sram_bottom [expr {min([[lindex $srams 0] yMin], [[lindex $srams 1] yMin])}]
set sram_top [expr {max([[lindex $srams 0] yMax], [[lindex $srams 1] yMax])}]
set xs [$grid getGridX]
set ys [$grid getGridY]
set vertical {}
foreach name {Metal2 Metal4 TopMetal1} {
  lappend vertical [[[ord::get_db] getTech] findLayer $name]
}
puts [format "tracks: west region %.2f um, SRAMs from x %.2f, y %.2f to %.2f, %d gcell rows" \
  [expr {double($west) / $dbu}] [expr {double($sram_left) / $dbu}] [expr {double($sram_bottom) / $dbu}] \
  [expr {double($sram_top) / $dbu}] [llength $ys]]

# Count the route guides that cross each gcell row line, west of the SRAMs
# (column) and over them
proc part_of {x} {
  return [expr {$x < $::sram_left ? "column" : "sram"}]
}
array set used {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box [$guide getBox]
    if {[lsearch $vertical $layer] < 0 || [$box xMin] >= $west} {
      continue
    }
    for {set row 1} {$row < [llength $ys]} {incr row} {
      set y [lindex $ys $row]
      if {[$box yMin] < $y && $y < [$box yMax]} {
        incr used([part_of [$box xMin]],[$layer getName],$row)
      }
    }
  }
}

# Tracks free for signals at a line: the gcells' capacity less what is
# taken, with the guides that cross it given back
set channel [open $report w]
puts $channel [format "%-8s %-7s %-10s %6s %6s %6s" y part layer tracks used left]
set worst ""
for {set row 1} {$row < [llength $ys]} {incr row} {
  set y [lindex $ys $row]
  if {$y < $sram_bottom || $y > $sram_top} {
    continue
  }
  foreach part {column sram} {
    set total_tracks 0
    set total_used 0
    foreach layer $vertical {
      set name [$layer getName]
      set crossing [expr {[info exists used($part,$name,$row)] ? $used($part,$name,$row) : 0}]
      set free 0
      for {set column 0} {$column < [llength $xs] - 1 && [lindex $xs $column] < $west} {incr column} {
        if {[part_of [lindex $xs $column]] == $part} {
          set free [expr {$free + [$grid getCapacity $layer $column $row] - [$grid getUsage $layer $column $row]}]
        }
      }
      set tracks [expr {int($free + $crossing)}]
      puts $channel [format "%-8.1f %-7s %-10s %6d %6d %6d" [expr {double($y) / $dbu}] $part $name $tracks $crossing \
        [expr {$tracks - $crossing}]]
      incr total_tracks $tracks
      incr total_used $crossing
    }
    puts $channel [format "%-8.1f %-7s %-10s %6d %6d %6d" [expr {double($y) / $dbu}] $part all $total_tracks $total_used \
      [expr {$total_tracks - $total_used}]]
    if {$part == "column" && ($worst == "" || $total_tracks - $total_used < [lindex $worst 2] - [lindex $worst 1])} {
      set worst [list [expr {double($y) / $dbu}] $total_used $total_tracks]
    }
  }
}
close $channel
lassign $worst y crossing tracks
puts [format "tracks: tightest line west of the SRAMs at y %.1f: %d of %d north-south tracks used (%.0f%%), %d left" \
  $y $crossing $tracks [expr {100.0 * $crossing / $tracks}] [expr {$tracks - $crossing}]]

# Count the nets whose horizontal guides in the band cross each gcell
# column line over the slices
set crossing {}
for {set column 1} {$column < [llength $xs]} {incr column} {
  set x [lindex $xs $column]
  if {$x <= $west || $x >= $slice_right} {
    continue
  }
  set nets 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[[$guide getLayer] getDirection] == "HORIZONTAL" && [$box yMax] > $slice_top
          && [$box xMin] < $x && $x < [$box xMax]} {
        incr nets
        break
      }
    }
  }
  lappend crossing [list $x $nets]
}
set busiest [lindex [lsort -integer -index 1 -decreasing $crossing] 0]
puts [format "tracks: at most %d nets cross the band, at x %.1f" [lindex $busiest 1] [expr {double([lindex $busiest 0]) / $dbu}]]
puts "tracks: every line in $report"
