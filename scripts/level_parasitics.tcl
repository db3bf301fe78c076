# Netlist and parasitics of one level

set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set out_dir $::env(CHECK_OUT)

source flow/$level/setup.tcl
read_libraries slow
read_db [stage_file $stage odb]

# Read the constraints as the flow does, so that clock nets are known
set ::clock_tree_built [expr {$stage ni {floorplan pdn place}}]
apply_constraints $sdc_file
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

file mkdir $out_dir
write_verilog $out_dir/$level.v

# Extract a routed level. An unrouted one is estimated from global routes,
# because placement estimates leave hundreds of repair nets without any wire.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] != "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/$level.spef
  puts "parasitics: $level $stage extracted"
} else {
  set_routing_layers -signal $min_route_layer-$max_route_layer
  global_route -allow_congestion
  estimate_parasitics -global_routing -spef_file $out_dir/$level.spef
  puts "parasitics: $level $stage estimated from global routes"
}
report_parasitic_annotation
