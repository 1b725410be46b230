set platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
set mode $::env(MODE)
set corner $::env(CORNER)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set report [open $::env(OUT) w]
puts $report "design mcr_top"
puts $report "mode $mode"
puts $report "corner $corner"

# LIBRARIES
# One corner a session. The macros' typical views stand in at every corner.
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach view $::env(MACRO_LIBS) {
  read_liberty $view
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(MACRO_LEFS) {
  read_lef $view
}

# DESIGN
# The slice's own netlist stands in for each of the four instances, which
# the hierarchy keeps so that each copy takes the slice's wires by its path.
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(SLICE_NETLIST)
link_design -hier mcr_top
set_thread_count $::env(NUM_THREADS)
puts $report "netlists $::env(TOP_NETLIST) $::env(SLICE_NETLIST)"

proc exact {name} {
  string map {[ \\[ ] \\]} $name
}

proc iterm_pin {iterm} {
  get_pins [exact "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Leaf pins on the slice's side of one of its ports, of one direction, as
# database terminals.
proc port_cells {slice pin direction} {
  set net [[[[[ord::get_db_block] findModInst $slice] findModITerm $pin] getChildModBTerm] getModNet]
  set cells {}
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq [string toupper $direction]} {
        lappend cells $iterm
      }
    }
  }
  return $cells
}

# Loads outside the slice on the whole net of a driver inside it, with the
# top's ports that the net reaches.
proc outside_loads {driver slice} {
  set net [$driver getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [string first $slice/ [[$iterm getInst] getName]] == 0} continue
    lappend loads [iterm_pin $iterm]
  }
  foreach bterm [$net getBTerms] {
    lappend loads [get_ports [exact [$bterm getName]]]
  }
  return $loads
}

# Report lines: every message of a step, and its count by code. The layout
# tool's own codes are counted under neutral keys.
proc write_messages {kind text} {
  global report
  set counts [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {\[(WARNING|ERROR) (\S+)\]} $line -> level code]} {
      if {[regexp {^Error} $line]} {
        dict incr counts ERROR
        puts $report "${kind}_message [string trim $line]"
      }
      continue
    }
    set code [message_key $code]
    dict incr counts $code
    if {[dict get $counts $code] <= 20} {
      puts $report "${kind}_message [string trim $line]"
    }
  }
  dict for {code count} $counts {
    puts $report "${kind}_count $code $count"
  }
}

# PARASITICS
sta::redirect_string_begin
set failed [catch {
  read_spef $::env(TOP_SPEF)
  foreach slice $slices {
    read_spef -path $slice $::env(SLICE_SPEF)
  }
} message]
set text [sta::redirect_string_end]
if {$failed} {
  append text "\nError: read_spef: $message"
}
write_messages spef $text
puts $report "spef $::env(TOP_SPEF) $::env(SLICE_SPEF)"

# CONSTRAINTS
# The top's constraints of the mode, with the tree propagated. Its port
# budgets count from the mean arrival at its own registers, but the helper
# that picks the reference register takes every register that the clock
# reaches, so the slices' clock roots are held off while they are read.
set ::clock_tree_built 1
set clock_roots {}
foreach slice $slices {
  foreach iterm [port_cells $slice clk input] {
    lappend clock_roots [get_cells -of_objects [iterm_pin $iterm]]
  }
}
set_disable_timing $clock_roots
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
unset_disable_timing $clock_roots
if {!$failed} {
  # The slice's constraints carry the queue macro's derate for its typical
  # view, and the top's name only the table macro.
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
  # The top's functional constraints end the setup of its scan links at the
  # slices' scan inputs. Those are module pins here, where no path ends, so
  # the same exception passes through them.
  if {$mode eq "func"} {
    set_false_path -setup -through [get_pins u_slice*/scan_in*]
  }
}
set text [sta::redirect_string_end]
if {$failed} {
  append text "\nError: read_sdc: $message"
}
write_messages sdc $text
puts $report "sdc $::env(SDC)"
set period [get_property [get_clocks clk] period]
puts $report "period_ps $period"
set channel [open $::env(SDC)]
set sdc_text [read $channel]
close $channel
if {![regexp {set_clock_uncertainty -setup ([\d.]+)} $sdc_text -> setup_uncertainty]} {
  error "$::env(SDC) sets no setup uncertainty"
}
puts $report "setup_uncertainty_ps $setup_uncertainty"

