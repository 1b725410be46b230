# SYNTHESIS
# Synthesis maps the slice against the first budget set, and the layout
# stages and sign-off time it against the second. The slice's ports are
# registered at its pins, so the second set moves only the wires and
# buffers between pins and registers, which the layout stages build. Given
# the second set, synthesis made a netlist whose global route overflowed
# near the queue macros (runs/rebudget.rst).
set synth_budget_set first
set macro_checks_derated 0
source [file join [file dirname [info script]] mcr_slice_func.sdc]
