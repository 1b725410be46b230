# Views are written without the ports' driving cells, which would otherwise
# count into every arc of the model.
set port_drivers 0
set clock_tree_built 1
source [file dirname [info script]]/load.tcl

# The routed slice is extracted, so the views carry its real clock tree.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
set view [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
}
write_timing_model -library_name mcr_slice_$view -cell_name mcr_slice [file rootname $::env(OUT)]_$view.lib
