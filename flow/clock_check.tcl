set platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
set corner $::env(CORNER)
source [file dirname [info script]]/settings_$::env(LEVEL).tcl
source [file dirname [info script]]/clock_taps.tcl

set report [open $::env(OUT) w]
puts $report "design $::env(DESIGN)"
puts $report "level $::env(LEVEL)"
puts $report "mode $::env(MODE)"
puts $report "corner $corner"
puts $report "input $::env(IN)"

# LIBRARIES
# One corner a session, named as a scene so that arrivals can be asked for
# by corner. A hardened block's view of the same corner stands beside its
# SS view; the macros' typical views serve at every corner.
define_corners $corner
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach view $::env(MACRO_LIBS) {
  read_liberty -corner $corner [string map [list _ss.lib _[string tolower $corner].lib] $view]
}

# DESIGN
# The constraints' clock path limit is noted on its way to the timer, which
# does not write it back out.
read_db $::env(IN)
set block [ord::get_db_block]
set ::clock_tree_built 1
set ::clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    lappend ::clock_path_limits [lsearch -inline -not -glob $args -*]
  }
  uplevel 1 [list sdc_set_max_transition {*}$args]
}
read_sdc $::env(SDC)
rename set_max_transition {}
rename sdc_set_max_transition set_max_transition
set limit none
if {[llength $::clock_path_limits] > 0} {
  set limit [format %.2f [tcl::mathfunc::min {*}$::clock_path_limits]]
}
puts $report "clock_path_limit_ps $limit"

source $platform/setRC.tcl
extract_timing_parasitics $platform/rcx_patterns.rules
set_thread_count $::env(NUM_THREADS)

# CLOCK NETWORK
# Walked from the clock port through buffers, inverters and clock gates.
# Every other load on the way is a sink.
proc tree_cell {master} {
  regexp {^(BUF|HB|CKBUF|INV|CKINV|ICG)} [$master getName]
}

set port [$block findBTerm clk]
set nets [list [$port getNet]]
set seen [dict create]
set kinds [dict create clk port]
set masters [dict create]
set sinks {}
for {set index 0} {$index < [llength $nets]} {incr index} {
  set net [lindex $nets $index]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {[$master isBlock]} {
      dict set kinds $name [expr {[$master getName] in $block_clock_masters ? "block" : "macro"}]
      dict set masters $name [$master getName]
      lappend sinks $name
    } elseif {[tree_cell $master]} {
      set gate [string match ICG* [$master getName]]
      dict set kinds $name [expr {$gate ? "gate_in" : "tree_in"}]
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        dict set kinds "[$inst getName]/[[$output getMTerm] getName]" [expr {$gate ? "gate_out" : "tree_out"}]
        lappend nets [$output getNet]
      }
    } else {
      dict set kinds $name register
      lappend sinks $name
    }
  }
}

# SLEWS
# The timer's own slew check of each clock net gives the slew and the limit
# of every pin on it, drivers and loads alike.
set checked [dict create]
dict for {name _} $seen {
  with_output_to_variable text \
    [list report_check_types -max_slew -verbose -digits 2 -net $name -max_count 100000]
  set pin ""
  set pin_limit ""
  foreach line [split $text "\n"] {
    if {[regexp {^Pin (\S+)} $line -> pin]} {
      set pin [string map {\\ ""} $pin]
      continue
    }
    if {[regexp {^max slew\s+([-\d.]+)} $line -> pin_limit]} continue
    if {$pin ne "" && [regexp {^slew\s+([-\d.]+)} $line -> slew]} {
      dict set checked $pin [list $slew $pin_limit]
      set pin ""
    }
  }
}

set missing 0
dict for {name kind} $kinds {
  set plain [string map {\\ ""} $name]
  if {[dict exists $checked $plain]} {
    lassign [dict get $checked $plain] slew pin_limit
  } else {
    # A pin that the slew check passes over keeps its slew, without a limit.
    set slew [format %.2f [get_property [get_pins $name] slew_max]]
    set pin_limit none
    incr missing
  }
  puts $report "pin $plain kind $kind slew_ps $slew limit_ps $pin_limit"
}
puts $report "pins [dict size $kinds] without_limit $missing nets [dict size $seen]"

# INSERTION
# Arrival at the registers, and how far each early clock pin (macros, and
# at the top the slices) leads their mean.
set times {}
foreach name $sinks {
  if {[dict get $kinds $name] ne "register"} continue
  lappend times [clock_arrival [get_pins $name] $corner]
}
if {[llength $times] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts $report [format "registers count %d min_ps %.1f mean_ps %.1f max_ps %.1f skew_ps %.1f" \
    [llength $times] $low $mean $high [expr {$high - $low}]]
  foreach name $sinks {
    if {![dict exists $masters $name]} continue
    set arrival [clock_arrival [get_pins $name] $corner]
    puts $report [format "early %s kind %s master %s arrival_ps %.1f lead_ps %.1f" [string map {\\ ""} $name] \
      [dict get $kinds $name] [dict get $masters $name] $arrival [expr {$mean - $arrival}]]
  }
} else {
  puts $report "registers count 0"
}

puts $report "end"
close $report
