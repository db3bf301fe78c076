# va_slice floorplan

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan/swap_flops.tcl

# Read the netlist
read_libraries slow
read_verilog $netlist_file
link_design $design
apply_constraints $sdc_file

# Swap in scan flops ahead of the grid, since the area follows from them
swap_scan_flops scan_en {}

# Measure the area
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cell_area [expr {[design_area] - $macro_area}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
puts [format "area: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# Size the slice so that the top is a strip of the given aspect. The die
# of height h holds four slices, three channels of the slices' height and
# the top's own share, so aspect * h^2 = 4 * slice + 3 * channel * (h - band)
# + top share.
set slice_area [expr {$core_area + 2 * ($core_margin_x + $core_margin_y) * sqrt($core_area)}]
set top_free_area [expr {$top_area / $top_utilization}]
set a $strip_aspect
set b [expr {-3 * $slice_channel}]
set c [expr {3 * $slice_channel * $north_band - 4 * $slice_area - $top_free_area}]
set top_height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
puts [format "area: slice with margins %.0f um2, top share %.0f um2, strip %.2f um high" \
  $slice_area $top_free_area $top_height]
set core_rows [expr {int(round(($top_height - $north_band - 2 * $core_margin_y) / $row_height))}]
set core_height [expr {$core_rows * $row_height}]
set core_sites [expr {int(ceil($core_area / $core_height / $site_width))}]
set core_width [expr {$core_sites * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um (%d rows)" \
  $die_width $die_height $core_width $core_height $core_rows]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_flow_tracks

# Stack the SRAM column on the west edge of the core
set sram_height [expr {double([[[ord::get_db] findMaster $sram_master] getHeight]) / $dbu}]
set channel_height [expr {$channel_rows * $row_height}]
set gap_height [expr {$sram_gap_rows * $row_height}]
set column_rows [expr {int(ceil((4 * $sram_height + 2 * $channel_height + $gap_height) / $row_height))}]
set column_bottom [expr {$core_margin_y + int(($core_rows - $column_rows) / 2) * $row_height}]
set y $column_bottom
foreach {frame orient} $sram_frames {
  set found {}
  foreach inst $macros {
    if {[$inst getMaster] == [[ord::get_db] findMaster $sram_master] && [regexp $sram_pattern($frame) [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] SRAMs match $sram_pattern($frame)"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $core_margin_x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "sram %s %s %s at (%.2f, %.2f)" $frame [$inst getName] $orient $core_margin_x $y]
  set sram_y($frame) $y
  set sram_inst($frame) $inst
  set y [expr {$y + $sram_height}]

  # A mirrored SRAM has its pin edge on top, so a channel follows it, and
  # the backs of the middle pair keep a gap without rows between them
  if {$orient == "MX"} {
    set y [expr {$y + $channel_height}]
  } elseif {$frame != [lindex $sram_frames end-1]} {
    set y [expr {$y + $gap_height}]
  }
}
set column_top $y
set column_right [expr {$core_margin_x + double([[[ord::get_db] findMaster $sram_master] getWidth]) / $dbu}]

# Cut the rows under the SRAMs
cut_rows -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# Keep cells out of the strips above and below the column. The SRAMs close
# Metal2 to Metal4, so a cell there that drives a channel routes across an
# SRAM, which even a lane of 14 um along the west edge showed.
set core_top [expr {$core_margin_y + $core_height}]
create_blockage -region [list $core_margin_x $column_top [expr {$column_right + $macro_row_halo}] $core_top]
create_blockage -region [list $core_margin_x $core_margin_y [expr {$column_right + $macro_row_halo}] $column_bottom]
puts [format "blockage: strips over x %.2f to %.2f, above y %.2f and below y %.2f" \
  $core_margin_x $column_right $column_top $column_bottom]

# Fence each SRAM's interface flops into the half channel at its pin edge,
# because read data has about 0.6 ns left for wire after the macro. The fence
# is inclusive, so that clock leaves and tie cells can join the flops there
# rather than reach them across an SRAM.
set half_channel [expr {floor($channel_rows / 2) * $row_height}]
foreach {frame orient} $sram_frames {
  set macro_name [$sram_inst($frame) getName]
  regexp {^(.*[./])[^./]+$} $macro_name -> prefix
  if {$orient == "MX"} {
    set low [expr {$sram_y($frame) + $sram_height}]
  } else {
    set low [expr {$sram_y($frame) - $half_channel}]
  }
  set region [odb::dbRegion_create $block fence_$frame]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($core_margin_x * $dbu)}] [expr {round($low * $dbu)}] \
    [expr {round($column_right * $dbu)}] [expr {round(($low + $half_channel) * $dbu)}]
  set members 0
  foreach inst [$block getInsts] {
    if {[string first $prefix [$inst getName]] == 0 && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $region addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no interface flops under $prefix"
  }
  puts [format "fence %s: %d flops in y %.2f to %.2f" $frame $members $low [expr {$low + $half_channel}]]
}

# Place the chain pins on the west edge, in the rows above and below the
# column, and their partners on the east edge at the same heights
proc east_name {port} {
  foreach {west east} $::east_port_map {
    if {[string first $west $port] == 0} {
      return $east[string range $port [string length $west] end]
    }
  }
  error "floorplan: no east partner for $port"
}
proc place_chain_pins {patterns middle} {
  set ports {}
  foreach pattern $patterns {
    lappend ports {*}[port_bits $pattern]
  }
  set start [expr {$middle - [llength $ports] * $::pin_pitch / 2}]
  set start [expr {floor($start / 0.42) * 0.42}]
  place_edge_pins $ports west $start $::pin_pitch $::pin_layer_side
  set partners {}
  foreach port $ports {
    lappend partners [east_name $port]
  }
  place_edge_pins $partners east $start $::pin_pitch $::pin_layer_side
  puts "pins: [llength $ports] pairs from y $start"
}
place_chain_pins $west_north_ports [expr {($column_top + $die_height) / 2}]
place_chain_pins $west_south_ports [expr {$column_bottom / 2}]

# Place the north pins around the centre
set north_list {}
foreach pattern $north_ports {
  lappend north_list {*}[port_bits $pattern]
}
set start [expr {$die_width / 2 - [llength $north_list] * $north_pitch / 2}]
place_edge_pins $north_list north [snap $start 0.48] $north_pitch $pin_layer_north

# Scan ports
# Each tour has its input and output on the north edge over its own strip,
# because the stitch deals the flops to the tours in strips west to east.
# The first strip holds the SRAM channels, whose tour leaves and returns
# just east of the column, where cells may stand. The other pairs sit at the
# west ends of thirds of the logic column (the second pair beside the
# first). A tour through a strip full of flip-flops is about as long whatever
# the points it starts and ends at, while every um that a pair stands east
# costs its chain's hops in the top's band twice: on the slice placement of
# run metal-base the scan plan priced these tours 0.3 mm shorter in all than
# with the pairs at a quarter and three quarters of each third, and the
# band's hops about 0.55 mm a slice shorter.
set logic_left [expr {$column_right + $macro_row_halo}]
set logic_width [expr {($die_width - $core_margin_x - $logic_left) / ($scan_tours - 1)}]
set scan_x [list [expr {$logic_left + 2 * $north_pitch}] [expr {$logic_left + 3 * $north_pitch}]]
for {set tour 1} {$tour < $scan_tours} {incr tour} {
  set left [expr {$logic_left + ($tour - 1) * $logic_width}]
  set first [expr {$tour == 1 ? 4 : 0}]
  lappend scan_x [expr {$left + $first * $north_pitch}] [expr {$left + ($first + 1) * $north_pitch}]
}
for {set tour 0} {$tour < $scan_tours} {incr tour} {
  foreach port [list scan_in\[$tour\] scan_out\[$tour\]] x [lrange $scan_x [expr {2 * $tour}] [expr {2 * $tour + 1}]] {
    place_edge_pins [list $port] north [snap $x 0.48] 0 $pin_layer_north
  }
  puts [format "pins: scan pair %d at x %.2f and %.2f" $tour [snap [lindex $scan_x [expr {2 * $tour}]] 0.48] \
    [snap [lindex $scan_x [expr {2 * $tour + 1}]] 0.48]]
}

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
