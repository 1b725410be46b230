# Views are written without the ports' driving cells, which would otherwise
# count into every arc of the model.
set port_drivers 0
set clock_tree_built 1
source [file dirname [info script]]/load.tcl

# The routed slice is extracted, so the views carry its real clock tree.
extract_timing_parasitics $platform/rcx_patterns.rules
set view [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
}
write_timing_model -library_name mcr_slice_$view -cell_name mcr_slice [file rootname $::env(OUT)]_$view.lib

# INSERTION
# The top leads each slice clock pin by this mean register arrival. It is
# taken here, without the clock port's driver, since the top's tree drives
# the pin and the driver in the slice's constraints added 20 ps at SS.
set_propagated_clock [all_clocks]
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set master [[[ord::get_db_block] findInst [get_full_name [$pin instance]]] getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]]} continue
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [expr {($early + $late) / 2.0}]
}
set out [open $reports/clock_$corner.txt w]
puts $out [format "registers %s count %d mean_ps %.1f min_ps %.1f max_ps %.1f" $corner [llength $arrivals] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
close $out

# PORT WIRES
# The wire between each port and the slice's cells on it, at this corner.
# Flat timing counts it into the time used outside the slice, which the top
# reads from the view without it.
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set times {}
  foreach {edge time} [regexp -all -inline {[rf] [-\d.]+:([-\d.]+)} $text] {
    if {[string is double -strict $time]} {
      lappend times $time
    }
  }
  expr {[llength $times] ? [tcl::mathfunc::max {*}$times] : ""}
}
set out [open $reports/port_wires_$corner.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set name [$bterm getName]
  set port [lindex [get_ports [list $name]] 0]
  set port_time [late_arrival $port]
  if {$port_time eq ""} continue
  set wire ""
  foreach iterm [$net getITerms] {
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
      set time [late_arrival $pin]
      if {$time ne ""} {
        set delay [expr {$time - $port_time}]
      }
    } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
      set time [late_arrival $pin]
      if {$time ne ""} {
        set delay [expr {$port_time - $time}]
      }
    } else {
      continue
    }
    if {$time ne "" && ($wire eq "" || $delay > $wire)} {
      set wire $delay
    }
  }
  if {$wire ne ""} {
    puts $out [format "port %s wire_ps %.2f" $name $wire]
  }
}
close $out
