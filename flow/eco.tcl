set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_taps.tcl
source [file dirname [info script]]/clock_report.tcl
set block [ord::get_db_block]
set final [file dirname $::env(OUT)]/final

# Where each net's pins stand, so that the nets an edit touches can be found.
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set places {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend places "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getOrigin] ,][$inst getOrient]:[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $places]
  }
  return $pins
}

# TIMING
extract_timing_parasitics $platform/rcx_patterns.rules
read_constraints
report_worst_slack -max > $reports/slack_before.txt
report_worst_slack -min >> $reports/slack_before.txt

# EDITS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
set before [net_pins]
global_route -start_incremental

# BLOCK CLOCK OFFSET
# The offset that the tree gives each block from placement estimates comes
# out up to 20 ps off, and different for each block, once routed. Each
# block's registers are brought into the window eco_block_offset against the
# top's registers at SS.
if {$eco_block_offset ne ""} {
  set registers [register_clock_pins]
  set blocks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_clock_masters} { set inst } else continue
  }]
  foreach inst $blocks {
    move_block_offset $inst $registers {*}$eco_block_offset
  }
}

# CLOCK SLEW
# The tree is balanced on estimated wire, and a long leg of a routed tree
# net can bring the slew at a buffer's input over the clock limit (106 ps
# behind a job FIFO entry's clock gate in one slice). Each buffer input over
# eco_clock_slew at SS gets a repeater halfway along the leg.
set clock_nets [list [[$block findBTerm clk] getNet]]
set legs {}
for {set index 0} {$index < [llength $clock_nets]} {incr index} {
  set net [lindex $clock_nets $index]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    set name [iterm_name $iterm]
    if {![string match ICG* [[$inst getMaster] getName]] && [get_property [get_pins $name] slew_max] > $eco_clock_slew} {
      lappend legs $iterm
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
}
set count 0
foreach iterm $legs {
  set name [iterm_name $iterm]
  set slew [get_property [get_pins $name] slew_max]
  lassign [pin_location $iterm] x y
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [pin_location $driver] driver_x driver_y
  } else {
    set box [[lindex [[lindex [[$iterm getNet] getBTerms] 0] getBPins] 0] getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  insert_buffer -buffer_cell $eco_clock_repeater -load_pins [get_pins $name] \
    -location [list [expr {($x + $driver_x) / 2.0}] [expr {($y + $driver_y) / 2.0}]] \
    -buffer_name eco_clock_repeater_$count -net_name eco_clock_net_$count
  puts [format "eco: clock repeater before %s, slew %.1f ps at SS" $name $slew]
  incr count
}

# CELL SWAPS
# Registers named here take another cell of the same footprint. The nets of
# a swapped cell count as touched, and are routed again.
foreach {pattern master} $eco_swaps {
  set swapped 0
  foreach inst [get_cells $pattern] {
    replace_cell $inst $master
    incr swapped
  }
  puts "eco: $swapped cells of $pattern swapped to $master"
  if {!$swapped} {
    error "eco: no cell matches $pattern"
  }
}
set count 0
foreach {pin cell} $eco_buffers {
  insert_buffer -buffer_cell $cell -load_pins [get_pins $pin] -buffer_name eco_buffer_$count -net_name eco_net_$count
  incr count
}
# The routed wires run longer than the global route's, which left a few nets
# over the cells' slew limit.
if {$eco_repair_design} {
  repair_design
}

# PORT BUFFERS
# Timing repair may take out an input port's buffer, so that the port feeds
# a gate. Each such port gets a buffer again; an input that feeds only flops
# or a macro is left as it is.
if {$eco_port_buffer ne ""} {
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set gates 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      if {![regexp {^(BUF|SDF|DFF|ICG)} [$master getName]]} {
        incr gates
      }
    }
    if {$gates > 0} {
      insert_buffer -buffer_cell $eco_port_buffer -net [get_nets [$net getName]] -buffer_name port_buffer_$count \
        -net_name port_net_$count
      incr count
    }
  }
  puts "eco: $count port buffers put back"
}
if {$eco_repair} {
  if {$eco_repair_area_weight > 0} {
    repair_area_weight $eco_repair_area_weight
  }
  repair_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin
}

