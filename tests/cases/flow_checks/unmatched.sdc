# Slice constraints with one port that the slice lacks

source [file join [file dirname [info script]] ../../../constraints/va_slice/func.sdc]
set_input_delay 1.0 -clock clk [get_ports no_such_port]
