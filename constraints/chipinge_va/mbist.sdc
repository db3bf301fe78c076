# Chipinge-VA memory BIST mode

set clk_period 8.0

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Hold the registered scan enable as well, because the timer does not carry
# the pin's constant through the register to the scan enable pins it drives
set_case_analysis 0 [get_pins u_scan_enable*/Q]

# The BIST engines own every SRAM, so its BIST port select is held on at the macro pin.
set_case_analysis 1 [get_pins -hierarchical *u_macro/A_BIST_EN]

# Scan ports carry no data at 8 ns, so they keep only a nominal budget.
set scan_budget 1.0

source [file join [file dirname [info script]] common.sdc]
