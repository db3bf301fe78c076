# Steps of the layout flow that the layout tool's own commands carry out.
# The scripts in flow/ call these procedures and use OpenROAD's commands for
# everything else. Another OpenROAD-based tool takes over by giving its own
# versions of these procedures in a file that LAYOUT_HOOKS names.

# Count the routed design's wiring faults (opens, dead ends, rings and
# joints), judged by metal alone
proc wiring_fault_count {} {
  return [check_wiring]
}

# Repair setup on the extracted routed design, and hold too unless
# hold_margin is empty, routing and extracting again after each round, in at
# most the given number of rounds. Hold repair mends only the endpoints under
# the margin. rules is the extraction rules file.
proc repair_on_routes {setup_margin hold_margin rounds rules} {
  set options [list -setup_margin $setup_margin]
  if {$hold_margin eq ""} {
    lappend options -skip_hold -rounds $rounds
  } else {
    lappend options -hold_margin $hold_margin -hold_args [list -hold_missed_only] \
      -rounds $rounds -more_rounds -all_gains
  }
  lappend options -extract_args [list -ext_model_file $rules]
  repair_routed_timing {*}$options
}

# Keep the new wiring of the given nets to a layer range (LOW-HIGH), while
# the other nets keep the design's range. laypnr reroutes every net with
# wire above the design's top layer, so a metal-only change lowers the
# changed nets alone.
proc limit_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
