# Synthesis of one level

# Arguments: top, netlist, report folder, SDC, then the RTL files
set top [lindex $argv 0]
set netlist [lindex $argv 1]
set reports [lindex $argv 2]
set sdc [lindex $argv 3]
set sources [lrange $argv 4 end]
file mkdir $reports
puts "synth: $top from [llength $sources] files into $netlist"

set_thread_count 4

# Slow corner, standard cells first for the units
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros [dict get {va_slice RM_IHPSG13_1P_512x64_c2_bm_bist chipinge_va RM_IHPSG13_1P_256x32_c2_bm_bist} $top]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires of the process and the macros' sizes
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Bar cells that only wrappers or later steps place
# Scan flip-flops come with scan insertion, and latches, clock gates and delay cells only through wrappers or
# hold repair.
set_dont_use {
    sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate4sd*
    sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# Keep every register of the RTL under its own name and polarity for the equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design, with the slices as black boxes at the top
if {$top eq "chipinge_va"} {
    set_reset_inputs {rst_n tap_trst_n}
    read_rtl -top $top -blackbox va_slice $sources
} else {
    set_reset_inputs {rst_n}
    read_rtl -top $top $sources
}
read_sdc -read_dir /opt/signoff $sdc

# Hold the IDCODE version ties and their nets
# Without dont_touch a later option can fold a tie's constant into the capture
# logic and drop the tie, and then a metal-only change can no longer step the
# version. The nets also take no buffers, so each tie drives its capture gate.
if {$top eq "chipinge_va"} {
    set version_ties [get_cells u_tap.u_version.u_bit*]
    set version_nets [get_nets u_tap.version[*]]
    if {[llength $version_ties] != 4 || [llength $version_nets] != 4} {
        error "synth: found [llength $version_ties] version ties and [llength $version_nets] version nets, expected 4 of each"
    }
    set_dont_touch $version_ties
    set_dont_touch $version_nets
    puts "synth: holding 4 version ties and their nets"
}

synthesize -stages $reports/stages
write_netlist $netlist
write_register_record $reports/registers.tsv

# Reports
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 10 > $reports/paths.txt
report_check_types > $reports/design_rules.txt

# Count cells, buffers and ties apart, flip-flops and area
set counts [dict create cells 0 buffers 0 ties 0 inverters 0 flops 0 latches 0 macros 0 blocks 0 area 0.0 macro_area 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {$master eq "va_slice"} {
        dict incr counts blocks
        continue
    }
    set area [get_property $cell area]
    if {![string match sg13g2_* $master]} {
        dict incr counts macros
        dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
        continue
    }
    dict incr counts cells
    dict set counts area [expr {[dict get $counts area] + $area}]
    if {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[get_property $cell is_inverter]} {
        dict incr counts inverters
    }
    if {[regexp {^sg13g2_(dfrbp|sdfrbp|sdfbbp)} $master]} {
        dict incr counts flops
    } elseif {[regexp {^sg13g2_dl} $master]} {
        dict incr counts latches
    }
}
dict set counts logic_cells [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set summary [open $reports/counts.txt w]
foreach key {cells logic_cells buffers ties inverters flops latches macros blocks area macro_area} {
    set value [dict get $counts $key]
    if {[string match *area $key]} { set value [format %.1f $value] }
    puts $summary "$key $value"
}
close $summary
puts "synth: [dict get $counts cells] cells, [dict get $counts logic_cells] without buffers and ties, [dict get $counts flops] flip-flops, [format %.0f [dict get $counts area]] um2 of cells"
