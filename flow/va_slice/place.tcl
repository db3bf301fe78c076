# va_slice placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/fences.tcl
source [file dirname [info script]]/../scan/chains.tcl

load_stage pdn
set_routing_layers -signal $min_route_layer-$max_route_layer

# Place for timing and routes, with the clock still ideal
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density
estimate_parasitics -placement
report_stage_timing global_place
set captures [move_sram_captures]

# Buffer the ports, repair limits, legalize, then repair setup
buffer_all_ports $case_ports

# Build the reset's distribution as a planned tree from its port buffer,
# with each leaf inside one fence, and hold it through every repair. Left
# to timing repair, it became a string of 19 buffers, 2.9 ns deep, to the
# output stage's registers.
set block [ord::get_db_block]
set reset_buffer [[lindex [[[$block findBTerm rst_n] getNet] getITerms] 0] getInst]
set reset_root [[$reset_buffer findITerm X] getNet]
set reset_loads [flatten_enable_tree $reset_root reset]
lassign [build_enable_tree $reset_root rst_n $reset_loads $reset_fanout sg13g2_buf_4 sg13g2_buf_8 1] count levels
$reset_root setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match rst_n_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}
puts "reset tree: $count buffers in $levels levels for [llength $reset_loads] loads"
spread_ties $reset_fanout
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
