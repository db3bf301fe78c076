# va_slice power grid

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/taps.tcl

read_libraries slow
read_db [stage_file floorplan odb]

# Connect cells and SRAMs to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Put a VDD and a VSS stripe a quarter pitch either side of the middle
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set vdd_tap_x [expr {$die_width / 2 - $stripe_pitch / 4}]
set stripe_offset [expr {fmod($vdd_tap_x - $core_left, $stripe_pitch)}]

# Rails and TopMetal1 stripes, which are also the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset $stripe_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Keep the Metal5 straps in a grid of their own. Parallel to the rails they
# join none, and in the rail grid the channel repair would fail (PDN-0179).
# Each strap is centred in a row, clear of the rails' via stacks.
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {2.5 * $row_height}] -starts_with POWER
add_pdn_stripe -grid straps -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset $stripe_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAM grid: Metal5 straps across the Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4}] -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Report where the chip's rails land. The slices stand on the strip's south
# edge under the north band.
set strip_height [expr {double([[$block getDieArea] yMax]) / $dbu + $top_band}]
report_taps slice [list [list 0.0 $die_width]] $slice_tap_order $strip_height $rail_pair_offset

save_stage pdn
