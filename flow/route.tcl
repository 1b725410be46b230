set ::clock_tree_built 1
source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_taps.tcl
source [file dirname [info script]]/clock_report.tcl
set block [ord::get_db_block]

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage here, before the
# detailed route.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose

# TIMING REPAIR
estimate_parasitics -global_routing
read_constraints
report_worst_slack -max > $reports/slack_global_route.txt
report_worst_slack -min >> $reports/slack_global_route.txt
global_route -start_incremental
repair_design
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max > $reports/slack_repair.txt
report_tns >> $reports/slack_repair.txt
report_worst_slack -min >> $reports/slack_repair.txt

# ANTENNAS
# The kit's LEF states no antenna rules, so this is expected to find none.
check_antennas -report_file $reports/antenna.txt

# FILL
# Every row is filled before the detailed route, which then routes clear of
# the decaps' metal. Each threshold voltage needs its own fillers, since the
# rows take the implant of the cells beside them.
filler_placement $fill_cells
global_connect
check_placement

# DETAILED ROUTE
proc marker_count {path} {
  set count 0
  if {[file exists $path]} {
    set channel [open $path]
    while {[gets $channel line] >= 0} {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

file delete $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -verbose 1

# The router ends a call by itself once its count falls slowly. A second
# call, bounded in time, goes on from where the first stopped.
set markers [marker_count $reports/drc.rpt]
puts "detailed route: $markers markers after the first call"
if {$markers > 0 && $route_extra_seconds > 0} {
  detailed_route_bounded $route_extra_seconds -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  puts "detailed route: [marker_count $reports/drc.rpt] markers after the second call"
}

# MARKER CHECK
# A marker that signoff/pending does not list stops the stage, and the old
# database goes too, so that no later stage or check reads a layout that
# this flow no longer makes.
set gate [file join [file dirname [info script]] .. scripts ci_gate.py]
if {[catch {exec python3 $gate --router $::env(DESIGN) --pending $::env(PENDING) $reports/drc.rpt 2>@1} verdict]} {
  puts $verdict
  file delete $::env(OUT)
  exit 1
}
puts $verdict

# DATABASE
# The ECO stage writes the final database, DEF and netlist.
write_db $::env(OUT)

# REPORTS
extract_timing_parasitics $platform/rcx_patterns.rules
read_constraints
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
