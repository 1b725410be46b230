# Registers reached from a port through buffers and inverters alone.
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set frontier [list [$bterm getNet]]
  for {set depth 0} {$depth < 4 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master]} {
          if {!$input || [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          }
          continue
        }
        if {![regexp {^(BUF|INV|CKINV)} $master]} continue
        foreach other [$inst getITerms] {
          if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
            if {[$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Puts the registers of the ports that match into a region, a box in um.
proc hold_port_registers {name patterns box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  set registers [dict create]
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        foreach register [port_registers $bterm] {
          dict set registers [$register getName] $register
        }
      }
    }
  }
  dict for {register_name register} $registers {
    $group addInst $register
  }
  puts "$name: [dict size $registers] registers"
}
