# Placement times the macros' checks as their view gives them.
set macro_checks_derated 0

source [file dirname [info script]]/load.tcl

# DESIGN REPAIR
# scan_en is held by case analysis in the functional constraints, so its net
# is buffered only on request.
estimate_parasitics -placement
repair_design_all_ports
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
report_checks -path_delay max -group_path_count 200 -format end > $reports/setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt

# Utilization counts cells and taps over the rows, which the taps cut around
# the macros and their halos.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
set counts [dict create cells 0 taps 0 flops 0 clock_gates 0 slvt 0 buffers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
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
puts $out [format "cell_area_um2 %.0f" $cell_area]
puts $out [format "row_area_um2 %.0f" $row_area]
puts $out [format "utilization %.3f" [expr {$cell_area / $row_area}]]
close $out

# SUPPLIES
# Repair buffers and tie cells join the supply nets here.
global_connect

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def

# CONGESTION
# A global route after the database is written, only for its report, so the
# routing stage starts from the placement alone.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt
