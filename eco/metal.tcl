set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# REGISTERS
# Flops by their RTL name, without the escapes and the suffix that synthesis
# adds (u_regs.reg_rdata\[24\]$_DFF_P_ is u_regs.reg_rdata[24]).
set registers [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  dict set registers [regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}] $inst
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "metal: no register $name"
  }
  return [dict get $::registers $name]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "metal: [$inst getName]/$pin is on no net"
  }
  return $net
}

# Gate driving a net, and the gate driving each register's D.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "metal: net [$net getName] has no driving cell"
}

# SPARES
# Every spare gate, with its cluster and kind.
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_*__* $name]} continue
  set cluster [string range $name 0 [expr {[string first __ $name] - 1}]]
  set label [string range $name [expr {[string first __ $name] + 2}] end]
  set unit [regsub {^spare_(.*)_[0-9]+$} $cluster {\1}]
  set kind [regsub {_[0-9]+$} $label {}]
  lappend spares [list $inst $cluster $unit $kind]
}
set used_spares {}

proc cluster_centre {cluster} {
  set xs {}
  set ys {}
  foreach entry $::spares {
    if {[lindex $entry 1] ne $cluster} continue
    set box [[lindex $entry 0] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$xs eq ""} {
    error "metal: no spare cluster $cluster"
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# The unused spare of a kind nearest the unit's own cluster. A spare counts
# as unused only if its output is open and its inputs sit on its ties.
proc spare {unit kind} {
  lassign [cluster_centre spare_${unit}_0] unit_x unit_y
  set best {}
  set best_distance {}
  foreach entry $::spares {
    lassign $entry inst cluster - spare_kind
    if {$spare_kind ne $kind || $inst in $::used_spares} continue
    lassign [cluster_centre $cluster] x y
    set distance [expr {abs($x - $unit_x) + abs($y - $unit_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $inst $cluster]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "metal: no unused $kind spare left"
  }
  lassign $best inst cluster
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        error "metal: spare [$inst getName] already drives a net"
      }
    } elseif {$net eq "NULL" || [$net getName] ni [list ${cluster}__high ${cluster}__low]} {
      error "metal: spare [$inst getName] has an input off its ties"
    }
  }
  lappend ::used_spares $inst
  return [list $inst $cluster [expr {$best_distance / double($::dbu)}]]
}

# EDITS
proc start_changes {} {
  global min_routing_layer min_clock_routing_layer max_routing_layer routing_adjustments
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_routing_layer-$max_routing_layer
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}

# Nets whose pins change lose their wires before the incremental route.
set changed_nets {}
set record {}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old eq $net} return
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::changed_nets $old
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend ::changed_nets $net
}

# A spare of the given kind drives a new net from the listed inputs; high and
# low name the spare's own ties. Every input pin must be listed.
proc gate {unit kind output inputs} {
  lassign [spare $unit $kind] inst cluster distance
  $inst setDoNotTouch 0
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {[lsort $pins] ne [lsort [dict keys $inputs]]} {
    error "metal: $output lists pins [dict keys $inputs], [$inst getName] has $pins"
  }
  set connections {}
  dict for {pin source} $inputs {
    switch -- $source {
      high { set net [$::block findNet ${cluster}__high] }
      low { set net [$::block findNet ${cluster}__low] }
      default { set net $source }
    }
    attach $inst $pin $net
    lappend connections "$pin=[$net getName]"
  }
  set net [odb::dbNet_create $::block $output]
  attach $inst Y $net
  $inst setDoNotTouch 1
  lappend ::record [format "%-28s %-30s %-16s %6.1f  %s" $output [$inst getName] \
    [[$inst getMaster] getName] $distance [join $connections " "]]
  return $net
}

# Moves a register's D onto a new net.
proc drive_register {inst net} {
  lappend ::record [format "%-28s %-30s D from %s" [$net getName] [$inst getName] [[pin_net $inst D] getName]]
  attach $inst D $net
}

# ROUTE
# Only the changed nets lose their wires. Cells, fill and the rest of the
# wiring stay, and the router joins the changed nets afresh.
proc route_changes {} {
  global block reports min_routing_layer max_routing_layer
  set names [lsort -unique [lmap net $::changed_nets { $net getName }]]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
  return $names
}

# RECORD
proc write_record {names} {
  global reports
  set file [open $reports/change.txt w]
  puts $file [format "%-28s %-30s %-16s %6s  %s" net spare cell "um" inputs]
  foreach line $::record {
    puts $file $line
  }
  puts $file "\nnets changed: [llength $names]"
  foreach name $names {
    puts $file "  $name"
  }
  close $file
}

# RESULTS
# The database, DEF and netlist beside the stage's own, then the slack of
# each corner and every path through the new nets.
proc write_results {} {
  global block reports platform fill_cells corners
  set final [file dirname $::env(OUT)]/final
  write_db $::env(OUT)
  file copy -force $::env(OUT) $final.odb
  write_def $final.def
  set fill_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $fill_cells {
        if {[string match $pattern [$master getName]]} {
          lappend fill_masters [$master getName]
        }
      }
    }
  }
  write_verilog -remove_cells $fill_masters $final.v

  extract_timing_parasitics $platform/rcx_patterns.rules
  read_constraints
  report_worst_slack -max > $reports/slack.txt
  report_worst_slack -min >> $reports/slack.txt
  set new_nets [get_nets metal_*]
  foreach scene $corners {
    report_checks -scenes $scene -path_delay max -through $new_nets -group_path_count 20 -fields {slew cap} \
      > $reports/paths_max_$scene.txt
    report_checks -scenes $scene -path_delay min -through $new_nets -group_path_count 20 -fields {slew cap} \
      > $reports/paths_min_$scene.txt
  }
}
