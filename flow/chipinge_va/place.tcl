# chipinge_va placement

source [file dirname [info script]]/setup.tcl

load_stage pdn
set_routing_layers -signal $min_route_layer-$max_route_layer

# Place for timing and routes, with the clock still ideal
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density
estimate_parasitics -placement
report_stage_timing global_place

# Repair limits, legalize, then repair setup
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage_timing place
save_stage place
