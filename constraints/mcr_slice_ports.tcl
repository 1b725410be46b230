# BUDGET SET
source [file join $constraints_dir mcr_slice_budget_second.tcl]
# Synthesis reads the first set in place of it (synth_mcr_slice.sdc).
if {[info exists synth_budget_set]} {
    array unset budget
    source [file join $constraints_dir mcr_slice_budget_$synth_budget_set.tcl]
}

# DRIVERS AND LOADS
# Timing views are written with port_drivers set to 0, because the clock
# port's driver would otherwise be counted into every arc of the view.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {job_credit scan_out*}]                         ;# band flop and channel wire
# The register bus returns to the top's register block across the band, and
# 4 fF left these drivers too weak for that wire at the top.
set_load 12 [get_ports {reg_rvalid reg_rdata*}]                        ;# band flop and about 60 um of wire
set_load 3 [get_ports {egr_desc_valid* egr_desc* egr_nonempty*}]       ;# port buffer and strip wire

# The top's wires come on top of these loads, so outputs are held to half of
# the cells' 320 ps. Without a limit, reg_rdata reached 369 ps at the top.
set_max_transition 160 [all_outputs]

# Budgets count from the mean clock arrival at the slice's registers, which
# becomes a reference pin once the tree is built.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# BAND EDGE
set band_inputs [get_ports {rst_n job_valid job_map* job_desc* reg_valid reg_write reg_addr* reg_wdata*}]
set band_outputs [get_ports {job_credit reg_rvalid reg_rdata*}]
set_input_delay {*}$outside -max [expr {$budget(band_input) * $period}] $band_inputs
set_input_delay {*}$outside -min $budget(input_hold_ps) $band_inputs
set_output_delay {*}$outside -max [expr {$budget(band_output) * $period}] $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# SCAN PORTS
# The scan ports enter and leave on the band edge. A set without budgets of
# their own gives them the band's. The RTL joins scan_in to scan_out by a
# wire until the chains are stitched, so in func, where scan_in reaches no
# flop, its budget and scan_out's must leave that path the cycle.
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports {scan_out*}]
set scan_input_share [expr {[info exists budget(scan_input_$mode)] ? $budget(scan_input_$mode) : $budget(band_input)}]
set scan_output_share [expr {[info exists budget(scan_output)] ? $budget(scan_output) : $budget(band_output)}]
set_input_delay {*}$outside -max [expr {$scan_input_share * $period}] $scan_inputs
set_input_delay {*}$outside -min $budget(input_hold_ps) $scan_inputs
set_output_delay {*}$outside -max [expr {$scan_output_share * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# EGRESS EDGE
set egress_inputs [get_ports {egr_req_valid* egr_req_port*}]
set egress_outputs [get_ports {egr_desc_valid* egr_desc* egr_nonempty*}]
set_input_delay {*}$outside -max [expr {$budget(egress_input) * $period}] $egress_inputs
set_input_delay {*}$outside -min $budget(input_hold_ps) $egress_inputs
set_output_delay {*}$outside -max [expr {$budget(egress_output) * $period}] $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
