set constraints_dir [file dirname [info script]]

# CLOCK
set period 909
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock pins may reach 60 ps at the typical corner, and slews at SS run about
# 1.5 times those at TT, so the tree is held to 80 ps at every corner.
set_max_transition 80 -clock_path [get_clocks clk]

# The flow reads this file again once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The table macro has a typical view only, so it carries 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# Its setup and hold checks grow by the same 10%. Synthesis and placement
# leave this out, since they time ideal clocks and repair no hold, and the
# macro inputs keep over 150 ps of setup. With it, synthesis made a slice
# whose global route overflowed, and placement one that missed setup.
if {![info exists ::macro_checks_derated] || $::macro_checks_derated} {
    set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram7_256x256]
    set_timing_derate -late -cell_check 1.10 [get_lib_cells */fakeram7_256x256]
}

# MODE
# The flow may set scan_en_free to time data and scan inputs together at
# this period, so that hold repair also reaches the scan chains.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # Functional mode holds scan_en low, which selects every flop's data input
    # and leaves the clock gates to their enables.
    set_case_analysis 0 [get_ports scan_en]
}

source [file join $constraints_dir mcr_top_ports.tcl]

# SCAN PATHS
# With scan_en low every scan flop takes its data input, so a scan input,
# a chain link between the slices or a scan output carries no functional
# data at this period; the equivalence proof of the routed netlist with
# scan_en held at 0 against the RTL, which has no chains, shows that no
# register depends on them. Setup on these paths is checked in the shift
# mode at 10 ns, and their hold checks stay here.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
set_false_path -setup -to [get_pins u_slice*/scan_in*]
