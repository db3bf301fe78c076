# va_slice constraints

# Clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Design rules
set_max_fanout 8 [current_design]
# Keep data slews under the tables' last point but one (1.263 ns), because
# the Liberty's own 2.507 ns limit lies at the end of a wide table step
set_max_transition 1.2 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
# The east chain outputs drive the next slice's west inputs, whose wires
# cross that slice's SRAM column to their buffers (up to 0.24 pF in the
# slice's timing view)
set_load 0.250 [get_ports {fwd_out_* cfg_out_*}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Chains between slices
# A chain register at the entry edge drives the far-edge output across about 1.3 mm of buffered wire. Outputs
# keep 3.5 ns outside the slice and inputs arrive 4.5 ns into the cycle, so a hop meets one period exactly
# when both slices meet their own budgets. The same wire holds the output at least 0.5 ns after the edge,
# which the sender must keep and the receiver counts on for hold. Ready runs the other way from a register at
# the east edge, so its split is 6.5 ns outside and 1.5 ns in, with no hold credit.
set chain_inputs [get_ports {fwd_in_* cfg_in_* ret_in_valid ret_in_data* ret_in_last ret_in_first ret_in_bist}]
set chain_outputs [get_ports {fwd_out_* cfg_out_* ret_out_valid ret_out_data* ret_out_last ret_out_first ret_out_bist}]
set_input_delay {*}$core -max 4.5 $chain_inputs
set_input_delay {*}$core -min 0.5 $chain_inputs
set_output_delay {*}$core -max 3.5 $chain_outputs
set_output_delay {*}$core -min -0.5 $chain_outputs
set_input_delay {*}$core -max 1.5 [get_ports ret_out_ready]
set_input_delay {*}$core -min 0.0 [get_ports ret_out_ready]
set_output_delay {*}$core -max 6.5 [get_ports ret_in_ready]
set_output_delay {*}$core -min 0.0 [get_ports ret_in_ready]

# North band
# The synchronized reset and the credit cross up to 5 mm of the north band between the west region and a slice,
# so both leave most of the cycle to the top. The reset keeps 4 ns inside, because its tree reaches every one of
# the slice's 4,000 registers and the routed slice missed recovery by 1.3 ns at 4.5 ns.
set_input_delay {*}$core -max 3.5 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_output_delay {*}$core -max 5.5 [get_ports {credit correction_loaded}]
set_output_delay {*}$core -min 0.0 [get_ports {credit correction_loaded}]

# Partition number
# slice_id is tied to a constant at each instance in the top, so it is timed as an early input and needs no
# exception.
set_input_delay {*}$core -max 1.0 [get_ports slice_id*]
set_input_delay {*}$core -min 0.0 [get_ports slice_id*]

# Scan controls
# scan_en comes from a register at the top and must reach the falling-edge
# flip-flops half a shift cycle later, so a quarter of the period is left to the
# top's tree.
set_input_delay {*}$core -max [expr {0.25 * $clk_period}] [get_ports scan_en]
set_input_delay {*}$core -max [expr {0.6 * $clk_period}] [get_ports scan_mode]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]

# Scan tours
# Each tour takes its input from a lockup latch at the top and ends in a lockup latch of its own, both open on
# the falling edge, and the first tour starts with falling-edge flip-flops, so the scan ports are timed from
# the falling edge.
set tour_inputs [get_ports scan_in*]
set tour_outputs [get_ports scan_out*]
set_input_delay {*}$core -clock_fall -max [expr {0.15 * $clk_period}] $tour_inputs
set_input_delay {*}$core -clock_fall -min 0.0 $tour_inputs
set_output_delay {*}$core -clock_fall -max [expr {0.6 * $clk_period}] $tour_outputs
set_output_delay {*}$core -clock_fall -min 0.0 $tour_outputs
