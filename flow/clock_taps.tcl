# CLOCK ARRIVALS
# Arrival of the rising clock at a pin, midway between early and late, in ps.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

proc pin_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

proc mean_arrival {pins scene} {
  set times [lmap pin $pins { clock_arrival $pin $scene }]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# EARLY BRANCHES
# A branch of its own from the clock port, built by the tree builder, for
# clock pins that must lead the registers.
proc build_branch {name pins args} {
  set block [ord::get_db_block]
  set port_net [$block findNet clk]
  # The root stands in the core next to the clock port.
  set pin_box [[lindex [$port_net getBTerms] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  foreach pin $pins {
    lassign [split $pin /] inst_name pin_name
    [[$block findInst $inst_name] findITerm $pin_name] connect $net
  }
  set root [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $args [expr {[lsearch $args -root_buf] + 1}]]] clkroot_$name]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $net
  $root setLocation $x $y
  $root setPlacementStatus PLACED
  clock_tree_synthesis -clk_nets clk_$name {*}$args
  return $root
}

# Buffers put one at a time in front of load_pin until the pins' mean
# arrival at SS comes within half a buffer of target; returns the new cells.
proc pad_clock {load_pin pins target cell name} {
  set cells {}
  set block [ord::get_db_block]
  lassign [split $load_pin /] inst_name pin_name
  set load [[$block findInst $inst_name] findITerm $pin_name]
  lassign [pin_location $load] x y
  estimate_parasitics -placement
  set arrival [mean_arrival $pins SS]
  # A first guess at one buffer's delay at SS, measured from then on.
  set step 16.0
  while {$target - $arrival > $step / 2} {
    set count [llength $cells]
    insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pin] \
      -location [list $x $y] -buffer_name clkpad_${name}_$count -net_name clkpad_${name}_$count
    lappend cells [[[[$load getNet] getFirstOutput] getInst] getName]
    estimate_parasitics -placement
    set before $arrival
    set arrival [mean_arrival $pins SS]
    set step [expr {$arrival - $before}]
    if {[llength $cells] > 60} {
      error "padding $name: 60 buffers leave [format %.1f [expr {$target - $arrival}]] ps to go"
    }
  }
  puts [format "clock pad %s: %d buffers, mean arrival %.1f ps at SS against %.1f" $name [llength $cells] $arrival $target]
  return $cells
}

# Insertion delay of a hardened block at a corner: the mean arrival at its
# registers, as the block's abstract stage measured it beside each timing view.
proc block_insertion {view {scene SS}} {
  set path [file dirname $view]/reports/abstract/clock_$scene.txt
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp "registers $scene count \\d+ mean_ps (\[-\\d.\]+)" $text -> mean]} {
    error "$path gives no mean register arrival at $scene"
  }
  return $mean
}
