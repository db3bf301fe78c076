# va_slice placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/fences.tcl

load_stage pdn
set_routing_layers -signal $min_route_layer-$max_route_layer

# Place for timing and routes, with the clock still ideal
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density
estimate_parasitics -placement
report_stage_timing global_place
set captures [move_sram_captures]

# Buffer the ports, repair limits, legalize, then repair setup
buffer_all_ports $case_ports
repair_design
join_fences
detailed_placement

# Fix the capture flops where they stand, so that setup repair, which sees
# no clock tree yet, cannot draw them towards their loads again
foreach flop $captures {
  $flop setPlacementStatus FIRM
}
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
join_fences
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage_timing place
save_stage place
