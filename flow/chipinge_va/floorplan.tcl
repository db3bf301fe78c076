# chipinge_va floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan/swap_flops.tcl
source [file dirname [info script]]/../lib/spares.tcl

# Read the netlist
read_libraries slow
read_verilog $netlist_file
link_design $design
apply_constraints $sdc_file

# Swap in scan flops, all but the TAP's registers on tck
set excluded {}
foreach cell [all_registers -clock $scan_excluded_clock -cells] {
  lappend excluded [[sta::sta_to_db_inst $cell] getName]
}

# Keep the scan enable register plain, and let it drive every SCE pin
set enable_net ""
foreach cell [get_cells -quiet u_scan_enable*] {
  set inst [sta::sta_to_db_inst $cell]
  if {[$inst findITerm Q] != "NULL"} {
    lappend excluded [$inst getName]
    set enable_net [[[$inst findITerm Q] getNet] getName]
  }
}
if {$enable_net eq ""} {
  error "no scan enable register (u_scan_enable) in the netlist"
}
swap_scan_flops $enable_net $excluded

# Hold the IDCODE version ties through every repair
hold_version_ties

# Measure the top's own area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set slices {}
set srams {}
set top_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp $slice_pattern [$inst getName]]} {
    lappend slices $inst
    continue
  }
  if {[$master isBlock]} {
    lappend srams $inst
  }
  set top_area [expr {$top_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set slices [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $slices]

# Size the strip: slices on the south edge under the north band, and the
# west region wide enough that the top's cells and macros fill the top's
# share of the die at the target utilization. The band and the east margin
# route and hold repeaters, but no logic: placed there, the logic spread
# along the band and its wires overflowed it.
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
set die_height [expr {$slice_height + $north_band}]
set strip_length [expr {4 * $slice_width + 3 * $slice_channel + $east_margin}]
set share [expr {$top_area / $utilization - $north_band * $strip_length - $east_margin * $slice_height}]
set west_width [expr {round($share / $die_height / $site_width) * $site_width}]
set die_width [expr {$west_width + $strip_length}]
set free_area [expr {$die_width * $die_height - (4 * $slice_width + 3 * $slice_channel) * $slice_height}]
puts [format "area: top cells and macros %.0f um2, free area %.0f um2 at %.1f%%, west region %.1f%%" \
  $top_area $free_area [expr {100 * $top_area / $free_area}] [expr {100 * $top_area / ($west_width * $die_height)}]]
puts [format "die %.2f x %.2f um (%.3f : 1), west region %.2f um, slices %.2f x %.2f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $west_width $slice_width $slice_height]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin_y [expr {$die_width - $core_margin}] [expr {$slice_height + $band_rows * $row_height}]]
make_flow_tracks

# Place the slices west to east, same orientation, 30 um apart
set x $west_width
foreach inst $slices {
  $inst setOrient R0
  $inst setLocation [expr {round($x * $dbu)}] 0
  $inst setPlacementStatus FIRM
  puts [format "slice %s at (%.2f, 0.00)" [$inst getName] $x]
  set x [expr {$x + $slice_width + $slice_channel}]
}

# Stack the matcher SRAMs on the east side of the west region
set sram_master_obj [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram_master_obj getHeight]) / $dbu}]
set sram_height [expr {double([$sram_master_obj getWidth]) / $dbu}]
set sram_x [expr {floor(($west_width - $sram_halo - $sram_width) / $site_width) * $site_width}]
set sram_y [expr {round(($die_height - 2 * $sram_height - $sram_gap) / 2 / $row_height) * $row_height + $core_margin}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
  place_macro -macro_name [$inst getName] -location [list $sram_x $sram_y] -orientation $sram_orient -exact
  $inst setPlacementStatus FIRM
  puts [format "sram %s %s at (%.2f, %.2f)" [$inst getName] $sram_orient $sram_x $sram_y]
  set sram_y [expr {$sram_y + $sram_height + $sram_gap}]
}

