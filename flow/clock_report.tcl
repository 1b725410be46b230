# CLOCK REPORT
# Register arrivals at each corner, and how far each macro's (and at the
# top each block's) clock pin leads their mean.
proc write_clock_report {path} {
  global corners early_clock_pins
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
  close $out
}
