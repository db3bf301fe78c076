# Netlist edits of a metal-only change

# Nets whose pins an edit changed, by name, those of them that lost a pin,
# the nets whose wiring is drawn, and the edits as read
set ::eco_changed {}
set ::eco_lost {}
set ::eco_drawn {}
set ::eco_edits {}

proc eco_fail {message} {
  error "eco: $message"
}

proc eco_find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net == "NULL"} {
    eco_fail "no net $name"
  }
  return $net
}

# Find an instance's signal pin; supply pins are never edited
proc eco_find_pin {inst_name pin_name} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst == "NULL"} {
    eco_fail "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm == "NULL"} {
    eco_fail "instance $inst_name ([[$inst getMaster] getName]) has no pin $pin_name"
  }
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
    eco_fail "$inst_name/$pin_name is a supply pin"
  }
  return $iterm
}

proc eco_mark {net} {
  if {$net != "NULL" && [$net getName] ni $::eco_changed} {
    lappend ::eco_changed [$net getName]
  }
}

proc eco_mark_lost {net} {
  if {[$net getName] ni $::eco_lost} {
    lappend ::eco_lost [$net getName]
  }
}

# Make a new net, which must not exist yet
proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] != "NULL"} {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  eco_mark $net
  lappend ::eco_edits [list net $name]
  puts "eco: new net $name"
}

# Connect a pin to a net, taking it off its present net if it has one
proc eco_connect {inst_name pin_name net_name} {
  set iterm [eco_find_pin $inst_name $pin_name]
  set net [eco_find_net $net_name]
  set old [$iterm getNet]
  if {$old == $net} {
    eco_fail "$inst_name/$pin_name is on $net_name already"
  }
  if {$old != "NULL"} {
    eco_mark $old
    eco_mark_lost $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_mark $net
  lappend ::eco_edits [list connect $inst_name $pin_name [$net getName]]
  puts "eco: $inst_name/$pin_name from [expr {$old == "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

# Leave a pin open
proc eco_disconnect {inst_name pin_name} {
  set iterm [eco_find_pin $inst_name $pin_name]
  set old [$iterm getNet]
  if {$old == "NULL"} {
    eco_fail "$inst_name/$pin_name is open already"
  }
  eco_mark $old
  eco_mark_lost $old
  $iterm disconnect
  lappend ::eco_edits [list disconnect $inst_name $pin_name]
  puts "eco: $inst_name/$pin_name from [$old getName] to no net"
}

# Drawn wiring of a net whose pins stay as they are. scripts/eco_wire.py
# applies these calls to the released DEF before this session, which reads
# the result and holds the net's wiring with every other net's. Here they
# check the net and record it.
proc eco_drawn_net {net_name} {
  set net [eco_find_net $net_name]
  if {[$net getWire] == "NULL"} {
    eco_fail "net $net_name has no wiring to draw on"
  }
  if {$net_name ni $::eco_drawn} {
    lappend ::eco_drawn $net_name
    lappend ::eco_edits [list drawn $net_name]
    puts "eco: $net_name wiring drawn"
  }
}

# Takes off a net's routing elements that lie inside a box, in microns
proc eco_wire_clear {net_name x0 y0 x1 y1} {
  eco_drawn_net $net_name
}

# Adds one routing element to a net, in the DEF's words
proc eco_wire {net_name element} {
  eco_drawn_net $net_name
}

# Every instance as name, cell, place, orientation and status, sorted
proc eco_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return [lsort -index 0 $cells]
}

# Compare the cells with an earlier list, and fail on any cell added,
# removed, moved or resized
proc eco_check_cells {before when} {
  array set old {}
  foreach cell $before {
    set old([lindex $cell 0]) $cell
  }
  set faults {}
  set count 0
  foreach cell [eco_cells] {
    incr count
    set name [lindex $cell 0]
    if {![info exists old($name)]} {
      lappend faults "added $name ([lindex $cell 1])"
      continue
    }
    lassign $old($name) - master x y orient status
    if {[lindex $cell 1] ne $master} {
      lappend faults "resized $name ($master to [lindex $cell 1])"
    } elseif {[lrange $cell 2 4] ne [list $x $y $orient]} {
      lappend faults "moved $name"
    }
    unset old($name)
  }
  foreach name [array names old] {
    lappend faults "removed $name"
  }
  if {[llength $faults] > 0} {
    eco_fail "cells changed $when: [llength $faults], [lrange $faults 0 9]"
  }
  puts "eco: cells unchanged $when ($count cells)"
}

# Check that each changed net has at most one driver, and one if it has
# loads
proc eco_check_drivers {} {
  foreach name $::eco_changed {
    set net [eco_find_net $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr loads
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "INPUT"} {
        incr drivers
      } else {
        incr loads
      }
    }
    if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
      eco_fail "net $name has $drivers drivers and $loads loads"
    }
    puts "eco: net $name, $drivers driver, $loads loads"
  }
}
