# Shared flow procedures

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Technology LEF of the flow platform, whose via rule names the sign-off reads
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

set corner_names {slow fast}
set corner_libs(slow) $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set corner_libs(fast) $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set corner_libs(typ) $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macro_corner(slow) slow_1p08V_125C
set macro_corner(fast) fast_1p32V_m55C
set macro_corner(typ) typ_1p20V_25C

# Extraction rules, and the capacitance scale of each corner about them
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
array set capacitance_scale {slow 1.12 typ 1.0 fast 0.88}
# Cut resistance in ohms, from the kit's technology LEF. The platform's wire
# values set the cuts to a tenth of it, and estimates and extraction take
# them from there, so the constraints set these after the wire values.
array set via_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The steps that the layout tool's own commands carry out, as procedures
# (repair_on_routes, wiring_fault_count) in the file that LAYOUT_HOOKS names
if {![info exists ::env(LAYOUT_HOOKS)] || ![file readable $::env(LAYOUT_HOOKS)]} {
  error "flow: LAYOUT_HOOKS names no readable file of layout steps"
}
source $::env(LAYOUT_HOOKS)

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 4
}

proc stage_file {stage ext} {
  return $::build_dir/$stage.$ext
}

# Read technology, cells and macro views for the given corners
proc read_libraries {corners} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      read_liberty -corner $corner $::corner_libs($corner)
      foreach lib [macro_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
  } else {
    set corner [lindex $corners 0]
    read_liberty $::corner_libs($corner)
    foreach lib [macro_libs $corner] {
      read_liberty $lib
    }
  }
}

proc macro_libs {corner} {
  set libs {}
  foreach pattern $::macro_lib_patterns {
    lappend libs [string map [list %CORNER% $::macro_corner($corner) %VIEW% $corner] $pattern]
  }
  return $libs
}

# Apply constraints and wire values. A constraint whose objects match
# nothing fails the stage.
proc apply_constraints {sdc} {
  tee -variable ::sdc_log [list read_sdc $sdc]
  set unmatched {}
  foreach line [split $::sdc_log \n] {
    if {[regexp {\[WARNING STA-\d+\] (.*(not found|does nothing).*)$} $line -> text]} {
      lappend unmatched $text
    }
  }
  flow_check sdc $unmatched
  if {[info exists ::port_max_transition]} {
    set_max_transition $::port_max_transition [all_outputs]
  }
  if {[info exists ::flow_constraints]} {
    read_sdc $::flow_constraints
  }
  source $::platform_dir/setRC.tcl
  foreach {layer ohms} [array get ::via_resistance] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  set_dont_use $::dont_use_cells
}

# Rows of signoff/pending that name this level's flow checks, as patterns
proc pending_rows {} {
  set rows {}
  if {![file exists signoff/pending]} {
    return $rows
  }
  set file [open signoff/pending]
  foreach line [split [read $file] \n] {
    set key [lindex [split [string trim $line]] 0]
    set parts [split $key /]
    if {[lindex $parts 0] == "flow" && [string match [lindex $parts 1] $::design]} {
      lappend rows [join [lrange $parts 2 end] /]
    }
  }
  close $file
  return $rows
}

# Fail the stage on a flow check's items, unless signoff/pending lists them as
# flow/NAME/CHECK or flow/NAME/CHECK/ITEM (ITEM may hold *). The key has no
# colon, because the sign-off reads NAME:CHECK rows as its own checks.
proc flow_check {check items} {
  set rows [pending_rows]
  set open {}
  foreach item $items {
    set listed 0
    foreach row $rows {
      if {$row == $check || [string match $row $check/$item]} {
        set listed 1
      }
    }
    if {$listed} {
      puts "check $check: pending $item"
    } else {
      lappend open $item
    }
  }
  if {[llength $open] > 0} {
    error "check $check failed on [llength $open] item(s): [lrange $open 0 9]"
  }
  puts "check $check: passed ([llength $items] pending)"
}

# Put a buffer on every port. buffer_ports leaves out the inputs under case
# analysis, which get one by insert_buffer.
proc buffer_all_ports {case_ports} {
  buffer_ports -buffer_cell $::port_buffer_cell
  foreach name $case_ports {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets [$net getName]] \
      -buffer_name ${name}_port -net_name ${name}_buffered
  }
}

# Buffer the ports that the scan stitching or a repair joined straight to
# cells: a port that meets more than one load, or another cell than a
# buffer. Antenna diodes on a port's net do not count, and stay on the
# port's side of the new buffer, where the wire from outside arrives. Clock
# ports are left to the tree.
proc buffer_bare_ports {{after stitching}} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL" || [llength [$net getITerms]] == 0
        || [$bterm getName] in $clock_ports} {
      continue
    }
    set cells {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[info exists ::diode_master] && [$master getName] == $::diode_master} {
        lappend diodes $iterm
      } else {
        lappend cells [$master getName]
      }
    }
    if {[llength $cells] == 0 || ([llength $cells] == 1 && [string match sg13g2_buf_* [lindex $cells 0]])} {
      continue
    }
    regsub -all {\W} [$bterm getName] _ name
    set suffix ""
    while {[[ord::get_db_block] findInst ${name}_port$suffix] != "NULL"} {
      set suffix [expr {$suffix == "" ? 2 : $suffix + 1}]
    }
    if {[$bterm getIoType] == "OUTPUT"} {
      # An output shares its net with logic: give the port a buffer of its
      # own, because a buffer after the net's driver takes the port along
      # with the other loads. The port's net keeps the port's name, or the
      # written netlist joins the two nets again.
      set block [ord::get_db_block]
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::port_buffer_cell] ${name}_port$suffix]
      set port_name [$net getName]
      $net rename ${name}_buffered$suffix
      set port_net [odb::dbNet_create $block $port_name]
      $bterm disconnect
      $bterm connect $port_net
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $port_net
      lassign [$bterm getFirstPinLocation] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    } else {
      insert_buffer -buffer_cell $::port_buffer_cell -net [get_nets [$net getName]] \
        -buffer_name ${name}_port$suffix -net_name ${name}_buffered$suffix
    }
    foreach iterm $diodes {
      if {[$iterm getNet] != $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    incr count
  }
  puts "ports: $count more buffered after $after"
}