# ANNOTATION
# A driver without parasitics counts only where its net has a load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set kind ""
set counts [dict create unannotated 0 dangling 0 partial 0]
foreach line [split $text "\n"] {
  set line [string trim $line]
  if {[regexp {^Found \d+ unannotated} $line]} {
    set kind unannotated
  } elseif {[regexp {^Found \d+ partially} $line]} {
    set kind partial
  } elseif {$line ne "" && $kind ne ""} {
    set pin [get_pins -quiet $line]
    set loads 0
    if {[llength $pin]} {
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $other direction] eq "input"} {
          incr loads
        }
      }
    }
    set found [expr {$kind eq "unannotated" && $loads == 0 ? "dangling" : $kind}]
    if {[dict get $counts $found] < 50} {
      puts $report "$found $line"
    }
    dict incr counts $found
  }
}
puts $report "annotation unannotated [dict get $counts unannotated] dangling [dict get $counts dangling] partial [dict get $counts partial]"

# WHOLE DESIGN
proc path_line {ends} {
  if {![llength $ends]} {
    return "none"
  }
  set end [lindex $ends 0]
  format "%.2f %s %s" [get_property $end slack] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}
foreach {check side} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set violations [sta::endpoint_violation_count $side]
  puts $report [format "%s wns_ps %.2f tns_ps %.2f violations %d" $check $worst $total $violations]
  puts $report "${check}_worst [path_line [find_timing_paths -path_delay $side]]"
}

