set platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
set mode $::env(MODE)
set report [open $::env(OUT) w]
puts $report "design $::env(DESIGN)"
puts $report "mode $mode"
puts $report "input $::env(IN)"

# A routed database is timed with its clock tree and extracted wires, at the
# corner given, and may also have its wiring checked.
set routed [expr {[info exists ::env(STAGE)] && $::env(STAGE) eq "routed"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
puts $report "stage [expr {$routed ? "routed" : "placed"}]"

# LIBRARIES
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach view $::env(MACRO_LIBS) {
  read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $view]
}
puts $report "corner $corner"

# DESIGN
if {[file extension $::env(IN)] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view $::env(MACRO_LEFS) {
    read_lef $view
  }
  read_def $::env(IN)
} else {
  read_db $::env(IN)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every message of the SDC reading goes to the report, so that a constraint
# that matches nothing fails the gate instead of scrolling by in the log.
proc report_lines {kind text} {
  global report
  set count 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    # Notes of the parasitics estimate can land in a redirected report.
    if {$line eq "" || [string match {\[INFO *} $line]} continue
    puts $report "$kind $line"
    incr count
  }
  return $count
}

# PARASITICS
# The wires come before the constraints, since the port budgets count from
# the register nearest the mean clock arrival as the constraints find it.
source $platform/setRC.tcl
if {$routed} {
  extract_timing_parasitics $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}

# CONSTRAINTS
if {$routed} {
  set ::clock_tree_built 1
}
sta::redirect_string_begin
set failed [catch {read_sdc $::env(SDC)} message]
set text [sta::redirect_string_end]
if {$failed} {
  append text "\n\[ERROR\] read_sdc: $message"
}
set count 0
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
    puts $report "sdc_message [string trim $line]"
    incr count
  }
}
puts $report "sdc_messages $count"

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -unconstrained_endpoints -verbose
set text [sta::redirect_string_end]
puts $report "unconstrained_report_lines [report_lines unconstrained $text]"

# LEGAL PLACEMENT
sta::redirect_string_begin
set failed [catch {check_placement -verbose} message]
set text [sta::redirect_string_end]
if {$failed} {
  append text "\n$message"
}
puts $report "placement_report_lines [report_lines placement $text]"

# MACROS
# A macro must be placed and fixed, lie inside the die on the manufacturing
# grid, and overlap no other macro.
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
if {$grid < 1} {
  set grid 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_errors 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts $report "macro_error $name not placed"
    incr macro_errors
    continue
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    puts $report "macro_error $name outside the die"
    incr macro_errors
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    puts $report "macro_error $name origin [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] off the manufacturing grid"
    incr macro_errors
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      puts $report "macro_error [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      incr macro_errors
    }
  }
}
puts $report "macros [llength $macros] errors $macro_errors"

# SUPPLY PINS
set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 50} {
        puts $report "unconnected_supply [$inst getName] [[$iterm getMTerm] getName]"
      }
      incr unconnected
    }
  }
}
puts $report "supply_pins $supply_pins unconnected $unconnected"

# SETUP SLACK
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set total [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set violations [sta::endpoint_violation_count max]
puts $report [format "setup_slack_ps %.2f tns_ps %.2f violations %d" $worst $total $violations]

# HOLD SLACK
if {$routed} {
  set worst [expr {[sta::worst_slack_cmd min] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd min] * 1e12}]
  set violations [sta::endpoint_violation_count min]
  puts $report [format "hold_slack_ps %.2f tns_ps %.2f violations %d" $worst $total $violations]
}

# WIRING
# A signal net with two pins or more and no wire is unrouted. The router's
# own check counts what breaks its rules, by rule and layer.
if {[info exists ::env(ROUTING_CHECKS)] && $::env(ROUTING_CHECKS)} {
  set unrouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] ne "NULL"} continue
    if {$unrouted < 50} {
      puts $report "unrouted [$net getName]"
    }
    incr unrouted
  }
  puts $report "unrouted_nets $unrouted"

  # The routing stages read their markers with the same script, which
  # fails on a missing report or a marker without its layer.
  set markers [file rootname $::env(OUT)]_drc.rpt
  file delete $markers
  write_route_markers $markers
  set gate [file join [file dirname [info script]] .. scripts ci_gate.py]
  puts $report [exec python3 $gate --router $::env(DESIGN) --count $markers]
}

puts $report "end"
close $report
