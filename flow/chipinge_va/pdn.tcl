# chipinge_va power grid

source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../lib/taps.tcl

read_libraries slow
read_db [stage_file floorplan odb]

# Connect cells, SRAMs and slices to the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_top [[$block getDieArea] yMax]
set core_bottom [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set slices {}
set srams {}
foreach inst [$block getInsts] {
  if {[regexp $slice_pattern [$inst getName]]} {
    lappend slices $inst
  } elseif {[[$inst getMaster] getName] == $sram_master} {
    lappend srams $inst
  }
}
set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
set west_width [expr {double([[[lindex $slices 0] getBBox] xMin]) / $dbu}]
set slice_top [expr {double([[[lindex $slices 0] getBBox] yMax]) / $dbu}]

# Fit the stripe pairs to the west region at about the nominal pitch: a VDD
# stripe at the core's west edge and a VSS stripe 4 um short of u_slice0,
# as near as the grid lets a stripe come to a block. Centred on the region
# at twice the pitch they began 47 um in and ended 50 um short, and cells at
# the edges, fed along their rails, dropped up to 20 mV in scan shift.
set span [expr {$west_width - $core_left - $stripe_width - $stripe_clearance}]
set pairs [expr {round($span / $stripe_pitch - 0.5)}]
set stripe_pitch [expr {floor($span / ($pairs + 0.5) / 0.01) * 0.01}]
set stripe_offset [expr {$stripe_width / 2}]
puts [format "grid: %d stripe pairs over the west region at a pitch of %.2f um" [expr {$pairs + 1}] $stripe_pitch]

# Matcher SRAMs first, on their own: turned, their Metal4 supply pins run
# east-west, so TopMetal1 stripes at the core's pitch and offset cross them.
# A macro grid keeps the core grid off the SRAM and its margin, so the SRAM
# stripes are bridged to the core stripes at the same x afterwards.
set sram_left [expr {double([[[lindex $srams 0] getBBox] xMin]) / $dbu}]
set sram_offset [expr {fmod($core_left + $stripe_offset - $sram_left + 10 * $stripe_pitch, $stripe_pitch)}]
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset $sram_offset -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}
pdngen -failed_via_report $build_dir/reports/pdn_sram_failed_vias.rpt
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS

# Extend each slice's TopMetal1 supply pins up through the north band, so
# that the band's straps feed every slice along its north edge
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set band_top $die_top
set extensions 0
foreach inst $slices {
  set edge [[$inst getBBox] yMax]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set swire [odb::dbSWire_create [$iterm getNet] ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [$box getBox]
        [$inst getTransform] apply $rect
        if {[$box getTechLayer] != $layer || [$rect yMax] < $edge || [$rect dy] > [$rect dx]} {
          continue
        }
        odb::dbSBox_create $swire $layer [$rect xMin] [$rect yMin] [$rect xMax] $band_top STRIPE
        incr extensions
      }
    }
  }
}
puts "band: $extensions slice stripes extended to y [expr {double($band_top) / $dbu}]"

# Rails and TopMetal1 stripes over the west region
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset $stripe_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $rail_via_columns

# Metal5 straps in a grid of their own, as in the slice, each centred in a
# row clear of the rails; over the slices they are cut by the slices' own
# Metal5. The north band gets a VDD and a VSS strap of its own along the
# whole strip, one in each of its two lower rows.
set band_row [expr {round(($slice_top - $core_bottom) / $row_height)}]
define_pdn_grid -name straps -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -offset [expr {2.5 * $row_height}] -starts_with POWER
add_pdn_stripe -grid straps -layer Metal5 -width $band_strap_width -pitch [expr {2 * $row_height}] \
  -spacing [expr {$row_height - $band_strap_width}] -offset [expr {($band_row + 0.5) * $row_height}] \
  -number_of_straps 1 -starts_with POWER
add_pdn_stripe -grid straps -layer TopMetal1 -width $stripe_width -pitch $stripe_pitch \
  -offset $stripe_offset -starts_with POWER -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# The slice extensions join the band straps as wires of their own
define_pdn_grid -existing -name existing
add_pdn_connect -grid existing -layers {Metal5 TopMetal1}

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# Bridge the SRAM stripes across the margin to the core stripes
set bridges 0
foreach inst $srams {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set stripes {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia] && [$wire getTechLayer] == $layer && [$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax]
            && [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
          lappend stripes [list [$wire xMin] [$wire xMax]]
        }
      }
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach stripe [lsort -unique $stripes] {
      odb::dbSBox_create $swire $layer [lindex $stripe 0] [expr {[$box yMin] - 10 * $dbu}] \
        [lindex $stripe 1] [expr {[$box yMax] + 10 * $dbu}] STRIPE
      incr bridges
    }
  }
}
puts "sram: $bridges stripes bridged to the core grid"
check_power_grid -net VDD
check_power_grid -net VSS

# Report where the chip's rails land: on the west region's stripes and on
# each slice's own
set strip_height [expr {double($die_top) / $dbu}]
report_taps top [list [list 0.0 $west_width]] $west_tap_order $strip_height $rail_pair_offset
set regions {}
foreach inst $slices {
  set box [$inst getBBox]
  lappend regions [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
}
report_taps top $regions $slice_tap_order $strip_height $rail_pair_offset

save_stage pdn
