# chipinge_va settings

set design chipinge_va
source [file dirname [info script]]/../lib/flow.tcl

# Inputs
set build_dir [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/chipinge_va"}]
set netlist_file [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/chipinge_va/synth.v"}]
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/chipinge_va/func.sdc"}]
set slice_views build/va_slice/views

set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_lefs [list $pdk_ref/sg13g2_sram/lef/$sram_master.lef $slice_views/va_slice.lef]
set macro_lib_patterns [list $pdk_ref/sg13g2_sram/lib/${sram_master}_%CORNER%.lib $slice_views/va_slice_%VIEW%.lib]

# Floorplan. The top's cells and macros fill its share of the die (the west
# region, the north band and the east margin) at the target utilization, so
# the west region takes what the band and the margin leave.
set utilization 0.60
set row_height 3.78
set site_width 0.48
set core_margin 4.8
set core_margin_y 3.78
# The band above the slices is four rows and 0.66 um to the die's north
# edge. About 41 nets pass the west end of u_slice0 in it: the 32 scan hops,
# four credits, the clock trunk, two scan enable nets, reset and scan_mode.
# Three rows overflowed global route. At four rows the router fills the band
# beside u_slice0's clock and control pins to 117% of what detailed routing
# can take, and detailed routing still closes it. Five rows leave spare
# tracks there, but put the die at the edge of its 5:1 tolerance.
set band_rows 4
set north_band 15.78
set slice_channel 30.0
set east_margin 5.0
set slice_pattern {^u_slice[0-3]$}

# Matcher SRAMs, turned so that their pins face west into the matcher logic,
# stacked on the east side of the west region
set sram_orient R270
set sram_gap 30.0
set sram_halo 1.92
# Rows stop 4 um short of a macro. The SRAMs' buried n-layer reaches their
# edge, and the kit wants 3.2 um of p-well between it and a row's n-well
# (NBL.c, NBL.d, NW.b1 at sign-off with rows 1 um away).
set macro_row_halo 4.0

# Pins
set pin_pitch 0.96
set north_ports {s_axis_*}
set south_ports {m_axis_*}
set west_ports {rst_n scan_en scan_mode tck tap_*}
# Scan pins stand along the whole west edge, at their paths' bands
set scan_in_ports scan_in*
set scan_out_ports scan_out*
set clock_port clk
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3

# TAP registers on tck stay off the chains, all of them in the TAP
set scan_excluded_clock tck
# The TAP stays off the chains, and the scan enable register drives every SCE pin
set scan_excluded {u_tap.* u_scan_enable.*}

# Routing
# Outputs get a slew limit of the flow's own, so that repair buffers the
# long wires to the pins
set port_max_transition 0.5
set flow_constraints [file dirname [info script]]/budgets.sdc
set min_route_layer Metal2
set max_route_layer TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.1 Metal4 0.15 Metal5 0.05 TopMetal1 0.15}
# Further cuts over the west region bring it to about the cuts that the
# whole die had before the band was narrowed (Metal3 0.5, Metal5 0.15)
set west_adjustments {Metal3 0.45 Metal5 0.1}
set diode_master sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Placement
set place_density 0.70
set port_buffer_cell sg13g2_buf_4
set case_ports {scan_en scan_mode}
set slice_reset_pins {u_slice*/rst_n}
set reset_trunk_cell sg13g2_buf_8

# Power grid
set rail_width 0.44
set stripe_width 4.0
set stripe_pitch 25.2
set stripe_clearance 4.0
# The rails' via stacks up to TopMetal1 are four cuts wide. As wide as the
# stripes, at this pitch they left 488 north-south tracks past the matcher
# SRAMs, against 644 at twice the pitch.
set rail_via_columns 4
set strap_width 1.8
set strap_pitch 30.24
set band_strap_width 1.8
set sram_stripe_pitch 15.12
set rail_pair_offset 15.0

# Clock tree
set cts_cluster_size 6
set cts_max_skew 0.15
# Sink slew at the slow corner, which keeps sign-off's 150 ps at the typical one
set cts_sink_slew 0.2
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set scan_en_register_pin {u_scan_enable.scan_en_out*/D}
set scan_en_delay_cell sg13g2_dlygate4sd3_1
set hold_margin 0.1
set setup_margin 0.2
set routed_setup_margin 0.2
set routed_hold_margin 0.05
# Sign-off reads the slow corner with 12% more wire capacitance than the
# router's rules, so repair on global routes keeps 15% of each limit in hand
set cap_margin 15
set repair_late_derate 1.08

# Shift mode, whose setup gets a repair pass of its own
set shift_sdc_file constraints/chipinge_va/shift.sdc
set shift_live_ports {scan_en}
set shift_live_pins {u_scan_enable*/Q}
set shift_held_ports {scan_mode rst_n tap_trst_n}
set shift_setup_margin 0.5
set sram_clock_pins {A_CLK A_BIST_CLK}

# Spare cells: groups on a staggered lattice over the west region, and a row
# along the north band
set spare_pitch_x 173.0
set spare_pitch_y 175.0
set spare_band_pitch 500.0
set spare_group_width 22.0
set spare_group_height [expr {2 * $row_height}]
