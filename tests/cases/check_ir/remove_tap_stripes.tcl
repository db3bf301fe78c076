# Slice grid without the stripes under the chip's rail taps

source flow/va_slice/setup.tcl
read_libraries slow
read_db $::env(SELFTEST_SOURCE)

# Remove the tall TopMetal1 supply stripes within 30 um of the slice centre
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set centre [expr {[[$block getDieArea] xMax] / 2}]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer && [$box getDY] > 100 * $dbu
          && abs(([$box xMin] + [$box xMax]) / 2 - $centre) < 30 * $dbu} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
if {$removed == 0} {
  error "selftest: no stripe near the slice centre to remove"
}
puts "selftest: removed $removed stripes under the taps"
write_db $::env(SELFTEST_TARGET)
