set constraints_dir [file dirname [info script]]

# CLOCK
set period 10000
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
# Shift mode holds scan_en high, so every flop takes its scan input and
# every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints_dir mcr_top_ports.tcl]
