# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set views $::env(FLAT_VIEWS)
set report_dir $::env(FLAT_REPORTS)
set skew_limit [expr {[info exists ::env(FLAT_SKEW_LIMIT)] ? $::env(FLAT_SKEW_LIMIT) : 0.8}]
set top_netlist [expr {[info exists ::env(FLAT_TOP_NETLIST)] ? $::env(FLAT_TOP_NETLIST) : "$views/chipinge_va.v"}]
set slice_netlist [expr {[info exists ::env(FLAT_SLICE_NETLIST)] ? $::env(FLAT_SLICE_NETLIST) : "$views/va_slice.v"}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
file mkdir $report_dir
set prefix $report_dir/${mode}_$corner

# Libraries of the corner: cells and both SRAMs
set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set library_corners {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $library_corners $corner] cell_corner sram_corner
read_liberty $pdk_ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $pdk_ref/sg13g2_sram/lib/${sram}_$sram_corner.lib
}

# Link the top with the slice netlist in place of its views
read_verilog $top_netlist
read_verilog $slice_netlist
link_design chipinge_va
set slices {}
foreach cell [get_cells u_slice*] {
  if {[regexp {^u_slice[0-9]$} [get_full_name $cell]]} {
    lappend slices [get_full_name $cell]
  }
}
if {[llength $slices] != 4} {
  error "flat: expected four slices, found [llength $slices]"
}

# Parasitics of the corner, each slice copy from the slice's own file
read_spef $views/chipinge_va_$corner.spef
foreach slice $slices {
  read_spef -path $slice $views/va_slice_$corner.spef
}
# Count the unannotated drivers that drive a net. Spare gates' outputs are
# open, so they have nothing to annotate; a pin that cannot be looked up
# counts as missing.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
if {![regexp {Found ([0-9]+) unannotated} $text -> listed]} {
  error "flat: no annotation summary"
}
set missing 0
set open 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name == "" || [string match "Found *" $name]} {
    continue
  }
  if {[catch {get_nets -of_objects [get_pins $name]} nets] || ([llength $nets] > 0 && $nets ne "NULL")} {
    incr missing
  } else {
    incr open
  }
}
if {$missing + $open != $listed} {
  error "flat: $listed unannotated drivers listed, [expr {$missing + $open}] read"
}
puts "flat: $mode $corner, [llength [get_cells *]] top cells, $missing drivers without parasitics, $open open outputs"

# Constraints of the mode, read behind the tree. Port budgets count from the
# mean clock arrival at the top's own registers, as when the top is timed with
# the slices' views, so the slices' registers are hidden from that mean while
# the constraints are read.
set ::clock_tree_built 1
rename all_registers all_registers_flat
proc all_registers {args} {
  set found {}
  foreach object [all_registers_flat {*}$args] {
    if {![regexp {^u_slice[0-9]/} [get_full_name $object]]} {
      lappend found $object
    }
  }
  return $found
}
read_sdc constraints/chipinge_va/$mode.sdc
rename all_registers {}
rename all_registers_flat all_registers
set_propagated_clock [all_clocks]

# Slack
proc slack_figure {command} {
  with_output_to_variable text $command
  return [lindex $text end]
}
set setup_wns [slack_figure {report_worst_slack -max -digits 3}]
set setup_tns [slack_figure {report_tns -max -digits 3}]
set hold_wns [slack_figure {report_worst_slack -min -digits 3}]
set hold_tns [slack_figure {report_tns -min -digits 3}]
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 3 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 3 > $prefix.hold.rpt

# Clock arrival at every register and macro clock pin of clk, both levels.
# The pin may see either transition of the triggering source edge, since
# falling-edge registers are rising-edge cells behind a clock inverter, so the
# arrival is read from the source edge. Clock gates feed the tree rather than
# end it, so they are left out. Each arrival is taken midway between early
# and late, so that the derates do not count as skew.
set clock [get_clocks clk]
set edges [list rise {\^} 0.0 fall v [expr {[get_property $clock period] / 2.0}]]
set arrivals {}
foreach {edge mark edge_time} $edges {
  set pattern "^\\(clk $mark\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
  foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
    set gate 0
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
      if {[get_property $output is_clock]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set times {}
    foreach line [split $text "\n"] {
      if {[regexp $pattern $line -> rise_early rise_late fall_early fall_late]} {
        foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
          if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend times [expr {($early + $late) / 2.0 - $edge_time}]
          }
        }
      }
    }
    if {[llength $times] == 1} {
      dict set arrivals [get_full_name $pin] [lindex $times 0]
    } elseif {[llength $times] > 1} {
      error "flat: [get_full_name $pin] sees both transitions of one clock edge"
    }
  }
}
if {[dict size $arrivals] == 0} {
  error "flat: no clock arrival at any register of clk"
}
set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] first_pin first_time
lassign [lrange $ranked end-1 end] last_pin last_time
set skew [expr {$last_time - $first_time}]
set channel [open $prefix.arrivals w]
foreach {pin time} $ranked {
  puts $channel [format "%.4f %s" $time $pin]
}
close $channel

# Arrival spread by level
set levels {}
foreach {pin time} $arrivals {
  set level [expr {[regexp {^(u_slice[0-9])/} $pin -> name] ? $name : "top"}]
  if {![dict exists $levels $level]} {
    dict set levels $level [list $time $time 0]
  }
  lassign [dict get $levels $level] low high count
  dict set levels $level [list [expr {min($low, $time)}] [expr {max($high, $time)}] [incr count]]
}
dict for {level figures} $levels {
  lassign $figures low high count
  puts [format "flat: %s clock arrival %.3f to %.3f ns over %d pins" $level $low $high $count]
}

# Results and limits
set failures {}
if {$setup_wns < 0} {
  lappend failures "setup"
}
if {$hold_wns < 0} {
  lappend failures "hold"
}
if {$skew > $skew_limit} {
  lappend failures "skew"
}
if {$missing > 0.01 * [llength [get_nets -hierarchical *]]} {
  lappend failures "parasitics"
}
set channel [open $prefix.summary w]
puts $channel "mode $mode"
puts $channel "corner $corner"
puts $channel "setup_wns_ns $setup_wns"
puts $channel "setup_tns_ns $setup_tns"
puts $channel "hold_wns_ns $hold_wns"
puts $channel "hold_tns_ns $hold_tns"
puts $channel [format "skew_ns %.3f" $skew]
puts $channel "clock_pins [dict size $arrivals]"
puts $channel "unannotated_drivers $missing"
puts $channel "failures [join $failures ,]"
close $channel
puts [format "flat: %s %s setup WNS %s TNS %s, hold WNS %s TNS %s" $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns]
puts [format "flat: %s %s skew %.3f ns (limit %.3f) from %s at %.3f to %s at %.3f" $mode $corner $skew $skew_limit \
  $first_pin $first_time $last_pin $last_time]
if {[llength $failures]} {
  puts "flat: $mode $corner FAIL: [join $failures {, }]"
  exit 1
}
puts "flat: $mode $corner PASS"
