# Flow check faults

# Each fault is planted in the final slice, and the check named after it must
# stop the run. FAULT names the fault.
source flow/va_slice/setup.tcl
source flow/lib/route.tcl
source flow/lib/checks.tcl

set fault $::env(FAULT)
set cases [file dirname [info script]]
set prefix $::env(FAULT_REPORTS)/$fault
set ::clock_tree_built 1
read_libraries $corner_names
read_db $build_dir/final.odb
set block [ord::get_db_block]
puts "fault: $fault"

switch $fault {
  sdc {
    apply_constraints $cases/unmatched.sdc
  }
  unconstrained {
    apply_constraints $cases/clock_only.sdc
    check_constrained
  }
  placement {
    set first [$block findInst {u_window.g_memory\[0\].u_sram.u_macro}]
    set second [$block findInst {u_window.g_memory\[1\].u_sram.u_macro}]
    $second setPlacementStatus PLACED
    $second setLocation {*}[$first getLocation]
    check_layout $prefix
  }
  grid {
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          odb::dbSBox_destroy $box
        }
      }
    }
    check_layout $prefix
  }
  unrouted {
    set net [[[$block findInst {u_window.g_memory\[0\].u_sram.rdata\[5\]$_DFF_P_}] findITerm D] getNet]
    odb::dbWire_destroy [$net getWire]
    check_layout $prefix
  }
  drc {
    set net [[[$block findInst {u_window.g_memory\[0\].u_sram.rdata\[5\]$_DFF_P_}] findITerm D] getNet]
    set swire [odb::dbSWire_create $net ROUTED]
    set dbu [$block getDefUnits]
    odb::dbSBox_create $swire [[[ord::get_db] getTech] findLayer Metal3] \
      [expr {900 * $dbu}] [expr {500 * $dbu}] [expr {960 * $dbu}] [expr {502 * $dbu}] STRIPE
    check_layout $prefix
  }
  slack {
    apply_constraints $sdc_file
    set_propagated_clock [all_clocks]
    create_clock -name clk -period 5.0 [get_ports clk]
    set_propagated_clock [all_clocks]
    foreach corner $corner_names {
      read_spef -corner $corner $build_dir/final_$corner.spef
    }
    check_slack $prefix
  }
}
puts "fault: $fault was not caught"
