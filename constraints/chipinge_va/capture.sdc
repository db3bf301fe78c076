# Chipinge-VA scan capture mode

set clk_period 8.0

# Hold scan mode, capture
set_case_analysis 1 [get_ports scan_mode]

# Hold both resets off, as the tester does through shift and capture
set_case_analysis 1 [get_ports {rst_n tap_trst_n}]
set_case_analysis 0 [get_ports scan_en]

# Hold the registered scan enable as well, because the timer does not carry
# the pin's constant through the register to the scan enable pins it drives
set_case_analysis 0 [get_pins u_scan_enable*/Q]

# Scan ports carry no data at 8 ns, so they keep only a nominal budget.
set scan_budget 1.0

source [file join [file dirname [info script]] common.sdc]
