source [file dirname [info script]]/load.tcl

global_placement -timing_driven -density $place_density

write_db $::env(OUT)
