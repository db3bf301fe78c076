# Detailed route of a level, sourced after its settings

source [file dirname [info script]]/route.tcl

set ::clock_tree_built 1
load_stage grt
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_route_layer-$max_route_layer

# Route on the saved guides
detailed_route -output_drc $build_dir/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [drc_items $build_dir/reports/route_drc.rpt]
puts "route: [llength $violations] router violations"
report_stage_timing route_first

# Repair on extracted wires, with late data derated further, because
# sign-off reads the slow corner with 12% more wire capacitance than the
# rules give: the paths that it decides lost about 3% to it. Hold repair
# mends only the ends under the margin, because padding the others put 352
# hold buffers into the slice for six ends and took it over 2% of its area.
set_timing_derate -late -data -cell_delay $repair_late_derate
set_timing_derate -late -data -net_delay $repair_late_derate

# Hold the fenced tie cells of the SRAM pins and their nets. Repair once
# replaced two of them with new ties outside the fences, at a channel's east
# end, and the bit-mask pins they hold missed their slew limits.
set held_ties {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [$inst getRegion] != "NULL" && ![$inst isDoNotTouch]} {
    lappend held_ties $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && ![[$iterm getNet] isDoNotTouch]} {
        lappend held_ties [$iterm getNet]
      }
    }
  }
}
foreach object $held_ties {
  $object setDoNotTouch 1
}

# Hold the ports' nets too: repair on global routes had once taken an
# input's buffer out and joined the port to logic
set held_ports [hold_port_nets]
repair_on_routes $routed_setup_margin $routed_hold_margin 8 $rcx_rules
release_held $held_ties
release_held $held_ports

# Check the shift mode on the repaired routes, and repair it the same way
# where the routes took its margin
enter_shift_mode
set_timing_derate -late -data -cell_delay $repair_late_derate
set_timing_derate -late -data -net_delay $repair_late_derate
extract_parasitics -for_timing -ext_model_file $rcx_rules
set shift_slack [expr {[sta::worst_slack_cmd max] * 1e9}]
puts [format "timing route shift: worst setup slack %.3f ns" $shift_slack]
if {$shift_slack < $routed_setup_margin} {
  set held_ports [hold_port_nets]
  repair_on_routes $routed_setup_margin {} 2 $rcx_rules
  release_held $held_ports
}
leave_shift_mode

# Fill the rows with plain fillers only: the decap cells break Metal1
# spacing (M1.b) next to some cells
filler_placement $fill_cells
global_connect
check_placement
save_stage route

drt::check_drc -output_file $build_dir/reports/route_drc.rpt
set violations [drc_items $build_dir/reports/route_drc.rpt]
puts "route: [llength $violations] router violations after repair and fill"
flow_check drc $violations
