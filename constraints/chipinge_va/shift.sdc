# Chipinge-VA scan shift mode

set clk_period 20.0

# Hold scan mode, leave scan_en live
set_case_analysis 1 [get_ports scan_mode]

# Hold both resets off, as the tester does through shift and capture
set_case_analysis 1 [get_ports {rst_n tap_trst_n}]

set scan_budget 8.0

source [file join [file dirname [info script]] common.sdc]
