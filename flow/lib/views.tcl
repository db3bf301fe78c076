# Abstract and timing views of a level

# The flow's own slew limit on outputs stays out of the views
unset -nocomplain port_max_transition

set corner $::env(CORNER)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "clock"}]
set tree_built [expr {$view_stage ni {floorplan pdn place}}]
set view_dir $build_dir/views
file mkdir $view_dir

# Load one corner only, so that the view keeps that corner's delays
read_libraries $corner
read_db [stage_file $view_stage odb]

# Ignore the input drivers while the constraints are read, because the model
# would count the clock port's driver into every arc
set ::clock_tree_built $tree_built
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
apply_constraints $sdc_file
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

if {$tree_built} {
  set_propagated_clock [all_clocks]
}
if {$view_stage == "final"} {
  read_spef $build_dir/final_$corner.spef
} elseif {$view_stage in {grt route}} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner $view_dir/${design}_$corner.lib
if {$corner == "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
puts "views: $corner from $view_stage"
