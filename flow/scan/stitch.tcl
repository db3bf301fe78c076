# Scan chain stitching

set level $::env(FLOW_LEVEL)
source [file dirname [info script]]/../$level/setup.tcl
source [file dirname [info script]]/chains.tcl

load_stage place
set_routing_layers -signal $min_route_layer-$max_route_layer
set block [ord::get_db_block]

set scan_clock clk
set scan_flop_masters {^sg13g2_sdfrbpq?_[12]$}
set sync_first_stage {(^|\.)u_\w*sync\.meta\$}
set lockup_master sg13g2_dllrq_1
set hop_buffer_master sg13g2_buf_2
set hop_limit 100.0
set enable_fanout 8
set chain_count 16

# Define the segments: start, end, lockup latch and whether the segment
# takes falling-edge flops. Remainder flops go to the first in this list.
# Flops are dealt to the segments from north to south in a slice, and at
# the top from the farthest detour between start and end inwards, because
# the top's flops in the north band run the length of the strip.
set segments {}
if {$level == "va_slice"} {
  set deal_order height
  for {set i 0} {$i < $chain_count} {incr i} {
    lappend segments [dict create name o$i start [list port scan_in_o\[$i\]] end scan_out_o\[$i\] \
      lockup 1 falling 1]
  }
  for {set i [expr {$chain_count - 1}]} {$i >= 0} {incr i -1} {
    lappend segments [dict create name r$i start [list port scan_in_r\[$i\]] end scan_out_r\[$i\] \
      lockup 1 falling 0]
  }
} else {
  set deal_order detour
  for {set i 0} {$i < $chain_count} {incr i} {
    lappend segments [dict create name t$i start [list pin u_slice0 scan_out_r\[$i\]] end scan_out\[$i\] \
      lockup 0 falling 1]
  }
}

# Find the start and end points
set indexed {}
foreach segment $segments {
  set start [dict get $segment start]
  if {[lindex $start 0] == "port"} {
    set bterm [$block findBTerm [lindex $start 1]]
    set net [$bterm getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block [lindex $start 1]]
      $bterm connect $net
    }
    set point [box_center $bterm]
  } else {
    set iterm [[$block findInst [lindex $start 1]] findITerm [lindex $start 2]]
    set net [$iterm getNet]
    if {$net == "NULL"} {
      set net [odb::dbNet_create $block [lindex $start 1]_[lindex $start 2]]
      $iterm connect $net
    }
    set point [box_center $iterm]
  }
  dict set segment start_net $net
  dict set segment start_point $point
  set end_bterm [$block findBTerm [dict get $segment end]]
  if {$end_bterm == "NULL"} {
    error "scan: no port [dict get $segment end]"
  }
  dict set segment end_point [box_center $end_bterm]
  lappend indexed $segment
}
set segments $indexed

# Sort the scan flops by clock: falling and rising edge of the scan clock,
# and flops on other clocks, which stay off the chains
set falling {}
set rising {}
set excluded {}
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_masters [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  set item [list $inst [box_center $inst]]
  if {[lindex $source 0] != $scan_clock} {
    lappend excluded $inst
  } elseif {[lindex $source 1] % 2} {
    lappend falling $item
  } else {
    lappend rising $item
  }
}
set flop_count [expr {[llength $falling] + [llength $rising]}]
puts "scan flops: [llength $rising] rising, [llength $falling] falling, [llength $excluded] on other clocks"

# Hold the scan enable of flops on other clocks low
if {[llength $excluded] > 0} {
  set low_net [tie_net scan_tie_excluded sg13g2_tielo L_LO [box_center [lindex $excluded 0]]]
  foreach inst $excluded {
    connect_pin [$inst findITerm SCE] $low_net
    puts "scan: [$inst getName] left off the chains"
  }
}

# Start each top chain on the falling-edge flop nearest its scan_in pin,
# ahead of the slices' falling-edge first stages. A pin with the shift
# budget has only half a period to reach them across the west region, and
# a rising-edge flop there would leave the slice's first stage without a
# bit of its own.
set taken {}

# Return the free flop of the list nearest to a point, with its distance,
# never a synchronizer's first stage
proc nearest_free {items point} {
  set best {}
  set best_distance 1e30
  foreach item $items {
    set inst [lindex $item 0]
    if {[dict exists $::taken $inst] || [regexp $::sync_first_stage [$inst getName]]} {
      continue
    }
    set d [distance [lindex $item 1] $point]
    if {$d < $best_distance} {
      set best $item
      set best_distance $d
    }
  }
  return [list $best $best_distance]
}

set heads {}
if {$level != "va_slice"} {
  for {set i 0} {$i < $chain_count} {incr i} {
    lassign [nearest_free $falling [box_center [$block findBTerm scan_in\[$i\]]]] best best_distance
    dict set taken [lindex $best 0] 1
    lappend heads [list $i $best]
    puts [format "scan head %d: %s, %.1f um from scan_in\[%d\]" $i [[lindex $best 0] getName] $best_distance $i]
  }
}

# Size the segments
set sizes [split_count [expr {$flop_count - [llength $heads]}] [llength $segments]]
set indexed {}
foreach segment $segments size $sizes {
  dict set segment size $size
  lappend indexed $segment
}
set segments $indexed

# Band order, north to south, by the middle of the segment's two ends
proc band_key {segment} {
  return [expr {-([lindex [dict get $segment start_point] 1] + [lindex [dict get $segment end_point] 1])}]
}
set bands [lsort -command {apply {{a b} {
  expr {[band_key $a] < [band_key $b] ? -1 : ([band_key $a] > [band_key $b] ? 1 : 0)}
}}} $segments]

# End each segment without a lockup latch on the rising flop nearest its
# port, never on a synchronizer's first stage
set ends {}
foreach segment $segments {
  if {[dict get $segment lockup]} {
    continue
  }
  lassign [nearest_free $rising [dict get $segment end_point]] best best_distance
  dict set taken [lindex $best 0] 1
  dict set ends [dict get $segment name] $best
  puts [format "scan end %s: %s, %.1f um from %s" [dict get $segment name] [[lindex $best 0] getName] \
    $best_distance [dict get $segment end]]
}

# Deal the falling-edge flops to the segments that take them, filling each
# in turn, so that only a few segments run along the SRAM pin edges and the
# rest keep to their bands. The rising-edge flops fill the remainder, and
# every segment keeps at least one, so that it ends on a rising edge.
set start_mean {0.0 0.0}
set end_mean {0.0 0.0}
foreach segment $segments {
  foreach axis {0 1} {
    lset start_mean $axis [expr {[lindex $start_mean $axis] + [lindex [dict get $segment start_point] $axis] / [llength $segments]}]
    lset end_mean $axis [expr {[lindex $end_mean $axis] + [lindex [dict get $segment end_point] $axis] / [llength $segments]}]
  }
}
proc deal_key {item} {
  set point [lindex $item 1]
  if {$::deal_order == "height"} {
    return [expr {-[lindex $point 1]}]
  }
  return [expr {-[distance $::start_mean $point] - [distance $point $::end_mean]}]
}
proc by_deal {a b} {
  set ka [deal_key $a]
  set kb [deal_key $b]
  expr {$ka < $kb ? -1 : ($ka > $kb ? 1 : 0)}
}
set sorted {}
foreach item [lsort -command by_deal $falling] {
  if {![dict exists $taken [lindex $item 0]]} {
    lappend sorted $item
  }
}
set falling $sorted
set remaining {}
foreach item [lsort -command by_deal $rising] {
  if {![dict exists $taken [lindex $item 0]]} {
    lappend remaining $item
  }
}
set members {}
set next_falling 0
set next_rising 0
foreach segment $bands {
  set name [dict get $segment name]
  set count 0
  set group {}
  if {[dict get $segment falling]} {
    set count [expr {min([dict get $segment size] - 1, [llength $falling] - $next_falling)}]
    set group [lrange $falling $next_falling [expr {$next_falling + $count - 1}]]
    incr next_falling $count
  }
  set rise_count [expr {[dict get $segment size] - $count}]
  if {[dict exists $ends $name]} {
    incr rise_count -1
  }
  if {$rise_count < 0} {
    error "scan: segment $name is too short for its falling-edge flops"
  }
  dict set members $name [list $group [lrange $remaining $next_rising [expr {$next_rising + $rise_count - 1}]]]
  incr next_rising $rise_count
}
if {$next_rising != [llength $remaining] || $next_falling != [llength $falling]} {
  error "scan: $next_rising of [llength $remaining] rising and $next_falling of [llength $falling] falling flops dealt"
}

# Return the net that feeds a scan input at the given point, through a
# new buffer beside the driver when the hop is longer than the limit
proc hop_net {net from to} {
  if {[distance $from $to] <= $::hop_limit} {
    return $net
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::hop_buffer_master] scan_hop_[incr ::hop_buffers]]
  connect_pin [$buffer findITerm A] $net
  set hop [odb::dbNet_create $block scan_hop_${::hop_buffers}_net]
  connect_pin [$buffer findITerm X] $hop
  place_beside $buffer $from
  lappend ::scan_nets $hop
  lappend ::scan_insts $buffer
  return $hop
}

# Order and stitch every segment
file mkdir $build_dir/reports
set report [open $build_dir/reports/scan_segments.txt w]
set total_length 0.0
set lockups 0
set hop_buffers 0
set scan_nets {}
set scan_insts {}
foreach segment $segments {
  set name [dict get $segment name]
  lassign [dict get $members $name] group rise
  if {[dict exists $ends $name]} {
    set end_item [dict get $ends $name]
    set order [concat [order_groups [dict get $segment start_point] [list $group $rise] [lindex $end_item 1]] [list $end_item]]
  } else {
    set order [order_groups [dict get $segment start_point] [list $group $rise] [dict get $segment end_point]]
    set last [lindex $order end 0]
    if {[regexp $sync_first_stage [$last getName]]} {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
  }
  set length [path_length [dict get $segment start_point] $order [dict get $segment end_point]]
  set total_length [expr {$total_length + $length}]

  # Drive hops longer than the limit through a buffer beside the driver,
  # so that the long wire does not load the functional net
  set net [dict get $segment start_net]
  lappend scan_nets $net
  set here [dict get $segment start_point]
  set first 1
  foreach item $order {
    set inst [lindex $item 0]
    if {!$first} {
      set net [hop_net $net $here [lindex $item 1]]
    }
    connect_pin [$inst findITerm SCD] $net
    set net [q_net $inst]
    set here [lindex $item 1]
    set first 0
  }

  set end_bterm [$block findBTerm [dict get $segment end]]
  set port_net [free_output_port $end_bterm]
  set last_item [lindex $order end]
  if {[dict get $segment lockup]} {
    # Hold the segment's last bit through the high phase, so that the next
    # partition, whose clock may arrive later, still sees it at its edge.
    # The latch stands by its port, which is timed from the falling edge.
    set port_point [dict get $segment end_point]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_master] scan_lockup_$name]
    connect_pin [$latch findITerm D] [hop_net $net $here $port_point]
    connect_pin [$latch findITerm GATE_N] [[[lindex $last_item 0] findITerm CLK] getNet]
    connect_pin [$latch findITerm RESET_B] [tie_net scan_tie_$name sg13g2_tiehi L_HI $port_point]
    connect_pin [$latch findITerm Q] $port_net
    place_beside $latch $port_point
    lappend scan_nets $port_net [[$latch findITerm RESET_B] getNet]
    lappend scan_insts $latch
    incr lockups
  } else {
    $end_bterm disconnect
    odb::dbNet_destroy $port_net
    $end_bterm connect $net
  }
  puts $report [format "%s %d %d %.1f %s %s" $name [llength $order] [llength $group] $length \
    [[lindex $order 0 0] getName] [[lindex $last_item 0] getName]]
}
# Put each head flop between its scan_in pin and u_slice0
foreach head $heads {
  lassign $head i item
  set inst [lindex $item 0]
  set slice_pin [[$block findInst u_slice0] findITerm scan_in_o\[$i\]]
  set in_net [$slice_pin getNet]
  connect_pin [$inst findITerm SCD] $in_net
  $slice_pin disconnect
  connect_pin $slice_pin [hop_net [q_net $inst] [lindex $item 1] [box_center $slice_pin]]
  lappend scan_nets $in_net [$slice_pin getNet]
  puts $report [format "h%d 1 0 %.1f %s %s" $i [distance [lindex $item 1] [box_center $slice_pin]] \
    [$inst getName] [$inst getName]]
}
close $report
puts [format "scan stitch: %d segments, %d flops, %d lockup latches, %d hop buffers, %.1f mm of scan path" \
  [llength $segments] $flop_count $lockups $hop_buffers [expr {$total_length / 1000.0}]]

# Rebuild the scan enable tree by location, then repair only the tree and
# the scan-only nets, because a full repair resizes the placement's timing
# buffers and lost 1.5 ns at the top
# Root the tree at the top's scan enable register, or at the slice's port
set enable_root [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {[string match u_scan_enable* [$inst getName]] && [$inst findITerm Q] != "NULL"} {
    set enable_root [[$inst findITerm Q] getNet]
  }
}
set enable_loads [flatten_enable_tree $enable_root]
lassign [build_enable_tree $enable_root scan_en $enable_loads $enable_fanout sg13g2_buf_4 sg13g2_buf_8] tree_count tree_levels
puts "scan enable tree: $tree_count buffers in $tree_levels levels for [llength $enable_loads] loads"
set free {}
foreach net $scan_nets {
  dict set free $net 1
}
set tree_nets [list $enable_root]
set tree_insts {}
for {set i 0} {$i < [llength $tree_nets]} {incr i} {
  set net [lindex $tree_nets $i]
  dict set free $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} {
      dict set free $inst 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend tree_nets [$output getNet]
        }
      }
    }
  }
}
foreach inst $scan_insts {
  dict set free $inst 1
}
set held {}
foreach object [concat [$block getNets] [$block getInsts]] {
  if {![dict exists $free $object] && ![$object isDoNotTouch]} {
    $object setDoNotTouch 1
    lappend held $object
  }
}
estimate_parasitics -placement
repair_design
foreach object $held {
  $object setDoNotTouch 0
}
detailed_placement
check_placement

# Report the scan enable tree
set tree_buffers 0
set largest 0
set nets [list $enable_root]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf_|inv_)} [[$inst getMaster] getName]]} {
      incr tree_buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] != "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  set largest [expr {max($largest, $loads)}]
}
puts "scan enable tree: $tree_buffers buffers, largest fanout $largest"

estimate_parasitics -placement
report_stage_timing scan
save_stage scan
