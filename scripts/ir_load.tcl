# Static IR drop of one level at a stated load

set level $::env(IR_LEVEL)
set stage $::env(IR_STAGE)
set load $::env(IR_LOAD)
set out_dir $::env(IR_OUT)
set spef_file $::env(IR_SPEF)
set tap_size [expr {[info exists ::env(IR_TAP_SIZE)] ? $::env(IR_TAP_SIZE) : 4.0}]
set database [expr {[info exists ::env(IR_DB)] ? $::env(IR_DB) : "build/$level/$stage.odb"}]

source flow/$level/setup.tcl
source flow/lib/taps.tcl

# Rail orders of the flow, or others to compare with them
set tap_order(slice) [expr {[info exists ::env(IR_SLICE_ORDER)] ? $::env(IR_SLICE_ORDER) : $slice_tap_order}]
set tap_order(west) [expr {[info exists ::env(IR_WEST_ORDER)] ? $::env(IR_WEST_ORDER) : $west_tap_order}]

read_libraries typ
read_db $database
regexp {_([0-9])p([0-9]+)V_} [file tail $corner_libs(typ)] -> volts_whole volts_part
set supply [expr {double("$volts_whole.$volts_part")}]
file mkdir $out_dir
set prefix $out_dir/${level}_$load

# Read the load's constraints behind the tree, and the level's parasitics.
# The flow's wire values are left out, so that the grid keeps the kit's
# resistances.
set modes {func func shift shift}
if {![dict exists $modes $load]} {
  error "ir: load $load is neither func nor shift"
}
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
read_sdc constraints/$level/[dict get $modes $load].sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
read_spef $spef_file

# Registers of the core clock and their outputs
set registers {}
foreach cell [all_registers -cells -clock clk] {
  if {![get_property $cell is_macro]} {
    lappend registers $cell
  }
}
puts "ir: $level $load, [llength $registers] registers on clk, supply $supply V"

# Set the activity of the load
if {$load == "shift"} {
  # Random fill: every scan flop and every input toggles with probability
  # 0.5 in each 20 ns shift cycle, and scan_en stays high
  set_power_activity -input -activity 0.5 -clock clk
  set_power_activity -input_ports [get_ports scan_en] -activity 0 -duty 1
  set_power_activity -input_ports [get_ports scan_mode] -activity 0 -duty 1
  set_power_activity -pins [get_pins -of_objects $registers -filter "direction == output"] -activity 0.5 -clock clk

  # Keep the registered scan enable high, since it holds the SRAMs off
  set enable_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical u_scan_enable*] -filter "direction == output"]
  if {[llength $enable_pins] > 0} {
    set_power_activity -pins $enable_pins -activity 0 -duty 1
    puts "ir: [llength $enable_pins] scan enable register outputs held high"
  }
} else {
  # Workload activity by register and port name from the RTL run. Names in
  # the netlist keep the RTL path, with the cell type appended after a $.
  source $::env(IR_ACTIVITY)
  set matched 0
  foreach cell $registers {
    set name [string map {\\ ""} [get_full_name $cell]]
    regsub {\$_.*$} $name {} name
    if {[info exists activity($name)]} {
      lassign $activity($name) density duty
      set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -density $density -duty $duty
      incr matched
    }
  }
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[info exists activity($name)] && ![get_property $port is_clock]} {
      lassign $activity($name) density duty
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
  puts [format "ir: %d of %d registers take the workload's activity, the rest the default" $matched [llength $registers]]
}

# Report the power
report_power > $prefix.report
set power [expr {[lindex [sta::design_power [lindex [sta::scenes] 0]] 3]}]
set channel [open $prefix.power w]
puts $channel $power
close $channel
puts [format "ir: %s %s draws %.2f mW" $level $load [expr {$power * 1e3}]]

# Tap points: each slice and the west region take one tap from each of the
# chip's four rails a supply, in the quarters that flow/lib/taps.tcl gives
# (region_taps)

# Whether the level's own TopMetal1 wiring of the net covers a point
proc own_metal_at {net_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set layer [[[ord::get_db] getTech] findLayer TopMetal1]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer && [$box xMin] <= $px && $px <= [$box xMax]
          && [$box yMin] <= $py && $py <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach net_name {VDD VSS} volts [list $supply 0.0] {
  set sources {}
  if {$level == "va_slice"} {
    foreach tap [region_taps $net_name 0.0 $die_width $tap_order(slice) [expr {$die_height + $top_band}] $rail_pair_offset] {
      lappend sources {*}[lrange $tap 0 1]
    }
  } else {
    # The west region's taps land on the top's own stripes
    set slices {}
    foreach inst [$block getInsts] {
      if {[regexp $slice_pattern [$inst getName]]} {
        lappend slices [$inst getBBox]
      }
    }
    set slices [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $slices]
    set west_width [expr {double([[lindex $slices 0] xMin]) / $dbu}]
    foreach tap [region_taps $net_name 0.0 $west_width $tap_order(west) $die_height $rail_pair_offset] {
      lappend sources {*}[lrange $tap 0 1]
    }

    # A slice's taps land on the slice's own stripes, which the top's metal
    # meets only where they are carried on through the north band. The
    # slice's current stays in the slice and is judged there, so the top is
    # fed at each tapped stripe's entry into the band.
    foreach box $slices {
      set left [expr {double([$box xMin]) / $dbu}]
      set right [expr {double([$box xMax]) / $dbu}]
      set y [expr {double([$box yMax]) / $dbu + 1.0}]
      foreach tap [region_taps $net_name $left $right $tap_order(slice) $die_height $rail_pair_offset] {
        set x [lindex $tap 0]
        if {![own_metal_at $net_name $x $y]} {
          error [format "ir: the %s stripe at x %.2f is not carried into the north band" $net_name $x]
        }
        lappend sources $x $y
      }
    }
  }

  set channel [open $prefix.$net_name.sources w]
  foreach {x y} $sources {
    puts $channel [format "%.3f, %.3f, %.1f, %.3f" $x $y $tap_size $volts]
    puts [format "ir: tap %s at %.2f %.2f" $net_name $x $y]
  }
  close $channel
  analyze_power_grid -net $net_name -vsrc $prefix.$net_name.sources -voltage_file $prefix.$net_name.csv
}

# Summary for the check
set channel [open $prefix.summary w]
puts $channel "level $level"
puts $channel "load $load"
puts $channel "stage $stage"
puts $channel "supply_v $supply"
puts $channel "power_w $power"
close $channel
