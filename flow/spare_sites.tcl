source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# UNITS
set units {}
set table [open [file dirname [info script]]/spares_$::env(LEVEL).txt]
foreach line [split [read $table] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  set fields [regexp -all -inline {\S+} $line]
  lappend units [list [lindex $fields 0] [lindex $fields 1] [lrange $fields 2 end]]
}
close $table

# TRIAL PLACEMENT
# The next stage's global placement, run on the database before spares,
# shows where each unit's registers settle. The placer sizes and buffers the
# netlist as it goes, so this session only writes the sites, and the spares
# stage starts again from the same database.
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend movable [$inst getName]
  }
}
if {$place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

set register_places [dict create]
foreach name $movable {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set plain [string map {\\ {}} $name]
  foreach unit $units {
    lassign $unit unit_name clusters patterns
    foreach pattern $patterns {
      if {[regexp $pattern $plain]} {
        lassign [$inst getLocation] x y
        dict lappend register_places $unit_name [list $x $y]
        break
      }
    }
  }
}

# CLUSTER SITES
# A unit with several clusters is cut into equal groups along its longer
# spread, and each cluster goes to its group's median.
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set targets {}
foreach unit $units {
  lassign $unit unit_name clusters patterns
  if {![dict exists $register_places $unit_name]} {
    error "spare unit $unit_name: no register matches $patterns"
  }
  set places [dict get $register_places $unit_name]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
  set places [lsort -integer -index $axis $places]
  set count [llength $places]
  for {set index 0} {$index < $clusters} {incr index} {
    set group [lrange $places [expr {$index * $count / $clusters}] [expr {($index + 1) * $count / $clusters - 1}]]
    lappend targets [list ${unit_name}_$index \
      [median [lmap place $group {lindex $place 0}]] [median [lmap place $group {lindex $place 1}]] \
      [llength $group]]
  }
}

# GRID
# The rest of the rows get a cluster at every grid point about the core's
# centre, away from the units' clusters.
lassign $spare_grid step_x step_y clearance
set core [$block getCoreArea]
set rows [$block getRows]
set step_x [expr {round($step_x * $dbu)}]
set step_y [expr {round($step_y * $dbu)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set first_x [expr {$centre_x - (($centre_x - [$core xMin]) / $step_x) * $step_x}]
set first_y [expr {$centre_y - (($centre_y - [$core yMin]) / $step_y) * $step_y}]
set grid_index 0
for {set y $first_y} {$y < [$core yMax]} {incr y $step_y} {
  for {set x $first_x} {$x < [$core xMax]} {incr x $step_x} {
    set near 0
    foreach target $targets {
      if {abs($x - [lindex $target 1]) + abs($y - [lindex $target 2]) < $clearance * $dbu} {
        set near 1
        break
      }
    }
    if {$near} continue
    set in_row 0
    foreach row $rows {
      set box [$row getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set in_row 1
        break
      }
    }
    if {!$in_row} continue
    lappend targets [list grid_$grid_index $x $y 0]
    incr grid_index
  }
}

set out [open $::env(OUT) w]
foreach target $targets {
  puts $out $target
}
close $out
