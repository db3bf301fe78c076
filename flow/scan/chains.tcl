# Scan chain procedures

proc box_center {object} {
  set box [$object getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list iterm $iterm]
    }
  }
  return {}
}

# Trace a clock pin back through buffers, inverters and clock gates to its
# port: returns {port inversions}, or {} where other logic drives it
proc clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net != "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver == {}} {
      return {}
    }
    if {[lindex $driver 0] == "port"} {
      return [list [lindex $driver 1] $inversions]
    }
    set inst [[lindex $driver 1] getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_inv_} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_(buf_|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Take the drivers of a scan output port off its net: the buffers and tie
# cells that synthesis used to hold the port low
proc free_output_port {bterm} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
    return $net
  }
  set removed 0
  set pending {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pending [$iterm getInst]
    }
  }
  while {[llength $pending] > 0} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set master [[$inst getMaster] getName]
    if {![regexp {^sg13g2_(buf_|inv_|tiehi|tielo)} $master]} {
      error "scan: [$bterm getName] is driven by [$inst getName] ($master), not by a tie"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] != "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    incr removed
    foreach input $inputs {
      set loads 0
      foreach iterm [$input getITerms] {
        if {![$iterm isOutputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        foreach iterm [$input getITerms] {
          lappend pending [$iterm getInst]
        }
        odb::dbNet_destroy $input
      }
    }
  }
  return $net
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] == "OUTPUT"} {
      incr loads
    }
  }
  return $loads
}

# Remove the buffers and inverters that drive nothing, from a net back
# towards its source, and return the first net that keeps a load or a port
proc strip_dead_buffers {net} {
  while {[llength [$net getBTerms]] == 0 && [net_loads $net] == 0} {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$input == "NULL"} {
      error "scan: a dead buffer had no input"
    }
    set net $input
  }
  return $net
}

# Give an input port one buffer of its own beside the pin, and return the
# buffer's output net. Buffers left without loads on the port are removed.
# Timing repair took the new buffer out again unless it is held.
proc port_buffer_net {bterm master} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block [$bterm getName]]
    $bterm connect $net
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output == "NULL" || [net_loads $output] == 0} {
        odb::dbInst_destroy $inst
        if {$output != "NULL"} {
          odb::dbNet_destroy $output
        }
      }
    }
  }
  if {[net_loads $net] > 0} {
    error "scan: port [$bterm getName] still drives [net_loads $net] load(s)"
  }
  regsub -all {\W+} [$bterm getName] _ name
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] scan_port_[string trim $name _]]
  connect_pin [$buffer findITerm A] $net
  set output [odb::dbNet_create $block scan_port_[string trim $name _]_net]
  connect_pin [$buffer findITerm X] $output
  place_beside $buffer [box_center $bterm]
  $buffer setDoNotTouch 1
  return $output
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $iterm connect $net
  }
  return $net
}

proc connect_pin {iterm net} {
  if {[$iterm getNet] != "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

proc place_beside {inst point} {
  set dbu [[ord::get_db_block] getDefUnits]
  $inst setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc tie_net {name master pin point} {
  set block [ord::get_db_block]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm $pin] connect $net
  place_beside $tie $point
  return $net
}

# Remove the scan enable's buffers and inverters and return every load they
# fed, hung on the port's own net. The tree that timing repair left ran
# through chains of single-drive buffers, because the enable is a constant
# in the functional mode.
proc flatten_enable_tree {root {label "scan enable"}} {
  set block [ord::get_db_block]
  set cells {}
  set leaves {}
  set pending [list [list $root 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net parity
    set pending [lrange $pending 1 end]
    if {[llength [$net getBTerms]] > 0 && $net != $root} {
      error "$label: it reaches port [[lindex [$net getBTerms] 0] getName] through a buffer"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf_|inv_)} $master]} {
        set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
        lappend cells $inst
        lappend pending [list [[$inst findITerm $output] getNet] [expr {$parity ^ [string match sg13g2_inv_* $master]}]]
      } else {
        if {$parity} {
          error "$label: [$inst getName] takes it inverted"
        }
        lappend leaves $iterm
      }
    }
  }
  foreach iterm $leaves {
    connect_pin $iterm $root
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net != "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
  puts "$label tree: [llength $cells] buffers and inverters removed"
  return $leaves
}

