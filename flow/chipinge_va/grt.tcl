# chipinge_va global route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/route.tcl

set ::clock_tree_built 1
load_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer
set_layer_adjustments $layer_adjustments
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Cut the west region's capacity further than the band's
set west_width [expr {double([[[$block findInst u_slice0] getBBox] xMin]) / $dbu}]
set west_region [list 0.0 0.0 $west_width [expr {double([[$block getDieArea] yMax]) / $dbu}]]
foreach {layer share} $west_adjustments {
  set_global_routing_region_adjustment $west_region -layer $layer -adjustment $share
}

# Put a diode beside each gate that a slice drives, because the slice's
# abstract carries no antenna values for its outputs. The slices keep diodes
# at their own inputs.
set targets {}
foreach inst [$block getInsts] {
  if {![regexp $slice_pattern [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
      continue
    }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
        lassign [$gate getLocation] x y
        lappend targets $net [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
      }
    }
  }
}
add_edge_diodes $targets
global_connect
detailed_placement
check_placement

# Route globally; overflow stops the stage
global_route -verbose -congestion_iterations 100 -congestion_report_file $build_dir/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing grt_first

# Repair limits, setup and hold on the routes, with margin for extraction
global_route -start_incremental
set held_ports [hold_port_nets]
repair_design -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_shift_setup grt $shift_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin

release_held $held_ports

# Buffer any port that the repairs still left joined to logic, and remove
# cells that drive nothing
buffer_bare_ports repair
remove_dead_cells
detailed_placement
check_placement
global_route -verbose -end_incremental -congestion_report_file $build_dir/reports/grt_congestion.rpt

# Repair antennas with diodes, keeping a margin under the ratios
set freed_nets [free_held_nets]
repair_antennas $diode_master -ratio_margin $antenna_margin
hold_again $freed_nets
check_antennas -report_file $build_dir/reports/grt_antenna.rpt

estimate_parasitics -global_routing
report_clock_skew
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_wire_length -summary -global_route
report_stage_timing grt
save_stage grt
