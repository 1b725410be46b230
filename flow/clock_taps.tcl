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

# BLOCK CLOCK OFFSET
proc register_clock_pins {} {
  set block [ord::get_db_block]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    lappend registers $pin
  }
  return $registers
}
# The pad in front of a clock input (a block's pin or a pad's input): its
# driver, or the first pad behind tree buffers that drive nothing else, which
# the tree builder may put between the pads and the pin. NULL where there is
# none.
proc block_pad {input} {
  set net [$input getNet]
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    if {[string match clkpad_* [$driver getName]]} {
      return $driver
    }
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    set driver_input [$driver findITerm A]
    if {[llength $loads] != 1 || $driver_input eq "NULL"} break
    set net [$driver_input getNet]
  }
  return NULL
}
proc block_offset {inst registers scene} {
  global block_clock_pins
  set master [[$inst getMaster] getName]
  set view [lsearch -inline $::env(MACRO_LIBS) *${master}_ss.lib]
  set pin [get_pins "[$inst getName]/[dict get $block_clock_pins $master]"]
  expr {[clock_arrival $pin $scene] + [block_insertion $view $scene] - [mean_arrival $registers $scene]}
}
proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
# Takes a pad out and joins its loads to the net before it; returns the
# loads' names. A load may be the next pad, which is held with dont_touch
# and is let go only while it is moved.
proc remove_pad {pad} {
  set in_net [[$pad findITerm A] getNet]
  set out_net [[$pad findITerm Y] getNet]
  set loads {}
  foreach load [$out_net getITerms] {
    if {![$load isInputSignal]} continue
    lappend loads [iterm_name $load]
    set held [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $in_net
    [$load getInst] setDoNotTouch $held
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $out_net
  return $loads
}
# Puts a new pad of the given cell in front of the named loads.
proc insert_pad {loads cell} {
  set block [ord::get_db_block]
  lassign [split [lindex $loads 0] /] inst_name pin_name
  lassign [pin_location [[$block findInst $inst_name] findITerm $pin_name]] x y
  set count 0
  while {[$block findInst clkpad_offset_$count] ne "NULL"} {
    incr count
  }
  set name clkpad_offset_$count
  set held {}
  foreach load $loads {
    set load_inst [$block findInst [lindex [split $load /] 0]]
    if {[$load_inst isDoNotTouch]} {
      lappend held $load_inst
      $load_inst setDoNotTouch 0
    }
  }
  insert_buffer -buffer_cell $cell -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name $name -net_name $name
  foreach load_inst $held {
    $load_inst setDoNotTouch 1
  }
  set pad [$block findInst $name]
  if {$pad eq "NULL"} {
    set pad [[[[$block findInst $inst_name] findITerm $pin_name] getNet] getFirstOutput]
    set pad [$pad getInst]
  }
  $pad setDoNotTouch 1
  return $pad
}
proc window_distance {offset lowest highest} {
  expr {abs($offset - ($lowest + $highest) / 2.0)}
}

# Brings a block's registers into a window against the top's registers at
# SS by the pads in front of its clock pin, nearest first. Every size of a
# pad is tried, and taking it out, and the one nearest the window's middle is
# kept. A pad's delay does not grow steadily with its size, and one step can
# jump the window, so a pad that leaves the block outside it is kept at its
# best and the pad behind it is tried next.
proc move_block_offset {inst registers lowest highest} {
  global block_clock_pins block_pad_sizes
  set master [[$inst getMaster] getName]
  set pin [$inst findITerm [dict get $block_clock_pins $master]]
  set offset [block_offset $inst $registers SS]
  set start $offset
  set input $pin
  set tried 0
  while {$offset < $lowest || $offset > $highest} {
    if {[incr tried] > 4} {
      error "block offset: 4 pads leave [$inst getName]'s registers at [format %+.1f $offset] ps at SS"
    }
    set pad [block_pad $input]
    if {$pad eq "NULL"} {
      if {$offset > $highest} {
        error "block offset: [$inst getName] has no pad left in front of its clock pin, at [format %+.1f $offset] ps"
      }
      set pad [insert_pad [list [iterm_name $input]] [lindex $block_pad_sizes 0]]
    }

    # Each size, then the pad taken out.
    set best_cell [[$pad getMaster] getName]
    set best [block_offset $inst $registers SS]
    set pad_name [$pad getName]
    $pad setDoNotTouch 0
    foreach cell $block_pad_sizes {
      replace_cell [get_cells $pad_name] $cell
      set trial [block_offset $inst $registers SS]
      if {[window_distance $trial $lowest $highest] < [window_distance $best $lowest $highest]} {
        set best $trial
        set best_cell $cell
      }
    }
    replace_cell [get_cells $pad_name] $best_cell
    set loads [remove_pad $pad]
    set trial [block_offset $inst $registers SS]
    if {[window_distance $trial $lowest $highest] < [window_distance $best $lowest $highest]} {
      set offset $trial
      puts [format "block offset: %s pad %s out, %+.1f ps" [$inst getName] $pad_name $offset]
      continue
    }
    set pad [insert_pad $loads $best_cell]
    set offset [block_offset $inst $registers SS]
    puts [format "block offset: %s pad %s as %s, %+.1f ps" [$inst getName] [$pad getName] $best_cell $offset]
    set input [$pad findITerm A]
  }
  puts [format "block offset: %s registers %+.1f ps against the top's at SS, %+.1f after %d pads, %+.1f at FF" \
    [$inst getName] $start $offset $tried [block_offset $inst $registers FF]]
}
