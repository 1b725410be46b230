set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_taps.tcl
source flow/clock_report.tcl
source [file dirname [info script]]/metal.tcl

# TIMING BEFORE
extract_timing_parasitics $platform/rcx_patterns.rules
read_constraints
report_worst_slack -max > $reports/slack_before.txt
report_worst_slack -min >> $reports/slack_before.txt

start_changes

# VOID REGISTER WRITES
# A register write to targets 5 to 7 is counted as an unknown opcode. The
# drop counts decode the known opcodes in an OR gate that serves them alone,
# and its register-write term is the net that it shares with the issue
# register's D gate. That term is masked there by the target's D (bits 58:56)
# above 4, so the issue register and everything else see the write as before.
set write_flop [register u_decoder.issue_reg_write_q]
set write_gate [driver [pin_net $write_flop D]]
set drop_cone {}
set frontier [lmap flop [concat [lmap bit {0 1} { register "u_decoder.drop_packets_q\[$bit\]" }] \
  [lmap bit {0 1 2} { register "u_decoder.drop_beats_q\[$bit\]" }]] { pin_net $flop D }]
for {set depth 0} {$depth < 8} {incr depth} {
  set next {}
  foreach net $frontier {
    set inst [driver $net]
    if {[[$inst getMaster] isSequential] || $inst in $drop_cone} continue
    lappend drop_cone $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend next [$iterm getNet]
      }
    }
  }
  set frontier $next
}
set terms {}
foreach iterm [$write_gate getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {$inst eq $write_gate || $inst ni $drop_cone || ![string match OR* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap pin [$inst getITerms] { if {[$pin isOutputSignal]} { $pin getNet } else continue }] 0]
    set outside [lmap pin [$output getITerms] { if {[$pin isInputSignal] && [$pin getInst] ni $drop_cone} { set pin } else continue }]
    if {$outside eq ""} {
      lappend terms [list $load $net]
    }
  }
}
if {[llength $terms] != 1} {
  error "metal: [llength $terms] OR gates of the drop counts share a net with the issue register's D gate"
}
lassign [lindex $terms 0] term_pin reg_write
lassign [lmap bit {0 1 2} { pin_net [register "u_decoder.issue_target_q\[$bit\]"] D }] target_0 target_1 target_2

set void_target_n [gate decoder oai21 metal_void_target_n [dict create A1 $target_1 A2 $target_0 B $target_2]]
set known_write_n [gate decoder nand2 metal_known_write_n [dict create A $reg_write B $void_target_n]]
set known_write [gate decoder inv metal_known_write [dict create A $known_write_n]]
lappend record [format "%-28s %-30s %s from %s" [$known_write getName] [[$term_pin getInst] getName] \
  [[$term_pin getMTerm] getName] [$reg_write getName]]
attach [$term_pin getInst] [[$term_pin getMTerm] getName] $known_write

# CONFIG REVISION
# Bit 24 of the response records' write data also rises for a top read of
# CONFIG: read_q and mapped_q with address_q at 8. The records' data gates
# share one net for that bit, found as the only input common to all four.
set read_n [pin_net [register u_top_regs.read_q] QN]
set mapped_n [pin_net [register u_top_regs.mapped_q] QN]
lassign [lmap bit {0 1 2 3} { pin_net [register "u_top_regs.address_q\[$bit\]"] QN }] a0_n a1_n a2_n a3_n

set common {}
set record_gates {}
foreach entry {0 1 2 3} {
  set gate_inst [driver [pin_net [register "u_rsp_fifo.record_q\[$entry\]\[24\]"] D]]
  lappend record_gates $gate_inst
  set inputs [lsort -unique [lmap iterm [$gate_inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    [$iterm getNet] getName
  }]]
  set common [expr {$entry == 0 ? $inputs : [lmap name $common { if {$name in $inputs} { set name } else continue }]}]
}
if {[llength $common] != 1} {
  error "metal: the records' bit 24 gates share [llength $common] nets ($common)"
}
set write_data [$block findNet [lindex $common 0]]
set data_loads {}
foreach iterm [$write_data getITerms] {
  if {[$iterm isInputSignal]} {
    if {[$iterm getInst] ni $record_gates} {
      error "metal: [$write_data getName] also reaches [[$iterm getInst] getName]"
    }
    lappend data_loads $iterm
  }
}

set config_read [gate regs nor2 metal_config_read [dict create A $read_n B $mapped_n]]
set low_pair_n [gate regs nand2 metal_config_21_n [dict create A $a2_n B $a1_n]]
set a3 [gate regs inv metal_config_address_3 [dict create A $a3_n]]
set high_pair_n [gate regs nand2 metal_config_30_n [dict create A $a0_n B $a3]]
set config_address [gate regs nor2 metal_config_address [dict create A $low_pair_n B $high_pair_n]]
set revised [gate regs mux metal_write_data_24 [dict create A1 $config_read A2 $config_address B1 $write_data B2 high]]
foreach iterm $data_loads {
  set inst [$iterm getInst]
  set pin [[$iterm getMTerm] getName]
  lappend record [format "%-28s %-30s %s from %s" [$revised getName] [$inst getName] $pin [$write_data getName]]
  attach $inst $pin $revised
}

set names [route_changes]
write_record $names
write_results
