source [file dirname [info script]]/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# FLOP SWAP
# The scan twin has two more pins, which the database refuses to swap in
# place, so each flop is built anew under its own name on the same nets.
set swapped 0
foreach flop [$block getInsts] {
  set master [$flop getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
  set name [$flop getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$flop findITerm $pin] getNet]
  }
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}__scan]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  # The floorplan's regions hold their registers by group, which the new
  # flop joins in place of the old one where the level keeps them.
  set group [$flop getGroup]
  if {$scan_swap_keeps_regions && $group ne "NULL"} {
    $group addInst $scan_flop
  }
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    incr plain
  }
}
puts "scan swap: $swapped flops, $plain sequential cells without a scan twin"
if {$plain > 0} {
  error "$plain sequential cells have no scan twin"
}

# SUPPLIES
# The rebuilt flops come without supply connections.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUT)