# Hold the ports' own nets, between each port and its buffer, and the
# buffers themselves, so that a repair can neither take a buffer out nor put
# cells on the port's side of it (a hold buffer of the smallest size had
# come to drive an output's 1 mm of wire). Holding the nets alone still let
# repair remove about a hundred port buffers in a stage. Returns what it
# held, for release_held.
proc hold_port_nets {} {
  set held {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
  }
  return $held
}

proc release_held {objects} {
  foreach object $objects {
    $object setDoNotTouch 0
  }
}

# Free the held nets (scan hops, the reset tree) for antenna repair, which
# only adds diodes; returns them, to be held again by hold_again
proc free_held_nets {} {
  set freed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend freed $net
    }
  }
  return $freed
}

proc hold_again {objects} {
  foreach object $objects {
    $object setDoNotTouch 1
  }
}

# Remove cells whose outputs drive nothing, which repairs and the trees'
# rebuilding can leave behind; spare cells and held cells stay
proc remove_dead_cells {} {
  set block [ord::get_db_block]
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        continue
      }
      set outputs 0
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        incr outputs
        set net [$iterm getNet]
        if {$net != "NULL" && ([llength [$net getBTerms]] > 0 || [$net getITermCount] > 1)} {
          incr used
        }
      }
      if {$outputs > 0 && $used == 0} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
            odb::dbNet_destroy [$iterm getNet]
          }
        }
        odb::dbInst_destroy $inst
        incr removed
        set changed 1
      }
    }
  }
  puts "dead: $removed cells without loads removed"
}

# Load a saved stage into a fresh session
proc load_stage {stage} {
  read_libraries $::corner_names
  read_db [stage_file $stage odb]
  apply_constraints $::sdc_file
}

# Save a stage as database and DEF
proc save_stage {stage} {
  file mkdir $::build_dir
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
  puts "saved $stage in $::build_dir"
}

proc design_area {} {
  set area 0.0
  set dbu [[ord::get_db_block] getDefUnits]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc snap {value pitch} {
  return [expr {round(double($value) / $pitch) * $pitch}]
}

# Tracks on the cells' grid, and the top layers at their own pitch
proc make_flow_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Place ports along one edge, one per pitch, in the order given
proc place_edge_pins {ports edge start pitch layer} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDefUnits]
  set position $start
  foreach port $ports {
    switch $edge {
      west { set location [list 0 $position] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
      south { set location [list $position 0] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Switch the timer between the flow's own constraints and the scan shift
# mode's. The flow's hold scan_en constant, so only the shift mode times the
# scan enable tree, which must reach the falling-edge registers within half a
# shift cycle.
proc enter_shift_mode {} {
  set live [get_ports $::shift_live_ports]
  if {[llength $::shift_live_pins] > 0} {
    set live [concat $live [get_pins $::shift_live_pins]]
  }
  unset_case_analysis $live
  apply_constraints $::shift_sdc_file
  set_propagated_clock [all_clocks]
}

proc leave_shift_mode {} {
  unset_case_analysis [get_ports $::shift_held_ports]
  apply_constraints $::sdc_file
  set_propagated_clock [all_clocks]
}

# Repair setup in the shift mode, on the parasitics at hand. The repair is
# left out where the margin holds, because with nothing to mend it still
# resized and moved cells, and once took the slack from 2.3 to -1.3 ns.
proc repair_shift_setup {stage margin args} {
  enter_shift_mode
  set before [expr {[sta::worst_slack_cmd max] * 1e9}]
  if {$before < $margin} {
    repair_timing -setup -setup_margin $margin {*}$args
  }
  set after [expr {[sta::worst_slack_cmd max] * 1e9}]
  puts [format "timing %s shift: worst setup slack %.3f ns before repair, %.3f ns after" $stage $before $after]
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::build_dir/reports/${stage}_shift.setup.rpt
  leave_shift_mode
  return $after
}

# Report slow-corner setup timing of a placed or routed stage
proc report_stage_timing {stage} {
  file mkdir $::build_dir/reports
  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  puts [format "timing %s: worst setup slack %.3f ns, TNS %.2f ns, worst hold slack %.3f ns" $stage $wns $tns $hold]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::build_dir/reports/$stage.setup.rpt
  report_design_area
  set report [open $::build_dir/reports/$stage.summary w]
  puts $report [format "wns_ns %.3f\ntns_ns %.2f\nhold_ns %.3f" $wns $tns $hold]
  close $report
}
