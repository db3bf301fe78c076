# Netlist of a layout database

read_db $::env(EQUIV_DATABASE)
write_verilog $::env(EQUIV_NETLIST)
puts "equiv: wrote $::env(EQUIV_NETLIST) from $::env(EQUIV_DATABASE)"
