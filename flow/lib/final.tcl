# Final checks and views of a routed level, sourced after its settings

source [file dirname [info script]]/route.tcl

set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Check placement, supplies and wiring
check_placement -verbose
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $build_dir/reports/final_grid_$net_name.rpt} message]} {
    flow_check grid [list $net_name]
  }
}
set faults [check_wiring]
flow_check unrouted [expr {$faults > 0 ? [list $faults] : {}}]
drt::check_drc -output_file $build_dir/reports/final_drc.rpt
flow_check drc [drc_items $build_dir/reports/final_drc.rpt]
set antennas [check_antennas -report_file $build_dir/reports/final_antenna.rpt]
flow_check antenna [expr {$antennas > 0 ? [list $antennas] : {}}]
report_wire_length -summary -detailed_route

# Check that every endpoint is constrained
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [lrange [split $setup_log \n] 1 end] {
  if {[string trim $line] != ""} {
    lappend unconstrained [string trim $line]
  }
}
flow_check unconstrained $unconstrained

# Write the layout and the netlist without fillers, before extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Extract once, and scale the capacitance for each corner as the kit's rules
# give one model only: 1.12 at the slow corner, 0.88 at the fast one
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final_nominal.spef
foreach corner {slow typ fast} {
  set input [open $build_dir/final_nominal.spef]
  set output [open $build_dir/final_$corner.spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT 1 PF} $line]} {
      set line "*C_UNIT $capacitance_scale($corner) PF"
      set scaled 1
    }
    puts $output $line
    if {$scaled} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    error "final: no C_UNIT line in the SPEF"
  }
}
file delete $build_dir/final_nominal.spef

# Time the corners on their own parasitics
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
report_clock_skew
report_clock_latency -include_internal_latency
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_stage_timing final
set failing {}
foreach corner $corner_names {
  set setup [sta::worst_slack -max -corner $corner]
  set hold [sta::worst_slack -min -corner $corner]
  puts [format "final %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $corner $setup $hold]
  report_checks -path_delay max -corner $corner -group_path_count 20 -format end > $build_dir/reports/final_$corner.setup_ends.rpt
  report_checks -path_delay min -corner $corner -group_path_count 20 -format end > $build_dir/reports/final_$corner.hold_ends.rpt
  if {$setup < 0} {
    lappend failing setup/$corner
  }
  if {$hold < 0} {
    lappend failing hold/$corner
  }
}
flow_check slack $failing
