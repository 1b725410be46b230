source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SITES
# Cluster name, site in database units and the unit's register count, from
# the trial placement.
set targets {}
set sites [open [file rootname $::env(OUT)]_sites.txt]
foreach line [split [string trim [read $sites]] "\n"] {
  lappend targets $line
}
close $sites
set rows [$block getRows]

# FREE SPANS
# Taps, macros, pre-placed buffers, placement blockages and the register
# strips' regions are kept clear.
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set row_spans {}
foreach row $rows {
  set box [$row getBBox]
  set taken {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    lappend taken [list $x0 $x1]
  }
  lappend row_spans [list $row [lsort -integer -index 0 $taken]]
}

# Free gaps of a row between its taken spans.
proc row_gaps {row taken} {
  set box [$row getBBox]
  set gaps {}
  set start [$box xMin]
  foreach span $taken {
    lassign $span x0 x1
    if {$x0 > $start} {
      lappend gaps [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {[$box xMax] > $start} {
    lappend gaps [list $start [$box xMax]]
  }
  return $gaps
}

# CLUSTERS
# Each cluster stands in one row, on the free span nearest its site. The
# units named in spare_fast_units sit on paths that set the period, and get
# their gates in the faster flavour; flops and ties stay in the common one,
# which has the same footprints.
proc cluster_masters {gate_vt} {
  global db spare_cells spare_vt
  set masters {}
  foreach {label cell count} $spare_cells {
    set vt [expr {[string match SDF* $cell] ? $spare_vt : $gate_vt}]
    set master [$db findMaster ${cell}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "no spare master ${cell}_ASAP7_75t_$vt"
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend masters ${label}_$index $master
    }
  }
  foreach label {tiehi tielo} cell {TIEHIx1 TIELOx1} {
    lappend masters $label [$db findMaster ${cell}_ASAP7_75t_$spare_vt]
  }
  return $masters
}
set width 0
foreach {label master} [cluster_masters $spare_vt] {
  incr width [$master getWidth]
}

set clock_net [[$block findBTerm $spare_clock] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_area 0.0
set spare_count 0
set report [open $reports/spares.txt w]
foreach target $targets {
  lassign $target cluster target_x target_y registers
  set best {}
  set best_cost {}
  foreach entry $row_spans {
    lassign $entry row taken
    set box [$row getBBox]
    set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($row_y - $target_y) > $spare_reach * $dbu} continue
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    foreach gap [row_gaps $row $taken] {
      lassign $gap gap_start gap_end
      set x [expr {max($gap_start, min($gap_end - $width, $target_x - $width / 2))}]
      set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
      if {$x + $width > $gap_end} continue
      set cost [expr {abs($x + $width / 2 - $target_x) + abs($row_y - $target_y)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best [list $row $x]
      }
    }
  }
  if {$best eq ""} {
    error "spare cluster $cluster: no free span within $spare_reach um of its site"
  }
  lassign $best row x
  set box [$row getBBox]
  set orient [$row getOrient]

  set prefix ${spare_prefix}${cluster}
  set gate_vt $spare_vt
  foreach pattern $spare_fast_units {
    if {[string match ${pattern}_* $cluster]} {
      set gate_vt $spare_fast_vt
    }
  }
  set masters [cluster_masters $gate_vt]
  # A net named as an instance makes the parasitics' node names ambiguous.
  set high_net [odb::dbNet_create $block ${prefix}__high]
  set low_net [odb::dbNet_create $block ${prefix}__low]
  foreach {label master} $masters {
    set inst [odb::dbInst_create $block $master ${prefix}__$label]
    $inst setOrient $orient
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus FIRM
    incr x [$master getWidth]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    incr spare_count

    # Inputs split between the two ties, so that each drives about a dozen.
    # The flops are clocked and stitched into the scan chains like every other
    # flop, so that a change can use one with only its D and QN rewired.
    switch -glob -- [$master getName] {
      TIEHI* { [$inst findITerm H] connect $high_net }
      TIELO* { [$inst findITerm L] connect $low_net }
      SDFH* {
        [$inst findITerm D] connect $low_net
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm CLK] connect $clock_net
      }
      default {
        set net [expr {[regexp {^(NAND|AOI|INV|BUF)} [$master getName]] ? $high_net : $low_net}]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $net
          }
        }
        $inst setDoNotTouch 1
      }
    }
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1

  set placed_x [expr {([lindex $best 1] + $width / 2.0) / $dbu}]
  set placed_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  puts $report [format "%-14s site %8.2f %7.2f  placed %8.2f %7.2f  registers %d" $cluster \
    [expr {$target_x / double($dbu)}] [expr {$target_y / double($dbu)}] $placed_x $placed_y $registers]

  lassign $best row x
  set row_index [lsearch -index 0 $row_spans $row]
  set taken [lindex $row_spans $row_index 1]
  lappend taken [list $x [expr {$x + $width}]]
  lset row_spans $row_index [list $row [lsort -integer -index 0 $taken]]
}

set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match $spare_prefix* [$inst getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set summary [format "spares: %d clusters, %d cells, %.1f um2, %.2f%% of the %.0f um2 of other cells" \
  [llength $targets] $spare_count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
puts $report $summary
close $report
puts $summary

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUT)
