# Fence membership

# Add to a fence each cell that serves only its members: a buffer or
# inverter whose loads are all members, and a tie cell standing inside the
# fence. Repair and tree cells join no fence by themselves, and the legalizer
# keeps non-members out, so they would drive the fenced flops from outside.
proc join_fences {} {
  set block [ord::get_db_block]
  move_sram_ties
  set regions {}
  foreach region [$block getRegions] {
    if {[llength [$region getBoundaries]] > 0} {
      lappend regions $region
    }
  }
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[$inst getRegion] != "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      set target "NULL"
      if {[string match sg13g2_tie* $master]} {
        lassign [$inst getLocation] x y
        foreach region $regions {
          foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
              set target $region
            }
          }
        }
      } elseif {[string match scan_port_* [$inst getName]]} {
        # A scan input's own buffer stays beside its port, even where its
        # one load is a fenced SRAM input register
        continue
      } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        set loads {}
        set xs {}
        set ys {}
        set clock 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            set clock [expr {[[$iterm getNet] getSigType] == "CLOCK" || [string match clknet* [[$iterm getNet] getName]]}]
            foreach load [[$iterm getNet] getITerms] {
              if {[$load isInputSignal]} {
                lappend loads [[$load getInst] getRegion]
                lassign [$load getAvgXY] found x y
                lappend xs $x
                lappend ys $y
              }
            }
          }
        }
        set regions_fed [lsort -unique $loads]
        if {[llength $regions_fed] == 1 && [lindex $regions_fed 0] != "NULL"} {
          set target [lindex $regions_fed 0]
        } elseif {$clock && "NULL" ni $regions_fed} {
          # A clock leaf that serves the two fences of one channel joins the
          # one with more of its registers. Kept out of both, it stood at the
          # channel's east end, 600 um from its registers, and its edges
          # missed sign-off's 150 ps.
          set most 0
          foreach region $regions_fed {
            set count [llength [lsearch -all -exact $loads $region]]
            if {$count > $most} {
              set most $count
              set target $region
            }
          }
        }
        if {$target != "NULL"} {
          # Stand a clock leaf among its registers: the legalizer would keep
          # it at the fence's nearest edge, which can be the far end of a
          # channel. Data buffers stay where repair put them on their wires.
          if {$clock} {
            $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
              [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
          }
        }
      }
      if {$target != "NULL"} {
        $target addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "fences: $joined cells joined"
  return $joined
}

# Move each tie cell that holds an SRAM pin beside that pin, into the
# channel. repair_design makes one tie a pin and puts it with the logic,
# where the 516 ties were a third of the nets through the channels' mouths.
proc move_sram_ties {} {
  set block [ord::get_db_block]
  set row [expr {round($::row_height * [$block getDefUnits])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [$inst getRegion] != "NULL"} {
      continue
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net == "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      set macro [$load getInst]
      if {![[$macro getMaster] isBlock]} {
        continue
      }
      lassign [$load getAvgXY] found x y
      set box [$macro getBBox]
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + 2 * $row}]
      } else {
        set y [expr {[$box yMin] - 3 * $row}]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
  }
  puts "ties: $moved moved beside their SRAM pins"
}

# Move each flop that an SRAM output pin drives beside that pin, in its
# fence, because the read path leaves about 0.6 ns for wire. The placer drew
# some of them hundreds of um along the channel towards their loads, and
# buffered the way; plain buffers between pin and flop are removed. Returns
# the flops, to be fixed once legal.
proc move_sram_captures {} {
  set block [ord::get_db_block]
  set row [expr {round($::row_height * [$block getDefUnits])}]
  set moved {}
  set between {}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] == "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$y > ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMax] + $row}]
      } else {
        set y [expr {[$box yMin] - 2 * $row}]
      }
      set net [$iterm getNet]
      set chain {}
      set flop ""
      while {$flop == "" && [llength $chain] < 20} {
        set next "NULL"
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          set inst [$load getInst]
          if {[[$load getMTerm] getName] == "D"} {
            set flop $inst
          } elseif {[llength [$net getITerms]] == 2 && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend chain $inst
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal]} {
                set next [$output getNet]
              }
            }
          }
        }
        if {$flop == "" && $next == "NULL"} {
          break
        }
        set net $next
      }
      if {$flop != ""} {
        $flop setLocation $x $y
        lappend moved $flop
        lappend between {*}$chain
      }
    }
  }
  if {[llength $between] > 0} {
    remove_buffers {*}[lmap inst $between {$inst getName}]
  }
  puts "captures: [llength $moved] flops moved beside their SRAM pins, [llength $between] buffers removed"
  return $moved
}
