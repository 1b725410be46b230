source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# QUEUE MACROS BY EGRESS LANE
# Each macro is matched to the lane whose descriptor outputs its read data
# reaches, so the row order follows the data flow and not the names.
proc lanes_reached {macro depth} {
  set lanes {}
  set frontier {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[regexp {^egr_desc\[(\d+)\]$} [$bterm getName] -> bit]} {
          dict set lanes [expr {$bit / 32}] 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [dict keys $lanes]
}

set bank_macro [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $queue_macro} continue
  set lanes [lanes_reached $inst 8]
  if {[llength $lanes] != 1} {
    error "queue macro [$inst getName] reaches egress lanes {$lanes}, expected one"
  }
  dict set bank_macro [lindex $lanes 0] $inst
}
if {[dict size $bank_macro] != 8} {
  error "found [dict size $bank_macro] queue macros on distinct lanes, expected 8"
}

# OUTLINE
# The core width is fixed by the top. Its height gives the target utilization
# for the cells after scan swap, taps and repair buffers, over the core
# less the macros and their halos.
set cell_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_growth [expr {$scan_growth + $twin_area - $area}]
  }
}
set macro_master [$db findMaster $queue_macro]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set macro_blocked [expr {8 * ($macro_width + 2 * $macro_halo) * ($macro_height + $macro_halo)}]
set placed_area [expr {($cell_area + $scan_growth) * $layout_growth}]
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {($placed_area / $target_utilization + $macro_blocked) / $core_width}]
# The macro column sets the least height, with a channel of rows beneath it.
set core_height [expr {max($core_height, $macro_height + $macro_halo + $band_channel)}]
# Whole groups of four rows keep the rails of both supplies at the edges.
set core_height [expr {ceil($core_height / 1.08) * 1.08}]
# The outline stays within the specification's die area, and the rows then
# run fuller than the target.
set height_limit [expr {floor(($die_area_limit / $die_width - 2 * $core_margin) / 1.08) * 1.08}]
set core_height [expr {min($core_height, $height_limit)}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "slice outline %.2f x %.2f um: cells %.0f um2, scan %.0f um2, placed estimate %.0f um2" \
  $die_width $die_height $cell_area $scan_growth $placed_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# Each macro stands at the outer end of its lane, flush with the egress edge,
# with its pins facing the slice's middle: the west four are mirrored. The
# bank's logic then lies between its macro and the crossbar, so the copies for
# a bank never cross that bank's own macro, which blocks M1 to M4.
# With a bank_logic_width, the banks close up at the two ends of the slice
# instead of taking an eighth each, and the lanes, job FIFO and crossbar keep
# the wide middle to themselves.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
# The pitch is a whole number of 0.432 um, the common multiple of the site
# and the M3 and M5 pitches, so that every macro's pin edge meets the tracks
# alike. A macro 0.054 um off the others' phase left 294 spacing markers
# along its pins.
if {$bank_logic_width > 0} {
  set bank_pitch [expr {$macro_width + 2 * $macro_halo + $bank_logic_width}]
} else {
  set bank_pitch [expr {($core_right - $core_left) / 8.0}]
}
set bank_pitch [expr {ceil($bank_pitch / 0.432 - 1e-9) * 0.432}]
set west_first [expr {ceil($core_left / 0.054) * 0.054}]
set east_last [expr {floor(($core_right - $macro_width) / 0.054) * 0.054}]
# On a multiple of the M4 pitch the macro's pins fall on tracks.
set macro_y [expr {floor(($core_top - $macro_height) / 0.048) * 0.048}]
set logic_boxes [dict create]
dict for {lane macro} $bank_macro {
  if {$lane < 4} {
    set macro_x [expr {round(($west_first + $lane * $bank_pitch) * 1000) / 1000.0}]
    set orientation MY
    set logic_left [expr {$macro_x + $macro_width + $macro_halo}]
    dict set logic_boxes $lane [list $logic_left [expr {$core_left + ($lane + 1) * $bank_pitch - $macro_halo}]]
  } else {
    set macro_x [expr {round(($east_last - (7 - $lane) * $bank_pitch) * 1000) / 1000.0}]
    set orientation R0
    set logic_right [expr {$macro_x - $macro_halo}]
    dict set logic_boxes $lane [list [expr {$core_right - (8 - $lane) * $bank_pitch + $macro_halo}] $logic_right]
  }
  place_macro -macro_name [$macro getName] -location [list $macro_x $macro_y] -orientation $orientation
  $macro setPlacementStatus FIRM
}

# PINS
proc place_edge_pins {names edge start pitch} {
  global pin_layer die_height
  set y [expr {$edge eq "north" ? $die_height : 0}]
  set x $start
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc bus {name high low} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Egress lane b sits over its bank's logic.
set lane_ports [dict create]
dict for {lane macro} $bank_macro {
  set names [list "egr_req_valid\[$lane\]"]
  lappend names {*}[bus egr_req_port [expr {3 * $lane + 2}] [expr {3 * $lane}]]
  lappend names "egr_desc_valid\[$lane\]"
  lappend names {*}[bus egr_desc [expr {32 * $lane + 31}] [expr {32 * $lane}]]
  for {set port $lane} {$port < 64} {incr port 8} {
    lappend names "egr_nonempty\[$port\]"
  }
  dict set lane_ports $lane $names
}
dict for {lane names} $lane_ports {
  lassign [dict get $logic_boxes $lane] logic_left logic_right
  set lane_pitch [expr {min(0.576, floor(($logic_right - $logic_left) / [llength $names] / 0.048) * 0.048)}]
  set start [expr {($logic_left + $logic_right - [llength $names] * $lane_pitch) / 2}]
  place_edge_pins $names north $start $lane_pitch
}

# Band-side pins in the middle of the south edge, clk at the centre.
set band_pitch 0.288
set west_side [concat [bus scan_in 7 0] scan_en \
  reg_valid reg_write [bus reg_addr 7 0] [bus reg_wdata 31 0] reg_rvalid [bus reg_rdata 31 0] rst_n]
set east_side [concat job_valid job_credit [bus job_map 63 0] [bus job_desc 31 0] [bus scan_out 7 0]]
set middle [expr {$die_width / 2}]
place_edge_pins $west_side south [expr {$middle - ([llength $west_side] + 1) * $band_pitch}] $band_pitch
place_edge_pins clk south $middle $band_pitch
place_edge_pins $east_side south [expr {$middle + $band_pitch}] $band_pitch

# EDGE REGISTERS
# Each lane's egress registers are held to a strip under its own pins, since
# a quarter of the cycle is all that the egress budget leaves inside the
# slice. Regions are closed to other cells, so the strip stays shallow.
source [file dirname [info script]]/edge_registers.tcl
dict for {lane names} $lane_ports {
  lassign [dict get $logic_boxes $lane] logic_left logic_right
  hold_port_registers egress$lane [lmap name $names {string map {[ \\[ ] \\]} $name}] \
    [list $logic_left [expr {$core_top - $edge_register_depth}] $logic_right $core_top]
}

# The job and register ports' registers are held to a strip over the band
# pins, since the band budgets leave them 60% of the cycle in and 50% out,
# and placed freely they spread with the job FIFO across the slice.
set band_left [expr {$middle - ([llength $west_side] + 1) * $band_pitch - $band_register_margin}]
set band_right [expr {$middle + ([llength $east_side] + 1) * $band_pitch + $band_register_margin}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
hold_port_registers band {job_* reg_*} \
  [list $band_left $core_bottom $band_right [expr {$core_bottom + $band_register_depth}]]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a pin: $unplaced"
}

write_db $::env(OUT)