# Split items {object {x y}} across their longer side until every group
# holds at most the given number, at a multiple of it, so that groups come
# out full
proc bisect {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs {}
  set ys {}
  foreach item $items {
    lappend xs [lindex $item 1 0]
    lappend ys [lindex $item 1 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index [list 1 $axis] $items]
  set half [expr {$size * int(ceil([llength $sorted] / 2.0 / $size))}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

# Build a buffer tree by location from a root net to the given input pins.
# With by_region, each leaf serves the pins of one fence only, so that it
# can join that fence.
proc build_enable_tree {root port iterms fanout leaf_master branch_master {by_region 0}} {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm $iterms {
    lappend sinks [list $iterm [box_center [$iterm getInst]]]
  }
  set count 0
  set level 0
  set master $leaf_master
  while {[llength $sinks] > $fanout} {
    set next {}
    set groups {}
    if {$by_region && $level == 0} {
      set regional [dict create]
      foreach sink $sinks {
        dict lappend regional [[[lindex $sink 0] getInst] getRegion] $sink
      }
      dict for {region members} $regional {
        lappend groups {*}[bisect $members $fanout]
      }
    } else {
      set groups [bisect $sinks $fanout]
    }
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1 0] / [llength $group]}]
        set y [expr {$y + [lindex $sink 1 1] / [llength $group]}]
      }
      incr count
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_tree_$count]
      set net [odb::dbNet_create $block ${port}_tree_${count}_net]
      connect_pin [$buffer findITerm X] $net
      foreach sink $group {
        connect_pin [lindex $sink 0] $net
      }
      place_beside $buffer [list $x $y]
      lappend ::scan_nets $net
      lappend ::scan_insts $buffer
      lappend next [list [$buffer findITerm A] [list $x $y]]
    }
    set sinks $next
    set master $branch_master
    incr level
  }
  foreach sink $sinks {
    connect_pin [lindex $sink 0] $root
  }
  return [list $count $level]
}

# Spread each tie cell's loads over tie cells of their own, one for each
# group of up to fanout nearby pins within one fence, after taking out the
# buffers that placement put on the tie's net; pins of blocks stay on the
# first tie. Repair had buffered the reset pins of the registers without
# reset from one tie cell, and the long wires of that tree reached 1.37 ns
# of slew at sign-off.
proc spread_ties {fanout} {
  set block [ord::get_db_block]
  set spread 0
  set created 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
      lappend ties $inst
    }
  }
  foreach inst $ties {
    set master [$inst getMaster]
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output == "" || [$output getNet] == "NULL"} {
      continue
    }
    set net [$output getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
        if {[catch {flatten_enable_tree $net tie} message]} {
          puts "ties: [$inst getName] left as it is ($message)"
          set net ""
        }
        break
      }
    }
    if {$net == ""} {
      continue
    }
    set loads {}
    set kept 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        incr kept
      } else {
        lappend loads [list $iterm [box_center [$iterm getInst]]]
      }
    }
    if {[llength $loads] + $kept <= $fanout || [llength [$net getBTerms]] > 0} {
      continue
    }
    set regional [dict create]
    foreach load $loads {
      dict lappend regional [[[lindex $load 0] getInst] getRegion] $load
    }
    dict for {region members} $regional {
      foreach group [bisect $members $fanout] {
        set name tie_spread_[incr created]
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block ${name}_net]
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
          }
        }
        set x 0.0
        set y 0.0
        foreach load $group {
          connect_pin [lindex $load 0] $tie_net
          set x [expr {$x + [lindex $load 1 0] / [llength $group]}]
          set y [expr {$y + [lindex $load 1 1] / [llength $group]}]
        }
        place_beside $tie [list $x $y]
        if {$region != "NULL"} {
          $region addInst $tie
        }
      }
    }
    if {$kept == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    incr spread
  }
  puts "ties: $spread tie nets spread over $created tie cells"
}