# Every failing endpoint by the level of its start and its end, the top's
# ports counted with the top.
proc level {pin} {
  if {[regexp {^(u_slice\d)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}
foreach {check side} {setup max hold min} {
  set counts [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    dict incr counts "[level [get_property $end startpoint]] [level [get_property $end endpoint]]"
  }
  dict for {levels count} $counts {
    puts $report "misses $check $levels $count"
  }
}

# PATHS BY SLICE
# Inside a slice, into it through its inputs, and out of it through its
# outputs.
foreach slice $slices {
  set cells [get_cells $slice/*]
  set inputs [get_pins $slice/* -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs [get_pins $slice/clk]]
  set outputs [get_pins $slice/* -filter "direction == output"]
  foreach {check side} {setup max hold min} {
    puts $report "paths $slice inside $check [path_line [find_timing_paths -path_delay $side -from $cells -to $cells]]"
    puts $report "paths $slice in $check [path_line [find_timing_paths -path_delay $side -through $inputs -to $cells]]"
    puts $report "paths $slice out $check [path_line [find_timing_paths -path_delay $side -from $cells -through $outputs]]"
  }
}

# CLOCK ARRIVALS
# Rising clock at each register, midway between early and late, as the
# port budgets count it. Macros and clock gates are left out.
proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

set blocks {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock]} {
      lappend blocks [$master getName]
    }
  }
}
set arrivals [dict create top {}]
foreach slice $slices {
  dict set arrivals $slice {}
}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master in $blocks || [string match ICG* $master]} continue
  set group [lindex [split $name /] 0]
  if {$group ni $slices} {
    set group top
  }
  dict lappend arrivals $group [clock_arrival $pin]
}
dict for {group times} $arrivals {
  if {![llength $times]} {
    error "no registers found in $group"
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set means $group $mean
  puts $report [format "clock %s count %d mean_ps %.2f min_ps %.2f max_ps %.2f" $group [llength $times] \
    $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
foreach slice $slices {
  set pins [port_cells $slice clk input]
  set arrival [expr {[tcl::mathop::+ {*}[lmap iterm $pins { clock_arrival [iterm_pin $iterm] }]] / [llength $pins]}]
  puts $report [format "offset %s late_ps %.2f clock_pin_ps %.2f insertion_ps %.2f" $slice \
    [expr {[dict get $means $slice] - [dict get $means top]}] $arrival [expr {[dict get $means $slice] - $arrival}]]
}

# The register that the top's port budgets count from.
if {[info exists ::outside] && [lsearch -exact $::outside -reference_pin] >= 0} {
  set reference [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]
  puts $report [format "top_reference %s arrival_ps %.2f" [get_full_name $reference] [clock_arrival $reference]]
}

# SLICE PORTS
# Time used outside each slice, from the mean clock arrival at its own
# registers. A port is a module pin with no timing node of its own, so an
# input is read at the slice's cells that it drives, and an output at the
# loads outside that its driver in the slice reaches, less the net's delay
# to them. The wire between port and cell counts as outside.
namespace eval budget_file {
  source $::env(BUDGET)
}
array set budget [array get budget_file::budget]
puts $report "budget $::env(BUDGET)"

proc port_group {pin direction} {
  if {[regexp {^scan_} $pin]} {
    return scan
  }
  if {[regexp {^egr_req_} $pin]} {
    return egress_in
  }
  if {[regexp {^egr_(desc|nonempty)} $pin]} {
    return egress_out
  }
  return [expr {$direction eq "input" ? "band_in" : "band_out"}]
}

# Late and early times of a pin, arrival or required, for data launched by
# the rising clock: the latest late time and the earliest early one over
# both edges, and for required times the earliest late one. A side that is
# not timed, as under a false path, is left empty.
proc pin_times {command pin} {
  with_output_to_variable text [list $command -digits 4 $pin]
  set late {}
  set early {}
  if {[regexp {\(clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    foreach time [list $rise_late $fall_late] {
      if {[string is double -strict $time]} {
        lappend late $time
      }
    }
    foreach time [list $rise_early $fall_early] {
      if {[string is double -strict $time]} {
        lappend early $time
      }
    }
  }
  set pick [expr {$command eq "report_required" ? "min" : "max"}]
  list [expr {[llength $late] ? [tcl::mathfunc::$pick {*}$late] : ""}] \
    [expr {[llength $early] ? [tcl::mathfunc::min {*}$early] : ""}]
}

puts $report "port_columns instance pin direction group budget_share cells setup_used_ps setup_share setup_margin_ps hold_used_ps hold_margin_ps"
foreach slice $slices {
  set mean [dict get $means $slice]
  foreach port [get_pins $slice/*] {
    set name [get_full_name $port]
    set pin [string range $name [string length $slice/] end]
    if {$pin eq "clk"} continue
    set direction [get_property $port direction]
    set group [port_group $pin $direction]
    set edge [expr {[string match egress_* $group] ? "egress" : "band"}]
    # Scan ports have budgets of their own in a set that gives them, the
    # input's by mode; otherwise the band's.
    if {$group eq "scan"} {
      set key [expr {$direction eq "input" ? "scan_input_$::env(MODE)" : "scan_output"}]
      set share [expr {[info exists budget($key)] ? $budget($key) : $budget(band_$direction)}]
    } else {
      set share $budget(${edge}_$direction)
    }
    set cells [port_cells $slice $pin $direction]
    set setup_used ""
    set hold_used ""
    foreach iterm $cells {
      set leaf [iterm_pin $iterm]
      if {$direction eq "input"} {
        lassign [pin_times report_arrival $leaf] late early
        if {$late ne ""} {
          set used [expr {$late - $mean}]
          if {$setup_used eq "" || $used > $setup_used} {
            set setup_used $used
          }
        }
        if {$early ne ""} {
          set held [expr {$early - $mean}]
          if {$hold_used eq "" || $held < $hold_used} {
            set hold_used $held
          }
        }
      } else {
        set launched [lindex [pin_times report_arrival $leaf] 0]
        foreach load [outside_loads $iterm $slice] {
          set required [lindex [pin_times report_required $load] 0]
          set reached [lindex [pin_times report_arrival $load] 0]
          if {$launched eq "" || $required eq "" || $reached eq ""} continue
          # The slice's own check charges the clock uncertainty against its
          # whole output path, so the time used outside leaves it out.
          set used [expr {$period + $mean - $required + $reached - $launched - $setup_uncertainty}]
          if {$setup_used eq "" || $used > $setup_used} {
            set setup_used $used
          }
        }
      }
    }
    set line [list $slice $pin $direction $group $share [llength $cells]]
    if {$setup_used eq ""} {
      lappend line - - -
    } else {
      lappend line [format %.2f $setup_used] [format %.4f [expr {$setup_used / $period}]] \
        [format %.2f [expr {$share * $period - $setup_used}]]
    }
    if {$hold_used eq ""} {
      lappend line - -
    } else {
      lappend line [format %.2f $hold_used] [format %.2f [expr {$hold_used - $budget(input_hold_ps)}]]
    }
    puts $report "port [join $line]"
  }
}

puts $report "end"
close $report