# HOLD BUFFER TRIM
# Hold repair before the detailed route pads against estimated wires and a
# clock lead that the routed database no longer has. At the top this left
# every egress output 31 to 40 ps over its hold at FF behind four buffers,
# which cost about 75 ps at SS. On the strips that end at the pins or ports
# named in eco_trim_chains (a name with / is a pin, else a port), the
# repair's buffers (hold*) are taken out one a round from each strip, nearest
# the endpoint first, while the endpoint's hold slack at FF, less the
# buffer's own early delay there and eco_trim_step for the wire, stays at or
# above eco_trim_target.
proc early_delay {inst scene} {
  set times {}
  foreach pin {A Y} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $inst/$pin]]
    if {![regexp {\(clk \^\) r ([-\d.]+):[-\d.]+ f ([-\d.]+):[-\d.]+} $text -> rise fall]} {
      error "eco: no early arrival at $inst/$pin in $scene"
    }
    lappend times $rise $fall
  }
  lassign $times a_rise a_fall y_rise y_fall
  expr {max($y_rise - $a_rise, $y_fall - $a_fall)}
}
proc hold_slacks {endpoints scene} {
  set slacks [dict create]
  with_output_to_variable text {
    report_checks -scenes $scene -path_delay min -to $endpoints -group_path_count [expr {2 * [llength $endpoints]}] \
      -endpoint_path_count 1 -format end
  }
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((VIOLATED|MET)\)} $line -> name slack]} {
      dict set slacks $name $slack
    }
  }
  return $slacks
}

# A block's input may change before the block's own mean clock arrival (its
# pin's arrival and its insertion delay) by the hold allowance of the
# block's budgets, at SS and at FF. This is the time that the input keeps
# beyond the allowance once the buffer is out, at the corner where it keeps
# least.
if {[info exists eco_block_budget]} {
  namespace eval block_budget {
    source $::eco_block_budget
  }
}
proc early_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
  if {![regexp {\(clk \^\) r ([-\d.]+):[-\d.]+ f ([-\d.]+):[-\d.]+} $text -> rise fall]} {
    error "eco: no early arrival at $pin in $scene"
  }
  expr {min($rise, $fall)}
}
proc allowance_left {endpoint buffer} {
  global block_clock_pins
  set allowance [expr {-$block_budget::budget(input_hold_ps)}]
  set inst [get_cells -of_objects [get_pins $endpoint]]
  set master [get_property $inst ref_name]
  set view [lsearch -inline $::env(MACRO_LIBS) *${master}_ss.lib]
  set clock [get_pins "[get_full_name $inst]/[dict get $block_clock_pins $master]"]
  set left {}
  foreach scene {SS FF} {
    set mean [expr {[clock_arrival $clock $scene] + [block_insertion $view $scene]}]
    lappend left [expr {[early_arrival $endpoint $scene] - [early_delay $buffer $scene] - $::eco_trim_step - $mean + $allowance}]
  }
  tcl::mathfunc::min {*}$left
}

