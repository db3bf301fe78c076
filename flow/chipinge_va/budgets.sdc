# Slice input budgets that the slice views do not carry

# The views are written with scan_en held low, so they hold no check on it,
# and repair left the top's scan_en register 6 ns from the slices. The slice
# takes scan_en up to 4.8 ns after its clock.
set_max_delay 4.8 -to [get_pins u_slice*/scan_en]


# Time the scan-mode reset bypass as well, so that repair builds the reset
# trees for the capture mode, where rst_n reaches the registers from the pin
# within a clock period
unset_case_analysis [get_ports scan_mode]
