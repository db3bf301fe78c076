# Final checks and views of a routed level, sourced after its settings

source [file dirname [info script]]/route.tcl
source [file dirname [info script]]/checks.tcl

set ::clock_tree_built 1
load_stage route
set_propagated_clock [all_clocks]

# Check placement, supplies, wiring and constraints
check_layout $build_dir/reports/final
report_wire_length -summary -detailed_route
check_constrained

# Write the layout and the netlist without fillers, before extraction
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v

# Extract once, and scale the capacitance for each corner as the kit's rules
# give one model only: 1.12 at the slow corner, 0.88 at the fast one
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final_nominal.spef
foreach corner {slow typ fast} {
  set input [open $build_dir/final_nominal.spef]
  set output [open $build_dir/final_$corner.spef w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {!$scaled && [regexp {^\*C_UNIT 1 PF} $line]} {
      set line "*C_UNIT $capacitance_scale($corner) PF"
      set scaled 1
    }
    puts $output $line
    if {$scaled} {
      break
    }
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    error "final: no C_UNIT line in the SPEF"
  }
}
file delete $build_dir/final_nominal.spef

# Time the corners on their own parasitics
foreach corner $corner_names {
  read_spef -corner $corner $build_dir/final_$corner.spef
}
report_clock_skew
report_clock_latency -include_internal_latency
report_check_types -max_fanout -max_slew -max_capacitance -violators
report_stage_timing final
check_slack $build_dir/reports/final

# Check the shift mode as well, which the constraints above hold off
enter_shift_mode
check_slack $build_dir/reports/final_shift shift
leave_shift_mode
