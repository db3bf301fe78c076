# Scan flop swap

# Swap every reset flop for its scan twin, except the given instances.
# SCE joins the scan enable net. SCD is held on the flop's own Q until the
# chains are stitched after placement, so that the placer sees one short local
# load per flop, as in the stitched chain.
proc swap_scan_flops {enable excluded} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [$block findNet $enable]
  if {$enable_net == "NULL"} {
    set enable_net [[$block findBTerm $enable] getNet]
  }
  if {$enable_net == "NULL"} {
    set enable_net [odb::dbNet_create $block ${enable}_net]
    [$block findBTerm $enable] connect $enable_net
  }
  array set skip {}
  foreach name $excluded {
    set skip($name) 1
  }

  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbp(q?)_([12])$} $master_name -> bare size]} {
      continue
    }
    set name [$inst getName]
    if {[info exists skip($name)]} {
      incr kept
      continue
    }

    # Record the connections, then rebuild the instance on the scan master
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getMTerm] getName] $net
      }
    }
    set scan_master [$db findMaster sg13g2_sdfrbp${bare}_$size]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }

    set q_net [[$scan_inst findITerm Q] getNet]
    if {$q_net == "NULL"} {
      set q_net [odb::dbNet_create $block ${name}_scan_q]
      [$scan_inst findITerm Q] connect $q_net
    }
    [$scan_inst findITerm SCD] connect $q_net
    [$scan_inst findITerm SCE] connect $enable_net
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, $kept kept"
  return $swapped
}
