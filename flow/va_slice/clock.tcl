# va_slice clock tree

source [file dirname [info script]]/setup.tcl

load_stage place
set_routing_layers -signal $min_route_layer-$max_route_layer
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock, so that the tree builder does not
# balance them as a macro tree of their own
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] == $sram_master} {
    lappend srams $inst
    foreach pin $sram_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}

# Build the tree. Clusters of six leave room on each SRAM's leaf for its two
# clock pins under the fanout limit of eight.
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew

# Hang each SRAM's clock pins on the least loaded leaf that clocks its
# read-data capture flops
foreach inst $srams {
  regexp {^(.*[./])[^./]+$} [$inst getName] -> prefix
  set leaf ""
  foreach flop [$block getInsts] {
    if {[string first ${prefix}rdata [$flop getName]] == 0} {
      set net [[$flop findITerm CLK] getNet]
      if {$leaf == "" || [$net getITermCount] < [$leaf getITermCount]} {
        set leaf $net
      }
    }
  }
  if {$leaf == ""} {
    error "clock: no capture flops under $prefix"
  }
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect $leaf
  }
  puts "clock: [$inst getName] on [$leaf getName], [$leaf getITermCount] pins"
}
set_propagated_clock [all_clocks]

# Read the constraints again behind the tree, so that port delays count from
# the registers' mean clock arrival
set ::clock_tree_built 1
estimate_parasitics -placement
apply_constraints $sdc_file
set_propagated_clock [all_clocks]

# Repair limits, setup and hold; hold into the SRAMs keeps 0.1 ns in hand
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_stage_timing clock
save_stage clock