# The repair's buffers on the single-fanout chain that drives an endpoint,
# nearest the endpoint first. The walk passes other buffers, such as the
# port buffers, and stops at a port, a block pin, a gate or a fanout.
proc strip_hold_buffers {endpoint} {
  set block [ord::get_db_block]
  if {[string first / $endpoint] >= 0} {
    set net [[$block findITerm $endpoint] getNet]
  } else {
    set net [[$block findBTerm $endpoint] getNet]
  }
  set found {}
  while {$net ne "NULL" && [llength [$net getBTerms]] + [llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[string match hold* [$inst getName]] && [llength [[[$inst findITerm Y] getNet] getBTerms]] == 0} {
      lappend found [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return $found
}

if {[llength $eco_trim_chains]} {
  set endpoints {}
  foreach pattern $eco_trim_chains {
    if {[string first / $pattern] >= 0} {
      set matched [get_pins $pattern]
    } else {
      set matched [get_ports $pattern]
    }
    if {![llength $matched]} {
      error "eco: no pin or port matches $pattern"
    }
    foreach object $matched {
      lappend endpoints [get_full_name $object]
    }
  }
  set trimmed 0
  for {set round 1} {$round <= 6} {incr round} {
    set slacks [hold_slacks $endpoints FF]
    set names {}
    foreach endpoint $endpoints {
      if {![dict exists $slacks $endpoint]} {
        error "eco: no hold path at FF ends at $endpoint"
      }
      set chain [strip_hold_buffers $endpoint]
      if {![llength $chain]} continue
      set name [lindex $chain 0]
      if {[dict get $slacks $endpoint] - [early_delay $name FF] - $eco_trim_step < $eco_trim_target} continue
      if {[string first / $endpoint] >= 0 && [allowance_left $endpoint $name] < $eco_trim_allowance_margin} continue
      lappend names $name
    }
    if {![llength $names]} break
    # remove_buffers leaves a buffer between a block pin and a port, so each
    # one's loads are moved onto its input net by hand.
    foreach name $names {
      set inst [$block findInst $name]
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      foreach iterm [$out_net getITerms] {
        set load [$iterm getInst]
        if {$load eq $inst} continue
        # The port buffers are held with dont_touch, which is lifted for
        # the reconnection alone.
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm disconnect
        $iterm connect $in_net
        $load setDoNotTouch $held
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
    }
    incr trimmed [llength $names]
    puts "eco: trim round $round took out [llength $names] hold buffers"
  }
  set slacks [dict values [hold_slacks $endpoints FF]]
  puts [format "eco: %d hold buffers trimmed on %d strips, hold at FF now %.2f to %.2f ps" $trimmed \
    [llength $endpoints] [tcl::mathfunc::min {*}$slacks] [tcl::mathfunc::max {*}$slacks]]
}

# HOLD BUFFERS
# Hold repair stops short where it cannot keep its margin, which left a few
# egress request inputs 5 ps short at FF with 20 ps of setup to spare at SS.
# Each endpoint within eco_hold_target of a hold miss gets buffers at its
# data pin, up to eco_hold_limit, while its setup slack covers one more at SS.
# The target covers the sign-off extraction, which read hold up to 4 ps worse
# than ours.
# The pins named in eco_hold_chains, or the data pins of the registers named
# there, first have the buffers in front of them moved to SLVT. An SLVT buffer keeps about 0.65 of
# its SS delay at FF, where an RVT one keeps under 0.5, so such a chain holds
# at FF with less delay at SS, and the endpoint then takes more SLVT buffers
# inside its setup.
proc slvt_chain {pin} {
  set swapped 0
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_ports -quiet -of_objects $net] ne ""} break
    set pins [get_pins -of_objects $net]
    if {[llength $pins] != 2} break
    set driver ""
    foreach other $pins {
      if {[get_property $other direction] eq "output"} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(BUFx\d+f?_ASAP7_75t)_(R|L|SL)$} [get_property $cell ref_name] -> base vt]} break
    if {$vt ne "SL"} {
      replace_cell $cell ${base}_SL
      incr swapped
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return $swapped
}

if {$eco_hold_buffer ne ""} {
  set chains 0
  foreach pattern $eco_hold_chains {
    if {[string first / $pattern] >= 0} {
      set starts [get_pins $pattern]
    } else {
      set starts {}
      foreach pin [get_pins -of_objects [get_cells $pattern]] {
        if {[get_property $pin lib_pin_name] eq "D"} {
          lappend starts $pin
        }
      }
    }
    foreach pin $starts {
      incr chains [slvt_chain $pin]
    }
  }
  puts "eco: $chains chain buffers moved to SLVT"
  set count 0
  with_output_to_variable text {
    report_checks -scenes FF -path_delay min -group_path_count 1000 -endpoint_path_count 1 -format end -slack_max $eco_hold_target
  }
  foreach line [split $text \n] {
    if {![regexp {^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((VIOLATED|MET)\)} $line -> pin slack]} continue
    set target [get_pins -quiet $pin]
    if {$target eq ""} {
      puts "eco: port $pin at $slack ps of hold is left"
      continue
    }
    set added 0
    while {[get_property $target slack_min] < $eco_hold_target && $added < $eco_hold_limit} {
      set setup [get_property $target slack_max]
      if {$setup < $eco_hold_setup_room} break
      insert_buffer -buffer_cell $eco_hold_buffer -load_pins $target -buffer_name eco_hold_$count \
        -net_name eco_hold_net_$count
      incr count
      incr added
    }
    puts [format "eco: %s from %.2f to %.2f ps of hold with %d buffers, %.2f ps of setup left" $pin $slack \
      [get_property $target slack_min] $added [get_property $target slack_max]]
  }
  puts "eco: $count hold buffers"
}

# SLICE PORT BUDGETS
# The top's checks at a block's pin read only the block's timing view, which
# leaves the top nearly the whole cycle, while flat timing holds the top's
# part of each path to the share of the cycle that the block's budgets give
# it. Each pin that uses more than its share, less its group's margin in
# eco_budget_margins, gets a path delay limit that makes its slack here the
# time left in its share, for this repair alone. As in flat timing, the time
# used counts from the block's mean register clock (its pin's arrival and
# its insertion delay) and takes in the wire inside the block.
proc late_time {command pin scene} {
  with_output_to_variable text [list $command -scene $scene -digits 4 $pin]
  if {![regexp {\(clk \^\) r [-\d.]+:([-\d.]+) f [-\d.]+:([-\d.]+)} $text -> rise fall]} {
    return ""
  }
  set times [lmap time [list $rise $fall] { if {[string is double -strict $time]} { set time } else continue }]
  if {![llength $times]} {
    return ""
  }
  expr {$command eq "report_required" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}
}
# The wire inside the block between each port and its cells, as the block's
# abstract stage measured it.
proc block_port_wires {view scene} {
  set path [file dirname $view]/reports/abstract/port_wires_$scene.txt
  set channel [open $path]
  set wires [dict create]
  foreach line [split [read $channel] \n] {
    if {$line eq ""} continue
    if {![regexp {^port (\S+) wire_ps ([-\d.]+)$} $line -> name wire]} {
      error "eco: $path: unread line '$line'"
    }
    dict set wires $name $wire
  }
  close $channel
  if {![dict size $wires]} {
    error "eco: $path gives no port wires"
  }
  return $wires
}
proc block_port_share {pin direction} {
  set budget [namespace eval block_budget { array get budget }]
  if {[regexp {^scan_} $pin]} {
    return [list scan [dict get $budget [expr {$direction eq "input" ? "scan_input_func" : "scan_output"}]]]
  }
  if {[regexp {^egr_req_} $pin]} {
    return [list egress_in [dict get $budget egress_input]]
  }
  if {[regexp {^egr_(desc|nonempty)} $pin]} {
    return [list egress_out [dict get $budget egress_output]]
  }
  set group [expr {$direction eq "input" ? "band_in" : "band_out"}]
  return [list $group [dict get $budget [expr {$direction eq "input" ? "band_input" : "band_output"}]]]
}
if {[info exists eco_block_budget] && [info exists eco_budget_margins]} {
  set period [get_property [get_clocks clk] period]
  set channel [open $::env(SDC)]
  set sdc_text [read $channel]
  close $channel
  if {![regexp {set_clock_uncertainty -setup ([\d.]+)} $sdc_text -> uncertainty]} {
    error "eco: no setup uncertainty in $::env(SDC)"
  }
  set limits 0
  set over {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $block_clock_masters} continue
    set view [lsearch -inline $::env(MACRO_LIBS) *${master}_ss.lib]
    set clock_pin [dict get $block_clock_pins $master]
    set mean [expr {[clock_arrival [get_pins "[$inst getName]/$clock_pin"] SS] + [block_insertion $view SS]}]
    set wires [block_port_wires $view SS]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set name [[$iterm getMTerm] getName]
      if {$net eq "NULL" || $name eq $clock_pin || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set pin [get_pins "[$inst getName]/$name"]
      set direction [expr {[$iterm isInputSignal] ? "input" : "output"}]
      # Flat timing leaves the scan inputs untimed in the functional mode.
      if {$direction eq "input" && [string match scan_* $name]} continue
      set used ""
      if {$direction eq "input"} {
        set arrival [late_time report_arrival $pin SS]
        if {$arrival ne ""} {
          set used [expr {$arrival - $mean}]
        }
      } else {
        set launched [late_time report_arrival $pin SS]
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [$load getInst] eq $inst} continue
          set load_pin [get_pins [iterm_name $load]]
          set required [late_time report_required $load_pin SS]
          set reached [late_time report_arrival $load_pin SS]
          if {$launched eq "" || $required eq "" || $reached eq ""} continue
          set load_used [expr {$period + $mean - $required + $reached - $launched - $uncertainty}]
          if {$used eq "" || $load_used > $used} {
            set used $load_used
          }
        }
      }
      if {$used eq ""} continue
      if {[dict exists $wires $name]} {
        set used [expr {$used + [dict get $wires $name]}]
      }
      lassign [block_port_share $name $direction] group share
      set margin [dict get $eco_budget_margins $group]
      set left [expr {$share * $period - $used}]
      if {$left >= $margin} continue
      set slack [get_property $pin slack_max]
      set limit [expr {$period - $slack + $left - $margin}]
      if {$direction eq "input"} {
        set_max_delay $limit -to $pin
      } else {
        set_max_delay $limit -through $pin
      }
      lappend over [list [get_full_name $pin] $direction $left]
      incr limits
    }
  }
  puts "eco: $limits block pins over their share less its margin"
  if {$limits} {
    foreach entry $over {
      lassign $entry name direction left
      puts [format "eco: %s %+.1f ps in its share" $name $left]
    }
    repair_timing -setup -setup_margin 0 -skip_buffer_removal
    foreach entry $over {
      lassign $entry name direction left
      puts [format "eco: %s %+.1f ps of the limit after repair" $name [get_property [get_pins $name] slack_max]]
      if {$direction eq "input"} {
        unset_path_exceptions -setup -to [get_pins $name]
      } else {
        unset_path_exceptions -setup -through [get_pins $name]
      }
    }
  }
}
detailed_placement

