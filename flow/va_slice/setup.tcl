# va_slice settings

set design va_slice
source [file dirname [info script]]/../lib/flow.tcl

# Inputs
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/va_slice"}]
set netlist_file [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/va_slice/synth.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/va_slice/func.sdc"}]

set sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
# The platform copy of the SRAM view is the one the sign-off reads
set macro_lefs [list $platform_dir/lef/$sram_master.lef]
set macro_lib_patterns [list $pdk_ref/sg13g2_sram/lib/${sram_master}_%CORNER%.lib]

# Floorplan
set utilization 0.62
set row_height 3.78
set site_width 0.48
set core_margin_x [expr {10 * $site_width}]
set core_margin_y [expr {2 * $row_height}]

# The slice height is chosen so that the top comes out as a 5:1 strip. The
# top's cells and macros are their last measured area, and fill the top's
# own share of the die at 60%. The north band above the slices is the top's
# (three rows and a margin).
set strip_aspect 5.0
set top_area 364371.0
set top_utilization 0.60
set north_band 12.0
set slice_channel 30.0

# SRAM column, south to north, each pin edge facing a channel
set sram_frames {
  a_even MX
  a_odd R0
  b_even MX
  b_odd R0
}
set sram_pattern(a_even) {u_window\W+g_memory\W+0\W+u_sram\W+u_macro$}
set sram_pattern(a_odd) {u_window\W+g_memory\W+1\W+u_sram\W+u_macro$}
set sram_pattern(b_even) {u_window\W+g_memory\W+2\W+u_sram\W+u_macro$}
set sram_pattern(b_odd) {u_window\W+g_memory\W+3\W+u_sram\W+u_macro$}
set channel_rows 34
set sram_gap_rows 2
# Rows stop 4 um short of a macro. The SRAMs' buried n-layer reaches their
# edge, and the kit wants 3.2 um of p-well between it and a row's n-well
# (NBL.c, NBL.d, NW.b1 at sign-off with rows 1 um away).
set macro_row_halo 4.0

# Pins
set pin_pitch 0.42
set pin_layer_side Metal3
set pin_layer_north Metal2
set west_north_ports {fwd_in_* cfg_in_*}
set west_south_ports {ret_out_*}
set east_port_map {fwd_in_ fwd_out_ cfg_in_ cfg_out_ ret_out_ ret_in_}
set north_ports {clk rst_n scan_en scan_mode slice_id* credit correction_loaded}
set north_pitch 4.8
set scan_tours 4

# Routing
# Outputs get a slew limit of the flow's own, so that repair buffers the
# long wires to the pins
set port_max_transition 0.5
set min_route_layer Metal2
set max_route_layer Metal5
set layer_adjustments {Metal2 0.3 Metal3 0.05 Metal4 0.1 Metal5 0.05}
set diode_master sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Power grid
set rail_width 0.44
set strap_width 1.8
set strap_pitch 30.24
set stripe_width 9.0
set stripe_pitch 50.4
# The rails' via stacks up to TopMetal1 stay as wide as under a 4 um stripe.
# Under the whole stripe they closed 36% of the Metal2 and Metal4 tracks, and
# global route took the SRAM captures' nets round them.
set rail_via_columns 9
set sram_strap_pitch 15.12
set rail_pair_offset 15.0
# The top's band as laid out, four rows and the margin to the die's edge,
# which sets where the chip's rails cross the slice
set top_band 15.78

# Placement
set place_density 0.70
set port_buffer_cell sg13g2_buf_4
set reset_fanout 8
set case_ports {scan_en scan_mode}

# Clock tree
set cts_cluster_size 6
set cts_max_skew 0.15
# Sink slew at the slow corner, which keeps sign-off's 150 ps at the typical one
set cts_sink_slew 0.2
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set hold_margin 0.1
set setup_margin 0.2
set routed_setup_margin 0.2
set routed_hold_margin 0.05
# Sign-off reads the slow corner with 12% more wire capacitance than the
# router's rules, so repair on global routes keeps 15% of each limit in hand
set cap_margin 15
set repair_late_derate 1.08

# Shift mode, whose setup gets a repair pass of its own
set shift_sdc_file constraints/va_slice/shift.sdc
set shift_live_ports {scan_en}
set shift_live_pins {}
set shift_held_ports {scan_mode rst_n}
set shift_setup_margin 0.5
set sram_clock_pins {A_CLK A_BIST_CLK}

# Spare cells: groups on a staggered lattice east of the SRAM column, and
# along each SRAM channel
set spare_pitch_x 173.0
set spare_pitch_y 175.0
set spare_channel_pitch 125.0
set spare_channel_inset 12.0
set spare_group_width 22.0
set spare_group_height [expr {2 * $row_height}]
