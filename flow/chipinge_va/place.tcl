# chipinge_va placement

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../scan/chains.tcl

load_stage pdn
set_routing_layers -signal $min_route_layer-$max_route_layer

# Give the slices' reset a net of its own ahead of placement. Repair then
# buffers it as a trunk along the north band; on one net with the west
# region's flops it became a 5 ns chain through them.
set reset_pins [get_pins $slice_reset_pins]
set reset_driver [[[sta::sta_to_db_pin [lindex $reset_pins 0]] getNet] getFirstOutput]
insert_buffer -buffer_cell $reset_trunk_cell -load_pins $reset_pins -buffer_name reset_trunk -net_name reset_trunk
puts "reset: [llength $reset_pins] slice pins on a trunk from [[$reset_driver getInst] getName]"

# Keep each hop between neighbouring slices a plain wire across its
# channel. Repair buffered some into the band above the channel mouths,
# and global route then overflowed there.
set hops 0
foreach net [[ord::get_db_block] getNets] {
  set iterms [$net getITerms]
  if {[$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength $iterms] < 2} {
    continue
  }
  set between_slices 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between_slices 0
      break
    }
  }
  if {$between_slices} {
    $net setDoNotTouch 1
    incr hops
  }
}
puts "hops: $hops nets between slices kept as wires"

# Place for timing and routes, with the clock still ideal, and legalize the
# logic in the west region. Hard blockages over the band and the east
# margin keep it out until then: with only the soft ones the legalizer moved
# 60 cells of the distributor's credit counters from the crowded north of
# the west region into the band over u_slice0. Repair and tree cells may
# stand there later.
set block [ord::get_db_block]
set placing_blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend placing_blockages [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
global_placement -timing_driven -routability_driven -virtual_cts -density $place_density
detailed_placement
foreach blockage $placing_blockages {
  odb::dbBlockage_destroy $blockage
}
estimate_parasitics -placement
report_stage_timing global_place

# Buffer the ports and spread the ties, repair limits, legalize, then
# repair setup
buffer_all_ports $case_ports
spread_ties 8
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
check_placement

# Count the logic cells that stand in the band or the east margin
set dbu [$block getDefUnits]
set west_edge [[[$block findInst u_slice0] getBBox] xMin]
set slice_top [[[$block findInst u_slice0] getBBox] yMax]
set margin_edge [expr {[[$block getDieArea] xMax] - round($east_margin * $dbu)}]
set outside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  if {![$master isBlock] && ![regexp {^sg13g2_(buf|inv|dlygate|antenna|tie)} [$master getName]]
      && $x >= $west_edge && ($y >= $slice_top || $x >= $margin_edge)} {
    incr outside
  }
}
puts "band: $outside logic cells in the band or the east margin"

estimate_parasitics -placement
report_stage_timing place
save_stage place
