# Slice grid without the stripes under the chip's rail taps in its west quarter

source flow/va_slice/setup.tcl
read_libraries slow
read_db $::env(SELFTEST_SOURCE)

# Remove the tall TopMetal1 supply stripes of the slice's west quarter
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set quarter [expr {[[$block getDieArea] xMax] / 4}]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer && [$box getDY] > 100 * $dbu
          && ([$box xMin] + [$box xMax]) / 2 < $quarter} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
if {$removed == 0} {
  error "selftest: no stripe in the slice's west quarter to remove"
}
puts "selftest: removed $removed stripes from the west quarter"
write_db $::env(SELFTEST_TARGET)
