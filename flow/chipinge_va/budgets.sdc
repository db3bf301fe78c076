# Slice input budgets that the slice views do not carry

# The views are written with scan_en held low, so they hold no check on it.
# In the shift mode a slice takes scan_en up to 5 ns after its registers'
# mean clock arrival, which comes about 1.7 ns after the clock port (run
# closure-scan), so the registered scan_en must reach the slice pins 6 ns
# after the port, from its register's own clock arrival on. The functional
# mode holds the register's output, and this budget counts there only.
set_max_delay 6.0 -to [get_pins u_slice*/scan_en]


# Time the scan-mode reset bypass as well, so that repair builds the reset
# trees for the capture mode, where rst_n reaches the registers from the pin
# within a clock period
unset_case_analysis [get_ports scan_mode]
