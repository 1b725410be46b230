set before [info vars]
source [file dirname [info script]]/settings_$::env(LEVEL).tcl
set settings {}
foreach name [lsort [info vars]] {
  if {$name ni $before && $name ni {before settings} && ![array exists $name]} {
    lappend settings $name [set $name]
  }
}

if {[file extension $::env(IN)] eq ".def"} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view $::env(MACRO_LEFS) {
    read_lef $view
  }
  read_def $::env(IN)
} else {
  read_db $::env(IN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# JSON WRITING
proc quoted {text} {
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $text]\""
}

proc box_list {box} {
  global dbu
  set values {}
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    lappend values [format %.4f [expr {$edge / double($dbu)}]]
  }
  return "\[[join $values ,]\]"
}

proc object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[quoted $key]: $value"
  }
  return "{[join $fields {, }]}"
}

proc array_of {items} {
  return "\[[join $items ,\n]\]"
}

set facts [list design [quoted [$block getName]] level [quoted $::env(LEVEL)] input [quoted $::env(IN)]]
set pairs {}
foreach {name value} $settings {
  lappend pairs $name [quoted $value]
}
lappend facts settings [object $pairs]
lappend facts die [box_list [$block getDieArea]] core [box_list [$block getCoreArea]]

# ROWS
set rows {}
foreach row [$block getRows] {
  lappend rows [box_list [$row getBBox]]
}
lappend facts rows [array_of $rows]

# STANDARD CELLS
# The threshold voltage share counts logic cells alone, without taps, fill
# and decaps, so that it reads the same on a placed and a routed database.
set cell_boxes {}
set cell_area 0.0
set counts [dict create cells 0 taps 0 scan_flops 0 plain_flops 0 standard 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set name [$master getName]
  if {$name eq $tap_master} {
    dict incr counts taps
  } else {
    dict incr counts cells
  }
  if {$name ne $tap_master && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts standard
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
  if {[string match SDF* $name]} {
    dict incr counts scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
    dict incr counts plain_flops
  }
}
set pairs [list area [format %.3f $cell_area]]
dict for {key value} $counts {
  lappend pairs $key $value
}
lappend facts cells [object $pairs]

# MACROS
# Clearance is the distance from the macro to the nearest standard cell,
# taken as the larger of the x and y gaps, so a cell lies inside a halo h
# exactly when the clearance is below h.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set clearance 1e18
  set closest ""
  foreach cell $cell_boxes {
    lassign $cell a0 b0 a1 b1 name
    set gap [expr {max($a0 - $x1, $x0 - $a1, $b0 - $y1, $y0 - $b1, 0)}]
    if {$gap < $clearance} {
      set clearance $gap
      set closest $name
    }
  }
  set pin_box ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set ok [catch {$iterm getBBox} pin]
    if {$ok || $pin eq "NULL"} continue
    if {[$pin dx] == 0 && [$pin dy] == 0} continue
    if {$pin_box eq ""} {
      set pin_box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    } else {
      lassign $pin_box p0 q0 p1 q1
      set pin_box [list [expr {min($p0, [$pin xMin])}] [expr {min($q0, [$pin yMin])}] \
        [expr {max($p1, [$pin xMax])}] [expr {max($q1, [$pin yMax])}]]
    }
  }
  set pins null
  if {$pin_box ne ""} {
    set pins "\[[join [lmap value $pin_box {format %.4f [expr {$value / double($dbu)}]}] ,]\]"
  }
  lappend macros [object [list \
    name [quoted [$inst getName]] master [quoted [[$inst getMaster] getName]] \
    orientation [quoted [$inst getOrient]] status [quoted [$inst getPlacementStatus]] \
    box [box_list $box] pins $pins \
    clearance [format %.4f [expr {$clearance / double($dbu)}]] closest [quoted $closest]]]
}
lappend facts macros [array_of $macros]

# PORTS
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set boxes {}
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [box_list $box]
      lappend layers [quoted [[$box getTechLayer] getName]]
    }
  }
  lappend ports [object [list name [quoted [$bterm getName]] direction [quoted [$bterm getIoType]] \
    boxes [array_of $boxes] layers "\[[join $layers ,]\]"]]
}
lappend facts ports [array_of $ports]

# SCAN CHAINS
# A stop is the next scan load of a net: a scan flop's SI, a block's scan_in
# pin or a scan_out port. Repair puts buffers and inverter pairs on chain
# nets, so both are followed.
proc is_buffer {master} {
  return [regexp {^(BUF|HB|CKBUF|INV|CKINV)} [$master getName]]
}

proc scan_stops {net} {
  set stops {}
  set frontier [list $net]
  set seen [dict create]
  for {set depth 0} {$depth < 64 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend stops [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
          if {[string match scan_in* $pin]} {
            lappend stops [list block [$inst getName] $pin]
          }
        } elseif {[string match SDF* [$master getName]]} {
          if {$pin eq "SI"} {
            lappend stops [list flop $inst]
          }
        } elseif {[is_buffer $master]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $stops
}

set chains {}
set on_chain [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set steps {}
  set flops 0
  set error ""
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    if {$net eq "NULL"} {
      set error "unconnected output"
      break
    }
    set stops [scan_stops $net]
    if {[llength $stops] != 1} {
      set error "net [$net getName] has [llength $stops] scan loads after $flops flops"
      break
    }
    lassign [lindex $stops 0] kind first second
    if {$kind eq "port"} {
      if {$flops > 0} { lappend steps [object [list flops $flops]] }
      lappend steps [object [list port [quoted $first]]]
      break
    }
    if {$kind eq "block"} {
      if {$flops > 0} { lappend steps [object [list flops $flops]] }
      set flops 0
      set inst [$block findInst $first]
      lappend steps [object [list block [quoted $first] pin [quoted $second]]]
      set out_pin [string map {scan_in scan_out} $second]
      set iterm [$inst findITerm $out_pin]
      if {$iterm eq "NULL"} {
        set error "$first has no pin $out_pin"
        break
      }
      set net [$iterm getNet]
      continue
    }
    set name [$first getName]
    if {[dict exists $on_chain $name]} {
      set error "$name reached twice"
      break
    }
    dict set on_chain $name $chain
    incr flops
    set output [$first findITerm QN]
    if {$output eq "NULL"} {
      set output [$first findITerm Q]
    }
    set net [$output getNet]
  }
  lappend chains [object [list chain $chain steps [array_of $steps] error [quoted $error]]]
}
lappend facts chains [array_of $chains] chained_flops [dict size $on_chain]

# Every scan flop and clock gate takes its SE from scan_en, through buffers.
set enable_pins 0
set enable_off {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set iterm [$inst findITerm SE]
  if {$iterm eq "NULL"} continue
  incr enable_pins
  set net [$iterm getNet]
  set reached 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[[$block findBTerm scan_en] getNet] eq $net} {
      set reached 1
      break
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {!$reached} {
    lappend enable_off [quoted [$inst getName]]
  }
}
lappend facts scan_enable_pins $enable_pins scan_enable_off "\[[join [lrange $enable_off 0 49] ,]\]" \
  scan_enable_off_count [llength $enable_off]

set out [open $::env(OUT) w]
puts $out [object $facts]
close $out
puts "wrote $::env(OUT)"
