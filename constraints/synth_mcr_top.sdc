# SYNTHESIS
# Synthesis maps the top with the macros' checks as their view gives them,
# as it does the slice.
set macro_checks_derated 0
source [file join [file dirname [info script]] mcr_top_func.sdc]
