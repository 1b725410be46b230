source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ORDER BY LOCATION
# Flops are taken in bands of four rows from the bottom up and cut into equal
# chains. Each chain starts and ends near its scan_in pin: it runs away from
# the pin along the lower half of its strip and back along the upper half, on
# each side of the pin.
set band [expr {4 * 0.27 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list [expr {int($y / $band)}] $x $y $inst]
}
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

proc chain_order {members pivot} {
  set members [lsort -integer -index 2 $members]
  set half [expr {[llength $members] / 2}]
  set lower [lrange $members 0 [expr {$half - 1}]]
  set upper [lrange $members $half end]
  set lower_west {}
  set upper_west {}
  set lower_east {}
  set upper_east {}
  foreach flop $lower {
    if {[lindex $flop 1] < $pivot} { lappend lower_west $flop } else { lappend lower_east $flop }
  }
  foreach flop $upper {
    if {[lindex $flop 1] < $pivot} { lappend upper_west $flop } else { lappend upper_east $flop }
  }
  return [concat \
    [lsort -integer -decreasing -index 1 $lower_west] \
    [lsort -integer -increasing -index 1 $upper_west] \
    [lsort -integer -increasing -index 1 $upper_east] \
    [lsort -integer -decreasing -index 1 $lower_east]]
}

# STITCH
# The RTL joins the chain's head to its tail; the flops go in between.
proc terminal {end chain} {
  global block
  lassign $end kind name
  if {$kind eq "port"} {
    return [$block findBTerm "$name\[$chain\]"]
  }
  return [[$block findInst [lindex $name 0]] findITerm "[lindex $name 1]\[$chain\]"]
}

# Whether a net reaches a block pin directly or through a few cells.
proc drives_block {net depth} {
  if {$net eq "NULL"} { return 0 }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return 1 }
    if {$depth > 0 && [$iterm isInputSignal]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [drives_block [$output getNet] [expr {$depth - 1}]]} { return 1 }
      }
    }
  }
  return 0
}

set unnamed 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set head_net [[terminal $scan_head $chain] getNet]
  set tail [terminal $scan_tail $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set members [chain_order [lrange $flops $first $last] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]

  # The chain's last flop must not already drive a slice pin, because the
  # timer warns where two inputs of a block's model come from copies of one
  # register, which the model cannot know switch as one. The nearest flop
  # from the end that drives no block pin moves to the end.
  if {[lindex $scan_tail 0] ne "port"} {
    for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
      set net [[[lindex $members $position 3] findITerm QN] getNet]
      if {![drives_block $net 2]} break
    }
    if {$position < 0} {
      error "chain $chain: every flop drives a block pin"
    }
    set free [lindex $members $position]
    set members [concat [lreplace $members $position $position] [list $free]]
  }

  set old_tail_net [$tail getNet]
  $tail disconnect
  # A buffer left driving nothing behind the old tail net goes too.
  if {$old_tail_net ne "NULL" && $old_tail_net ne $head_net} {
    set loads 0
    foreach iterm [$old_tail_net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$old_tail_net getBTerms]] == 0} {
      foreach iterm [$old_tail_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_tail_net
    }
  }
  set previous $head_net
  foreach member $members {
    set flop [lindex $member 3]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[incr unnamed]"]
      $output connect $previous
    }
  }
  $tail connect $previous
  puts "scan chain $chain: [expr {$last - $first + 1}] flops"
}

write_db $::env(OUT)
