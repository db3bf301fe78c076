# Flow checks of a routed level

# Check placement, macros included, the supplies, the wiring and the router's
# rules; reports go under the prefix
proc check_layout {prefix} {
  if {[catch {check_placement -verbose -report_file_name ${prefix}_placement.rpt} message]} {
    flow_check placement [list $message]
  } else {
    flow_check placement {}
  }
  set open {}
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file ${prefix}_grid_$net_name.rpt} message]} {
      lappend open $net_name
    }
  }
  flow_check grid $open
  set faults [wiring_fault_count]
  flow_check unrouted [expr {$faults > 0 ? [list "$faults wiring faults"] : {}}]
  drt::check_drc -output_file ${prefix}_drc.rpt
  flow_check drc [drc_items ${prefix}_drc.rpt]
  set antennas [check_antennas -report_file ${prefix}_antenna.rpt]
  flow_check antenna [expr {$antennas > 0 ? [list "$antennas nets"] : {}}]
}

# Check that every endpoint is constrained
proc check_constrained {} {
  tee -variable ::setup_log {check_setup -verbose -unconstrained_endpoints}
  set unconstrained {}
  foreach line [lrange [split $::setup_log \n] 1 end] {
    if {[string trim $line] != ""} {
      lappend unconstrained [string trim $line]
    }
  }
  flow_check unconstrained $unconstrained
}

# Check setup and hold slack at each corner; reports go under the prefix
proc check_slack {prefix {mode func}} {
  set failing {}
  foreach corner $::corner_names {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    puts [format "final %s %s: worst setup slack %.3f ns, worst hold slack %.3f ns" $mode $corner $setup $hold]
    report_checks -path_delay max -corner $corner -group_path_count 20 -format end > ${prefix}_$corner.setup_ends.rpt
    report_checks -path_delay min -corner $corner -group_path_count 20 -format end > ${prefix}_$corner.hold_ends.rpt
    if {$setup < 0} {
      lappend failing $mode/setup/$corner
    }
    if {$hold < 0} {
      lappend failing $mode/hold/$corner
    }
  }
  flow_check slack $failing
}
