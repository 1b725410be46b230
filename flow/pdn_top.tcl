source [file dirname [info script]]/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 carry the straps of the bump array: each rail's bumps stand 50 um
# apart and VSS is offset from VDD by 25 um. The cut pitches keep the stacked
# vias at the kit's spacing on V6 and V8.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
# M7 straps at the core pitch leave no slice supply pin more than 2.7 um
# from a via at its ends, where the queue banks draw most.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $strap_pitch -offset 1.0
# The bump array starts at the lowest VDD strap of M9 (x) and M8 (y), here
# 16.08 and 8.08 um, which fits 14 by 7 VDD and 13 by 7 VSS bumps on the die.
# Straps are as wide as the kit allows below its wide-wire cut rules, at the
# 1.0 um wide-wire spacing. M9 repeats nine times in 50 um, so a strap of the
# bump's own net runs under the centre of every pad. M8 has two VSS straps
# for each VDD strap, because VSS's outer bump columns stand 40 um from the
# die's ends and M8 is the layer that spreads their current along x.
add_pdn_stripe -grid core -layer M8 -width 1.77 -spacing 1.008 -pitch 8.334 -offset 1.444 -nets {VSS VSS VDD}
add_pdn_stripe -grid core -layer M9 -width 1.77 -spacing 1.008 -pitch 5.556 -offset 12.222 -starts_with GROUND
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TABLE MACROS
# At 8 mW each along the band, the banks' M4 rails get M5 straps at a fifth
# of the core pitch. The grid's halo is half the rows' halo, or the rail just
# beside a macro loses its vias up.
define_pdn_grid -name table_banks -macro -cells $table_macro -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
add_pdn_stripe -grid table_banks -layer M5 -width 0.12 -spacing 0.072 -pitch $table_strap_pitch -offset 0.3
add_pdn_connect -grid table_banks -layers {M4 M5}
add_pdn_connect -grid table_banks -layers {M5 M6}

# SLICES
# The slices' supply pins are their M6 straps, reached from the top's M7.
define_pdn_grid -name slices -macro -cells $slice_master -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(OUT)
