# va_slice trial edit: spare inverter and NAND2 of group 20 off their tie net
# and onto two signal nets beside them, outputs open, so only loads are added.
# net7531 is wired up to Metal5 and must keep that wiring.
eco_connect spare_20_inv A _15628_
eco_connect spare_20_nand2 A net7531
eco_connect spare_20_nand2 B _15628_
