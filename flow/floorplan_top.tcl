source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# OUTLINE
# Two slices and the channel between them set the width, and the die is a
# 2:1 rectangle. The band takes what the slices and the egress strips leave.
set slice [$db findMaster $slice_master]
set slice_width [microns [$slice getWidth]]
set slice_height [microns [$slice getHeight]]
set die_width [expr {2 * $slice_width + $slice_gap + 2 * $core_margin}]
set die_height [expr {$die_width / 2}]
puts [format "top outline %.2f x %.2f um, slice %.2f x %.2f um" $die_width $die_height $slice_width $slice_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]

# SLICES
# Slices 0 and 1 stand above the band in R0 and slices 2 and 3 below it in
# MX, so that every egress edge faces the die edge and every job port the band.
set north_y [expr {$die_height - $egress_strip - $slice_height}]
set south_y $egress_strip
# Snapped down to the track grid, as the placer would snap it up.
set east_x [expr {floor(($core_right - $slice_width) / 0.048) * 0.048}]
set slice_places [dict create \
  u_slice0 [list $core_margin $north_y R0] \
  u_slice1 [list $east_x $north_y R0] \
  u_slice2 [list $core_margin $south_y MX] \
  u_slice3 [list $east_x $south_y MX]]
dict for {name place} $slice_places {
  lassign $place x y orientation
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $slice_master} {
    error "no slice instance $name"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}
set band_bottom [expr {$south_y + $slice_height}]
set band_top $north_y
puts [format "band %.2f to %.2f um" $band_bottom $band_top]

# TABLE BANKS
# Each group of four banks takes two neighbouring pairs, west to east. In a
# pair the west bank is mirrored so that both pin edges face the channel.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $table_macro} continue
  if {![regexp {u_group(\d+)\.u_bank(\d+)\.} [$inst getName] -> group bank]} {
    error "table macro [$inst getName] is in no group"
  }
  lappend banks [list [expr {4 * $group + $bank}] $inst]
}
if {[llength $banks] != 16} {
  error "found [llength $banks] table macros, expected 16"
}
set table [$db findMaster $table_macro]
set table_width [microns [$table getWidth]]
set table_height [microns [$table getHeight]]
set pair_pitch [expr {($core_right - $core_left) / 8.0}]
set pair_width [expr {2 * $table_width + $pair_channel}]
set table_y [expr {($band_bottom + $band_top - $table_height) / 2}]
foreach entry [lsort -integer -index 0 $banks] {
  lassign $entry index inst
  set pair [expr {$index / 2}]
  set x [expr {$core_left + $pair * $pair_pitch + ($pair_pitch - $pair_width) / 2}]
  if {$index % 2} {
    set x [expr {$x + $table_width + $pair_channel}]
    set orientation R0
  } else {
    set orientation MY
  }
  set x [expr {round($x / 0.054) * 0.054}]
  place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# PINS
proc bus {name high low} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

proc place_side_pins {names edge centre pitch} {
  global edge_pin_layer die_width
  set x [expr {$edge eq "east" ? $die_width : 0}]
  set y [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer $edge_pin_layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# West edge: the clock on the band's centre line, the job stream above it and
# the response stream and scan below.
set centre [expr {($band_bottom + $band_top) / 2}]
set side_pitch 0.576
set above [concat rst_n job_valid job_sop job_ready [bus job_data 63 0]]
set below [concat rsp_valid rsp_ready [bus rsp_data 63 0] scan_en [bus scan_in 7 0] [bus scan_out 7 0]]
place_side_pins clk west $centre $side_pitch
place_side_pins $above west [expr {$centre + ([llength $above] + 1) * $side_pitch / 2}] $side_pitch
place_side_pins [lreverse $below] west [expr {$centre - ([llength $below] + 1) * $side_pitch / 2}] $side_pitch
place_side_pins [concat cnt_valid [bus cnt_count 8 0] [bus cnt_desc 31 0]] east $centre $side_pitch

# Each egress port stands on the die edge straight over or under the slice
# pin that it feeds, so its buffer sits in the strip between them.
for {set s 0} {$s < 4} {incr s} {
  set inst [$block findInst u_slice$s]
  set y [expr {$s < 2 ? $die_height : 0}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match egr_* $pin]} continue
    set port "egr${s}[string range $pin 3 end]"
    if {[$block findBTerm $port] eq "NULL"} {
      error "slice pin $pin of u_slice$s has no port $port"
    }
    set box [$iterm getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name $port -layer $egress_pin_layer -location [list $x $y] -force_to_die_boundary
  }
}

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

# EDGE REGISTERS
# The registers behind the west and east pins are held to a strip along their
# edge, so that the port budgets are spent on the pin side and the run across
# the band falls on a register-to-register path.
source [file dirname [info script]]/edge_registers.tcl
hold_port_registers west_registers {rst_n job_* rsp_*} \
  [list $core_left $band_bottom [expr {$core_left + $edge_register_depth}] $band_top]
hold_port_registers east_registers {cnt_*} \
  [list [expr {$core_right - $edge_register_depth}] $band_bottom $core_right $band_top]

# EGRESS PORT BUFFERS
# One buffer per egress port and no register, placed in the strip straight
# beside its pin. They are marked dont_touch, or the repair steps would take
# them out again as plain wire buffers. Each port keeps a net of its own name
# and new names carry no brackets: a port's name left on the net behind an
# output buffer made the netlist written from the DEF join the two, and
# escaped brackets kept the extracted parasitics from matching.
set buffer_master [$db findMaster $egress_buffer]
set strip_rows [expr {($egress_strip - $core_margin) / 2}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match egr* $port]} continue
  set tag [string map {[ _ ] _} $port]
  set outer_net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master "egress_buffer_$tag"]
  if {[$bterm getIoType] eq "INPUT"} {
    set inner_net [odb::dbNet_create $block "${tag}_buffered"]
    foreach iterm [$outer_net getITerms] {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $outer_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    $outer_net rename "${tag}_unbuffered"
    set port_net [odb::dbNet_create $block $port]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $outer_net
    [$buffer findITerm Y] connect $port_net
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] > $dbu * $die_height / 2 ? ($die_height - $core_margin - $strip_rows) : ($core_margin + $strip_rows)}]
  $buffer setLocation $x [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

write_db $::env(OUT)
