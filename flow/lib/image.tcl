# Layout picture

set pdk_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $pdk_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach lef [split $::env(IMAGE_LEFS)] {
  if {$lef != ""} {
    read_lef $lef
  }
}
read_def $::env(IMAGE_DEF)

# Draw cells and supply layers, and the signal wires once routed
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 2000}]
save_image -width $width \
  -display_option [list Nets/Signal $wires] \
  -display_option [list Nets/Clock $wires] \
  -display_option [list "Instances/Physical/Fill cell" false] \
  $::env(IMAGE_PNG)
