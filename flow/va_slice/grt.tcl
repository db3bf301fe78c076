# va_slice global route

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/route.tcl
source [file dirname [info script]]/../lib/fences.tcl

set ::clock_tree_built 1
load_stage clock
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer
set_layer_adjustments $layer_adjustments
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Put a diode beside each input port, because the top's wires reach these
# pins through an abstract that carries no antenna values. Those of the west
# pins go east of the SRAM column, where their nets run anyway.
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
  }
}
set targets {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] == "INPUT" && [$bterm getNet] != "NULL"} {
    lassign [$bterm getFirstPinLocation] found x y
    if {$x < $column_right} {
      set x [expr {$column_right + 2 * $dbu}]
    }
    lappend targets [$bterm getNet] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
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
join_fences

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
