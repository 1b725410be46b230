source [file dirname [info script]]/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M6 straps are the block's supply pins for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# QUEUE MACROS
# Each bank draws about 3 mW on 281 um2, so its M4 rails get M5 straps at a
# fifth of the core pitch. The grid's halo is half the rows' halo, or the
# rail just below a macro loses its vias up.
define_pdn_grid -name queue_banks -macro -cells $queue_macro -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid queue_banks -layer M5 -width 0.12 -spacing 0.072 -pitch $bank_strap_pitch -offset 0.3
add_pdn_connect -grid queue_banks -layers {M4 M5}
add_pdn_connect -grid queue_banks -layers {M5 M6}

pdngen

write_db $::env(OUT)
