# va_slice scan capture mode

set clk_period 8.0

# Hold scan mode, capture
set_case_analysis 1 [get_ports scan_mode]

# Hold reset off, as the tester does through shift and capture
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.sdc]
