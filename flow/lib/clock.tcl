# SRAM clock pins

# Take the SRAM clock pins off the clock, so that the tree builder does not
# balance them as a macro tree of their own; returns the SRAMs
proc detach_sram_clocks {master pins} {
  set srams {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] == $master} {
      lappend srams $inst
      foreach pin $pins {
        [$inst findITerm $pin] disconnect
      }
    }
  }
  return $srams
}

# Hang each SRAM's clock pins on the least loaded leaf that clocks its
# read-data capture flops (the wrapper's rdata registers)
proc hang_sram_clocks {srams pins} {
  set block [ord::get_db_block]
  foreach inst $srams {
    regexp {^(.*[./])[^./]+$} [$inst getName] -> prefix
    set leaf ""
    foreach flop [$block getInsts] {
      if {[string first ${prefix}rdata [$flop getName]] == 0} {
        set net [[$flop findITerm CLK] getNet]
        if {$leaf == "" || [$net getITermCount] < [$leaf getITermCount]} {
          set leaf $net
        }
      }
    }
    if {$leaf == ""} {
      error "clock: no capture flops under $prefix"
    }
    foreach pin $pins {
      [$inst findITerm $pin] connect $leaf
    }

    # Size the leaf's driver for the SRAM's clock pins, which the tree builder
    # did not see
    set driver [[$leaf getFirstOutput] getInst]
    if {[regexp {^sg13g2_(buf|inv)_(\d+)$} [[$driver getMaster] getName] -> kind size] && $size < 8} {
      $driver swapMaster [[ord::get_db] findMaster sg13g2_${kind}_8]
    }
    puts "clock: [$inst getName] on [$leaf getName], [$leaf getITermCount] pins"
  }
}
