# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]     ;# neighbour input and about 50 um of wire

# Budgets count from the mean clock arrival at the top's registers, which
# after the tree is a reference pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# WEST EDGE
# Reset and scan come from the same side as the job stream and take its
# budget.
set west_inputs [get_ports {job_valid job_sop job_data* rsp_ready rst_n scan_en scan_in*}]
set west_outputs [get_ports {job_ready rsp_valid rsp_data* scan_out*}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max [expr {0.45 * $period}] $west_outputs
set_output_delay {*}$outside -min 0 $west_outputs

# EAST EDGE
set east_outputs [get_ports {cnt_valid cnt_count* cnt_desc*}]
set_output_delay {*}$outside -max [expr {0.40 * $period}] $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs

# EGRESS EDGES
# These pins pass through one buffer to the slices, whose registers are
# aligned with the top's by the clock offset.
set egress_inputs [get_ports {egr*_req_valid* egr*_req_port*}]
set egress_outputs [get_ports {egr*_desc_valid* egr*_desc* egr*_nonempty*}]
set_input_delay {*}$outside -max [expr {0.65 * $period}] $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max [expr {0.65 * $period}] $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs
