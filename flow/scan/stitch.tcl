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
# Hops longer than the short limit become chains of larger repeaters, one
# every spacing or less, along an L-shaped path that keeps to rows
set hop_repeater_master sg13g2_buf_8
set hop_short_limit 300.0
# The top's hops back from a slice have half a cycle from the slice's output
# latch: the longest, 6.8 mm from u_slice3 to a tail in the southern band,
# missed setup by 7 ps with a repeater every 800 um
set hop_repeater_spacing [expr {$::env(FLOW_LEVEL) == "chipinge_va" ? 700.0 : 800.0}]
# Height over a slice's scan input at which the head's latch is placed: the
# band's rows over the slices start about 3.8 um above their edge
set head_latch_rise 6.0
set enable_fanout 8
set chain_count 16
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]

# Sort the scan flops by clock: falling and rising edge of the scan clock,
# and flops on other clocks, which stay off the chains
set on_clock {}
set edge_of {}
set excluded {}
set falling 0
foreach inst [$block getInsts] {
  if {![regexp $scan_flop_masters [[$inst getMaster] getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {[lindex $source 0] != $scan_clock} {
    lappend excluded $inst
  } else {
    lappend on_clock [list $inst [expr {[lindex $source 1] % 2 ? "fall" : "rise"}]]
    dict set edge_of $inst [expr {[lindex $source 1] % 2 ? "fall" : "rise"}]
    incr falling [expr {[lindex $source 1] % 2}]
  }
}
puts "scan flops: [expr {[llength $on_clock] - $falling}] rising, $falling falling, [llength $excluded] on other clocks"

# Hold the scan enable of flops on other clocks low
if {[llength $excluded] > 0} {
  set low_net [tie_net scan_tie_excluded sg13g2_tielo L_LO [box_center [lindex $excluded 0]]]
  foreach inst $excluded {
    connect_pin [$inst findITerm SCE] $low_net
    puts "scan: [$inst getName] left off the chains"
  }
}

# Define the paths. A slice has one tour a chain, from scan_in[j] to
# scan_out[j]. At the top, chain i has a head from scan_in[i] to the band
# entry over the north-west corner of u_slice0 and a tail back from there
# to scan_out[i]; between them it runs the tour j = i % 4 of slice i / 4.
set paths {}
if {$level == "va_slice"} {
  for {set j 0} {$j < $scan_tours} {incr j} {
    dict set paths s$j [list [box_center [$block findBTerm scan_in\[$j\]]] [box_center [$block findBTerm scan_out\[$j\]]]]
  }
} else {
  set tours_per_slice [expr {$chain_count / 4}]
  set first_slice [[$block findInst u_slice0] getBBox]
  set dbu [$block getDefUnits]
  set entry [list [expr {double([$first_slice xMin]) / $dbu}] [expr {double([$first_slice yMax]) / $dbu}]]
  for {set i 0} {$i < $chain_count} {incr i} {
    dict set paths h$i [list [box_center [$block findBTerm scan_in\[$i\]]] $entry]
    dict set paths t$i [list $entry [box_center [$block findBTerm scan_out\[$i\]]]]
  }
}

# Write every flop with its scan input, its output and the loads of its
# output, which a scan hop may join where they stand nearer
file mkdir $build_dir/reports
set request_file $build_dir/reports/scan_request.txt
set request [open $request_file w]
puts $request "level $level"
if {[info exists entry]} {
  puts $request "entry $entry"
}
dict for {name ends} $paths {
  puts $request "path $name [join [concat {*}$ends]]"
}
foreach item $on_clock {
  lassign $item inst edge
  set outs [box_center [$inst findITerm Q]]
  set q [[$inst findITerm Q] getNet]
  if {$q != "NULL"} {
    foreach iterm [$q getITerms] {
      if {[$iterm getInst] != $inst && ![$iterm isOutputSignal]} {
        lappend outs {*}[box_center $iterm]
      }
    }
    foreach bterm [$q getBTerms] {
      lappend outs {*}[box_center $bterm]
    }
  }
  puts $request [join [list flop [$inst getName] $edge [regexp $sync_first_stage [$inst getName]] \
    {*}[box_center $inst] {*}[box_center [$inst findITerm SCD]] {*}$outs]]
}
close $request

# Deal and order the flops
set plan_file $build_dir/reports/scan_plan.txt
if {[catch {exec $python scripts/scan_plan.py $request_file -o $plan_file --jobs [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}] 2>@1} output]} {
  puts $output
  error "scan: the plan failed"
}
puts $output
set plan {}
set latched {}
set file [open $plan_file]
foreach line [split [read $file] \n] {
  set words [split $line " "]
  switch [lindex $words 0] {
    path {
      set current [lindex $words 1]
      dict set plan $current [list [lrange $words 2 end] {}]
    }
    cell {
      set inst [$block findInst [lindex $words 1]]
      if {$inst == "NULL"} {
        error "scan: the plan names [lindex $words 1], which is not in the design"
      }
      if {[lindex $words 2] == "latch"} {
        dict set latched $inst 1
      }
      dict set plan $current [list [lindex [dict get $plan $current] 0] \
        [concat [lindex [dict get $plan $current] 1] [list $inst]]]
    }
  }
}
close $file
if {[lsort [dict keys $plan]] != [lsort [dict keys $paths]]} {
  error "scan: the plan holds paths [dict keys $plan], not [dict keys $paths]"
}

# Return the net that feeds a scan input at the given point. Where the
# nearest pin of the net is farther than the limit, a new buffer beside
# that pin drives the hop, so that the long wire does not load the
# functional net. A long hop gets a chain of repeaters.
proc hop_net {net to} {
  set from {}
  set best 1e30
  set region NULL
  foreach object [concat [$net getITerms] [$net getBTerms]] {
    set point [box_center $object]
    if {[distance $point $to] < $best} {
      set best [distance $point $to]
      set from $point
      set region [expr {[string match *dbITerm* $object] ? [[$object getInst] getRegion] : "NULL"}]
    }
  }
  if {$best <= $::hop_limit} {
    return $net
  }
  set master [expr {$best > $::hop_short_limit ? $::hop_repeater_master : $::hop_buffer_master}]
  set points [hop_points $from $to]
  set hop [hop_stage $net $master $from]
  if {$region != "NULL"} {
    $region addInst [[$hop getFirstOutput] getInst]
  }
  foreach point $points {
    set hop [hop_stage $hop $master $point]
  }
  return $hop
}

# Add one hop buffer at the given point, driven from a net; returns its
# output net. Hold the buffer and its output net, or timing repair resizes
# or removes it and strings inverters behind it: a head's hop of 3.4 mm once
# hung on one inverter, with 4.26 ns of slew at sign-off. The nets are held
# once every pin is joined.
proc hop_stage {net master point} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_hop_[incr ::hop_buffers]]
  connect_pin [$buffer findITerm A] $net
  set hop [odb::dbNet_create $block scan_hop_${::hop_buffers}_net]
  connect_pin [$buffer findITerm X] $hop
  place_beside $buffer $point
  $buffer setDoNotTouch 1
  lappend ::hop_nets $hop
  lappend ::scan_nets $hop
  lappend ::scan_insts $buffer
  return $hop
}

# Repeater points of a hop, evenly along an L-shaped path that keeps to
# rows. At the top the east-west leg runs in the band, at the northern
# point's height, and the north-south leg in the west region, moved west of
# any SRAM that it would cross: the SRAMs close Metal1 to Metal4, so a hop
# drawn across one was routed round it, up to 500 um longer. In the slice
# the east-west leg runs along the western point's channel, and the
# north-south leg among the logic east of the SRAMs.
proc hop_points {from to} {
  lassign [lsort -real -index 0 [list $from $to]] west east
  if {$::level == "chipinge_va"} {
    lassign [lsort -real -index 1 [list $from $to]] south north
    set x [lindex $south 0]
    set x [hop_leg_x $x [lindex $south 1] [lindex $north 1]]
    set way [list $south [list $x [lindex $south 1]] [list $x [lindex $north 1]] $north]
    if {$from != $south} {
      set way [lreverse $way]
    }
  } else {
    set way [list $from [list [lindex $east 0] [lindex $west 1]] $to]
  }
  set legs {}
  set length 0.0
  foreach a [lrange $way 0 end-1] b [lrange $way 1 end] {
    lappend legs [distance $a $b]
    set length [expr {$length + [distance $a $b]}]
  }
  set count [expr {int(ceil($length / $::hop_repeater_spacing)) - 1}]
  if {$length <= $::hop_short_limit || $count < 1} {
    return {}
  }
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set along [expr {$length * $k / ($count + 1)}]
    set leg 0
    while {$leg < [llength $legs] - 1 && $along > [lindex $legs $leg]} {
      set along [expr {$along - [lindex $legs $leg]}]
      incr leg
    }
    set a [lindex $way $leg]
    set b [lindex $way [expr {$leg + 1}]]
    set step [expr {[lindex $legs $leg] > 0 ? $along / [lindex $legs $leg] : 0}]
    lappend points [list [expr {[lindex $a 0] + $step * ([lindex $b 0] - [lindex $a 0])}] \
      [expr {[lindex $a 1] + $step * ([lindex $b 1] - [lindex $a 1])}]]
  }
  return $points
}

# The x of a hop's north-south leg: west of every SRAM that a leg at x from
# y low to y high would cross, by the SRAMs' halo and a row of cells
proc hop_leg_x {x low high} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] != $::sram_master} {
        continue
      }
      set box [$inst getBBox]
      set x0 [expr {double([$box xMin]) / $dbu - $::sram_halo}]
      set x1 [expr {double([$box xMax]) / $dbu + $::sram_halo}]
      set y0 [expr {double([$box yMin]) / $dbu}]
      set y1 [expr {double([$box yMax]) / $dbu}]
      if {$x > $x0 && $x < $x1 && $low < $y1 && $high > $y0} {
        set x [expr {$x0 - 4.0}]
        set moved 1
      }
    }
  }
  return $x
}

# Stitch cells from a net, and return the last output net. A falling-edge
# flop that the plan puts behind a rising-edge one gets a lockup latch on
# its scan input, so that it still holds a bit of its own.
proc stitch_cells {net cells {hop_first 0}} {
  set first [expr {!$hop_first}]
  set previous {}
  foreach inst $cells {
    set point [box_center [$inst findITerm SCD]]
    if {[dict exists $::latched $inst]} {
      set name [incr ::inner_lockups]
      set output [odb::dbNet_create [ord::get_db_block] scan_lockup_${name}_net]
      lockup $name $net $point [[$previous findITerm CLK] getNet] $output [$inst getRegion]
      set net $output
    } elseif {!$first} {
      set net [hop_net $net $point]
    }
    connect_pin [$inst findITerm SCD] $net
    set net [q_net $inst]
    set first 0
    set previous $inst
  }
  return $net
}

# End a path in a lockup latch at the given point. It holds the path's
# last bit through the high phase, so that the other level, whose clock
# may arrive later, still sees it at its edge.
proc lockup {name net point clock_net output {region NULL}} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] scan_lockup_$name]
  connect_pin [$latch findITerm D] [hop_net $net $point]
  connect_pin [$latch findITerm GATE_N] $clock_net
  set tie_net [tie_net scan_tie_$name sg13g2_tiehi L_HI $point]
  connect_pin [$latch findITerm RESET_B] $tie_net
  connect_pin [$latch findITerm Q] $output
  place_beside $latch $point

  # Join the fence of the flop that the latch feeds, or the legalizer
  # moves the latch and its tie out of the channel
  if {$region != "NULL"} {
    $region addInst $latch
    $region addInst [[$tie_net getFirstOutput] getInst]
  }
  lappend ::scan_nets $output [[$latch findITerm RESET_B] getNet]
  lappend ::scan_insts $latch
  incr ::lockups
}

# Stitch every path
set report [open $build_dir/reports/scan_segments.txt w]
set hop_buffers 0
set hop_nets {}
set lockups 0
set inner_lockups 0
set scan_nets {}
set scan_insts {}
dict for {name entry_plan} $plan {
  lassign $entry_plan figures cells
  set end_point [lindex [dict get $paths $name] 1]
  set last [lindex $cells end]

  # Clock the closing latch from the last rising-edge flop, whose clock pin
  # sees clk itself, because the path may end on a falling-edge run
  set latch_clock [[$last findITerm CLK] getNet]
  foreach inst [lreverse $cells] {
    if {[dict get $edge_of $inst] == "rise"} {
      set latch_clock [[$inst findITerm CLK] getNet]
      break
    }
  }
  switch -glob $name {
    s* {
      # Slice tour: a buffer at the input port, a latch at the output port
      set j [string range $name 1 end]
      set start_net [port_buffer_net [$block findBTerm scan_in\[$j\]] $port_buffer_cell]
      lappend scan_nets $start_net
      set net [stitch_cells $start_net $cells]
      lockup $name $net $end_point $latch_clock [free_output_port [$block findBTerm scan_out\[$j\]]]
    }
    h* {
      # Head: from a buffer at scan_in[i] to the band entry, then along the
      # band to a latch beside the slice's input, in the band's rows over the
      # slice. The long hop thus ends on the latch, which the last head
      # flip-flop reaches in a whole cycle, and the latch's own half cycle
      # to the slice's first flip-flop is short. The RTL joins the port to
      # the slice's input, so the buffers that placement put between them go.
      set i [string range $name 1 end]
      set slice_pin [[$block findInst u_slice[expr {$i / $tours_per_slice}]] findITerm scan_in\[[expr {$i % $tours_per_slice}]\]]
      set old [$slice_pin getNet]
      if {$old != "NULL"} {
        $slice_pin disconnect
        strip_dead_buffers $old
      }
      set start_net [port_buffer_net [$block findBTerm scan_in\[$i\]] $port_buffer_cell]
      lappend scan_nets $start_net
      set net [stitch_cells $start_net $cells]
      set hop [odb::dbNet_create $block scan_hop_in$i]
      connect_pin $slice_pin $hop
      set pin_point [box_center $slice_pin]
      lockup $name $net [list [lindex $pin_point 0] [expr {[lindex $pin_point 1] + $head_latch_rise}]] \
        $latch_clock $hop
    }
    t* {
      # Tail: from the slice's output to scan_out[i], driven by the last flop
      set i [string range $name 1 end]
      set slice_pin [[$block findInst u_slice[expr {$i / $tours_per_slice}]] findITerm scan_out\[[expr {$i % $tours_per_slice}]\]]
      set start_net [$slice_pin getNet]
      if {$start_net == "NULL"} {
        set start_net [odb::dbNet_create $block scan_hop_out$i]
        connect_pin $slice_pin $start_net
      } elseif {[net_loads $start_net] > 0} {
        error "scan: [[$slice_pin getInst] getName]/scan_out drives [net_loads $start_net] load(s) before stitching"
      }
      lappend scan_nets $start_net
      set net [stitch_cells $start_net $cells 1]
      set end_bterm [$block findBTerm scan_out\[$i\]]
      set port_net [free_output_port $end_bterm]
      $end_bterm disconnect
      odb::dbNet_destroy $port_net
      $end_bterm connect $net
    }
  }
  lassign $figures count falling_count length latch_count
  puts $report [format "%s %d %d %.1f %d %s %s" $name $count $falling_count $length $latch_count \
    [[lindex $cells 0] getName] [$last getName]]
}
close $report
foreach net $hop_nets {
  $net setDoNotTouch 1
}
puts [format "scan stitch: %d paths, %d flops, %d lockup latches (%d inside paths), %d hop buffers" \
  [dict size $plan] [llength $on_clock] $lockups $inner_lockups $hop_buffers]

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
