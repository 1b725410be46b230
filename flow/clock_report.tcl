# CLOCK REPORT
# Register arrivals at each corner, and how far each macro's (and at the
# top each block's) clock pin leads their mean.
proc write_clock_report {path} {
  global corners early_clock_pins block_clock_masters block_clock_pins
  set block [ord::get_db_block]
  set out [open $path w]
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    lappend registers $pin
  }
  foreach scene $corners {
    set times [lmap pin $registers { clock_arrival $pin $scene }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    puts $out [format "registers %s count %d mean_ps %.1f min_ps %.1f max_ps %.1f spread_ps %.1f" \
      $scene [llength $times] $mean $low $high [expr {$high - $low}]]
    dict set means $scene $mean
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $early_clock_pins $master]} continue
    foreach pin [dict get $early_clock_pins $master] {
      set name "[$inst getName]/$pin"
      set line "early $name"
      foreach scene $corners {
        set arrival [clock_arrival [get_pins $name] $scene]
        append line [format " %s %.1f lead %.1f" $scene $arrival [expr {[dict get $means $scene] - $arrival}]]
      }
      puts $out $line
    }
  }

  # BLOCK OFFSETS
  # How late a block's registers see the clock against these registers: its
  # pin's arrival plus its own insertion, less their mean.
  foreach master $block_clock_masters {
    set view [lsearch -inline $::env(MACRO_LIBS) *${master}_ss.lib]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set line "offset [$inst getName]"
      foreach scene $corners {
        set insertion [block_insertion $view $scene]
        set arrival [clock_arrival [get_pins "[$inst getName]/[dict get $block_clock_pins $master]"] $scene]
        append line [format " %s insertion %.1f late %.1f" $scene $insertion \
          [expr {$arrival + $insertion - [dict get $means $scene]}]]
      }
      puts $out $line
    }
  }
  close $out
}
