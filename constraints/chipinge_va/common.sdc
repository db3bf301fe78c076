# Chipinge-VA constraints

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports -filter "direction == input" {s_axis_* m_axis_*}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports -filter "direction == input" {scan_* tap_* tck rst_n}]
set_load 0.010 [get_ports -filter "direction == output" {s_axis_* m_axis_*}]
set_load 0.020 [get_ports -filter "direction == output" {scan_* tap_*}]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# Input stream
set_input_delay {*}$core -max 4.0 [get_ports -filter "direction == input" s_axis_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" s_axis_*]
set_output_delay {*}$core -max 4.0 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_axis_tready]

# Output stream
set_output_delay {*}$core -max 3.6 [get_ports -filter "direction == output" m_axis_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" m_axis_*]
set_input_delay {*}$core -max 3.6 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_axis_tready]

# Scan
set_input_delay {*}$core -max $scan_budget [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$core -min 0.0 [get_ports -filter "direction == input" scan_*]
set_output_delay {*}$core -max $scan_budget [get_ports -filter "direction == output" scan_*]
set_output_delay {*}$core -min 0.0 [get_ports -filter "direction == output" scan_*]

# TAP
set_input_delay {*}$tap -max 20.0 [get_ports -filter "direction == input" tap_*]
set_input_delay {*}$tap -min 0.0 [get_ports -filter "direction == input" tap_*]
set_output_delay {*}$tap -max 20.0 [get_ports tap_tdo]
set_output_delay {*}$tap -min 0.0 [get_ports tap_tdo]

# Asynchronous resets
# Both resets are asserted asynchronously and released through a synchronizer (rst_n) or while tck is quiet
# (tap_trst_n), so each keeps one period of its clock as a bound on recovery and has no removal check.
set_input_delay {*}$core 0.0 [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports tap_trst_n]
set_false_path -hold -from [get_ports tap_trst_n]

# TAP and core crossings
# The BIST start level enters clk and the done level enters tck, each through a two-stage synchronizer, and the
# results stay stable while done is high. Every crossing is bounded by one period of the receiving clock, and
# hold does not apply across them.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
