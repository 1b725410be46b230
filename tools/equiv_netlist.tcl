source [file dirname [info script]]/../flow/settings_$::env(LEVEL).tcl
read_db $::env(IN)
set block [ord::get_db_block]
set taps [list $tap_master]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $fill_cells {
      if {[string match $pattern [$master getName]]} {
        lappend taps [$master getName]
      }
    }
  }
}

# The whole netlist of the routed database, kept beside the proof.
write_verilog -remove_cells $taps $::env(FULL)

# SCAN PATHS OFF
# With scan_en held at 0 the chains are invisible, but their ends are not.
# A chain that ends at a port loses the port, as the reference does. A chain
# that ends at a box pin gets that pin back on its RTL net, the scan_in port
# of the same chain, since box pins are compared.
lassign $scan_tail kind name
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$kind eq "port"} {
    odb::dbBTerm_destroy [$block findBTerm "$name\[$chain\]"]
  } else {
    set iterm [[$block findInst [lindex $name 0]] findITerm "[lindex $name 1]\[$chain\]"]
    $iterm disconnect
    $iterm connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  }
}
write_verilog -remove_cells $taps $::env(OUT)
