source [file dirname [info script]]/load.tcl

# DESIGN REPAIR
# scan_en is held by case analysis in the functional constraints, so its net
# is buffered only on request.
estimate_parasitics -placement
repair_design -case_ports
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
set reports $::env(REPORTS)
report_design_area > $reports/area.txt
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_worst_slack -min >> $reports/slack.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

set block [ord::get_db_block]
set counts [dict create cells 0 taps 0 flops 0 clock_gates 0 slvt 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match SDFH* $name]} { dict incr counts flops }
  if {[string match ICG* $name]} { dict incr counts clock_gates }
  if {[string match *_SL $name]} { dict incr counts slvt }
  if {[regexp {^(BUF|HB)} $name]} { dict incr counts buffers }
}
set out [open $reports/cells.txt w]
dict for {key value} $counts {
  puts $out "$key $value"
}
puts $out [format "slvt_share %.3f" [expr {double([dict get $counts slvt]) / [dict get $counts cells]}]]
close $out

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