# Wires of every net whose pins changed or moved are taken out, so that the
# router joins them afresh.
set after [net_pins]
set touched 0
dict for {name places} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "eco: $count buffers named, $touched nets touched"
global_route -end_incremental

# FILL AND ROUTE
# The router joins the touched nets, and a marker that signoff/pending does
# not list stops the stage, with the old final files gone with its database.
set script_dir [file dirname [info script]]

proc route_touched {} {
  global fill_cells reports min_routing_layer max_routing_layer final script_dir
  filler_placement $fill_cells
  global_connect
  check_placement
  file delete $reports/drc.rpt
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  set gate [file join $script_dir .. scripts ci_gate.py]
  if {[catch {exec python3 $gate --router $::env(DESIGN) --pending $::env(PENDING) $reports/drc.rpt 2>@1} verdict]} {
    puts $verdict
    file delete $::env(OUT) $final.odb $final.def $final.v
    exit 1
  }
  puts $verdict
}

proc destroy_touched {before} {
  set block [ord::get_db_block]
  set touched 0
  dict for {name places} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $places} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  return $touched
}

proc slew_violations {} {
  global reports
  report_check_types -max_slew -violators > $reports/slew_round.txt
  set file [open $reports/slew_round.txt]
  set count [regexp -all {VIOLATED} [read $file]]
  close $file
  return $count
}

