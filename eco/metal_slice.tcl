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

# CONFIG REVISION
# Bit 24 of the read data register also rises for a read of CONFIG (address
# 0x08). The address register's inverted outputs give the decode.
set read_data [register {u_regs.reg_rdata[24]}]
set address {}
foreach bit {0 1 2 3 4 5 6 7} {
  lappend address [pin_net [register "u_regs.access_addr\[$bit\]"] QN]
}
lassign $address a0_n a1_n a2_n a3_n a4_n a5_n a6_n a7_n

set high_pair_n [gate regs nand2 metal_address_76_n [dict create A $a7_n B $a6_n]]
set mid_pair_n [gate regs nand2 metal_address_54_n [dict create A $a5_n B $a4_n]]
set high_zero [gate regs nor2 metal_address_7654_zero [dict create A $high_pair_n B $mid_pair_n]]
set low_pair_n [gate regs aoi21 metal_address_21_n [dict create A1 $a2_n A2 $a1_n B low]]
set a3 [gate regs inv metal_address_3 [dict create A $a3_n]]
set low_pair [gate regs oai21 metal_address_30_n [dict create A1 $a0_n A2 low B $a3]]
set low_match [gate regs nor2 metal_address_3210_match [dict create A $low_pair_n B $low_pair]]
set data [pin_net $read_data D]
set revised [gate regs mux metal_read_data_24 [dict create A1 $high_zero A2 $low_match B1 $data B2 high]]
drive_register $read_data $revised

set names [route_changes]
write_record $names
write_results
