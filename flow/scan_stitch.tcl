source [file dirname [info script]]/load.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ORDER BY LOCATION
# Flops are taken in bands of four rows, west to east and back in turn, and
# the snake is cut into equal chains.
set band [expr {4 * 0.27 * $dbu}]
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {int($y / $band)}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

# STITCH
# The RTL joins scan_in[k] to the chain's tail; the flops go in between.
proc tail_terminal {chain} {
  global block scan_tail
  lassign $scan_tail kind name
  if {$kind eq "port"} {
    return [$block findBTerm "$name\[$chain\]"]
  }
  return [[$block findInst [lindex $name 0]] findITerm "[lindex $name 1]\[$chain\]"]
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set head_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set tail [tail_terminal $chain]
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
  for {set i $first} {$i <= $last} {incr i} {
    set flop [lindex $flops $i 2]
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$i"]
      $output connect $previous
    }
  }
  $tail connect $previous
  puts "scan chain $chain: [expr {$last - $first + 1}] flops"
}

write_db $::env(OUT)