route_touched
extract_timing_parasitics $platform/rcx_patterns.rules
read_constraints

# SLEW ROUNDS
# The nets that the stage routes are new, and a detour can take one far over
# its estimate (a slew buffer's net among the slice's job FIFO inputs came
# out at 683 ps against 320). Each round repairs the extracted wires and
# routes the nets that it touched again.
set round 0
while {$round < $eco_slew_rounds && [slew_violations] > 0} {
  incr round
  remove_fillers
  set before [net_pins]
  global_route -start_incremental
  repair_design
  detailed_placement
  set touched [destroy_touched $before]
  puts "eco: slew round $round, $touched nets touched"
  global_route -end_incremental
  route_touched
  extract_timing_parasitics $platform/rcx_patterns.rules
  read_constraints
}

write_db $::env(OUT)
file copy -force $::env(OUT) $final.odb
write_def $final.def
set fill_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $fill_cells {
      if {[string match $pattern [$master getName]]} {
        lappend fill_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $fill_masters $final.v

# REPORTS
report_design_area > $reports/area.txt
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_worst_slack -min >> $reports/slack.txt
foreach scene $corners {
  report_checks -scenes $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $reports/hold_paths_$scene.txt
  report_checks -scenes $scene -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
    > $reports/setup_paths_$scene.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
write_clock_report $reports/clock.txt
