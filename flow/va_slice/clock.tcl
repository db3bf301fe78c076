# va_slice clock tree

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/clock.tcl
source [file dirname [info script]]/../lib/spares.tcl
source [file dirname [info script]]/../lib/fences.tcl

load_stage scan
insert_spares
set_routing_layers -signal $min_route_layer-$max_route_layer
buffer_bare_ports

set srams [detach_sram_clocks $sram_master $sram_clock_pins]

# Build the tree. Clusters of six leave room on each SRAM's leaf for its two
# clock pins under the fanout limit of eight. The smallest buffers are left
# out: in the channels they gave 0.4 ns edges and 1 ns of skew.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew -max_sink_slew $cts_sink_slew -buf_list $cts_buffers

hang_sram_clocks $srams $sram_clock_pins
set_propagated_clock [all_clocks]

# Pull the leaves into the fences, among their registers
join_fences
detailed_placement

# Read the constraints again behind the tree, so that port delays count from
# the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
apply_constraints $sdc_file
set_propagated_clock [all_clocks]

# Repair limits, setup and hold; hold into the SRAMs keeps 0.1 ns in hand
# Hold the ports' own nets through the repairs, which otherwise took out
# the port buffers of about 80 slice ports and joined them straight to logic
estimate_parasitics -placement
set held_ports [hold_port_nets]
repair_design
repair_timing -setup -skip_last_gasp
repair_shift_setup clock $shift_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
release_held $held_ports
buffer_bare_ports {clock-stage repairs}
join_fences
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_stage_timing clock
save_stage clock
