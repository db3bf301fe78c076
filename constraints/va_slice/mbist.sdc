# va_slice memory BIST mode

set clk_period 8.0

# Hold scan off
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The BIST engine owns all four SRAMs, so its BIST port select is held on at the macro pin.
set_case_analysis 1 [get_pins -hierarchical *u_macro/A_BIST_EN]

source [file join [file dirname [info script]] common.sdc]