# Cut the rows 4 um short of the macros, but run them right up to the
# slices' north edge, where the slices keep two empty rows of their own, and
# keep cells out of the slice channels
set halo [expr {round($macro_row_halo * $dbu)}]
foreach inst $srams {
  odb::dbBox_create $inst $halo $halo $halo $halo
}
foreach inst $slices {
  odb::dbBox_create $inst $halo 0 $halo 0
}
cut_rows

# Keep the band's first row only over the west region. Over the slices its
# lower rail would lie on their edge, where the grid has no rail, so the
# band holds cells in its two upper rows. Two rows alone would not survive
# the row cutting.
set edge [expr {round($slice_height * $dbu)}]
set west_edge [expr {round($west_width * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] != $edge || [$box xMax] <= $west_edge} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set origin [$box xMin]
  odb::dbRow_destroy $row
  if {$origin < $west_edge - $halo} {
    odb::dbRow_create $block $name $site $origin $edge $orient HORIZONTAL \
      [expr {($west_edge - $halo - $origin) / [$site getWidth]}] [$site getWidth]
  }
}

set x [expr {$west_width + $slice_width}]
for {set channel 0} {$channel < 3} {incr channel} {
  create_blockage -region [list $x 0 [expr {$x + $slice_channel}] $slice_height]
  set x [expr {$x + $slice_width + $slice_channel}]
}

# Keep the placer's logic out of the band and the east margin; repair and
# tree cells may still stand there
create_blockage -soft -region [list $west_width $slice_height $die_width $die_height]
create_blockage -soft -region [list [expr {$die_width - $east_margin}] 0 $die_width $slice_height]

# Place the stream pins over the west region, the test and TAP pins on the
# west edge and the clock at the centre of the north edge
proc ports_of {patterns} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[port_bits $pattern]
  }
  return $ports
}
set north_list [ports_of $north_ports]
set start [snap [expr {$west_width / 2 - [llength $north_list] * $pin_pitch / 2}] $site_width]
place_edge_pins $north_list north $start $pin_pitch $pin_layer_vertical
set south_list [ports_of $south_ports]
set start [snap [expr {$west_width / 2 - [llength $south_list] * $pin_pitch / 2}] $site_width]
place_edge_pins $south_list south $start $pin_pitch $pin_layer_vertical
set west_list [ports_of $west_ports]
set start [expr {floor(($die_height / 2 - [llength $west_list] * $pin_pitch / 2) / 0.42) * 0.42}]
place_edge_pins $west_list west $start $pin_pitch $pin_layer_horizontal

# Scan pins along the west edge, each at the height of the band of the west
# region that its path covers. The scan plan cuts the top's flip-flops into
# twice as many bands of equal count as chains, north to south, and chain N
# takes band 2N for its head (from scan_in) and band 2N+1 for its tail (to
# scan_out). With the pins at the middle of the edge, every path crossed
# from there to its band and back, about 7 mm of the plan's 64 mm of top
# paths. The bands are taken as equal in height here, since the flip-flops
# are not placed yet; on the placement of run metal-base the bands' centres
# lay within about 60 um of these heights.
set scan_in_list [port_bits $scan_in_ports]
set scan_out_list [port_bits $scan_out_ports]
set scan_chains [llength $scan_in_list]
if {[llength $scan_out_list] != $scan_chains} {
  error "floorplan: [llength $scan_in_list] scan inputs and [llength $scan_out_list] scan outputs"
}
set west_low [expr {$start - $pin_pitch}]
set west_high [expr {$start + [llength $west_list] * $pin_pitch}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] band [list [expr {2 * $chain}] [expr {2 * $chain + 1}]] {
    set y [expr {floor($die_height * (1.0 - ($band + 0.5) / (2.0 * $scan_chains)) / 0.42) * 0.42}]
    if {$y > $west_low && $y < $west_high} {
      error "floorplan: $port at y $y falls among the west pins from $west_low to $west_high"
    }
    place_edge_pins [list $port] west $y 0 $pin_layer_horizontal
    puts [format "pins: %s on the west edge at y %.2f" $port $y]
  }
}
place_edge_pins [list $clock_port] north [snap [expr {$die_width / 2}] $site_width] 0 $pin_layer_vertical

set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "floorplan: $unplaced pins left unplaced"
}

save_stage floorplan
