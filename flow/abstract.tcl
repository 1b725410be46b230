# Views are written without the ports' driving cells, which would otherwise
# count into every arc of the model.
set port_drivers 0
source [file dirname [info script]]/load.tcl

estimate_parasitics -placement
set view [string tolower $corner]
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)
}
write_timing_model -library_name mcr_slice_$view -cell_name mcr_slice [file rootname $::env(OUT)]_$view.lib
