# Placement times the macros' checks as their view gives them.
set macro_checks_derated 0

source [file dirname [info script]]/load.tcl

# Routability-driven placement spreads the slice's crossbar, whose eight-pin
# AND-OR cells otherwise crowd a column that the detailed route can't finish.
if {$place_routability} {
  global_placement -timing_driven -routability_driven -density $place_density
} else {
  global_placement -timing_driven -density $place_density
}

write_db $::env(OUT)
