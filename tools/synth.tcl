set platform $::env(PLATFORM_DIR)
set out $::env(SYNTH_OUT)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# The first Vt read gives the flops, so LVT goes first. Macro views come last
# because the first file sets the time unit (ps).
set_thread_count $::env(NUM_THREADS)
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach view $::env(SYNTH_MACRO_LIBS) {
  read_liberty $view
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach view $::env(SYNTH_MACRO_LEFS) {
  read_lef $view
}
flow_source $platform/setRC.tcl

# CELLS
# DFFHQx4 has no scan twin, and every flop must become SDFH after the
# floorplan. Scan flops, latches, set/reset and falling-edge flops stay out
# for the same reason. Clock gates come only from the RTL's own wrapper.
# The fractional-drive cells are barred as in the platform to keep pin
# density down.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF* ICG*
  *x1p*_ASAP7* *xp*_ASAP7*
}

# SOURCES
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}

# REGISTERS
# Registers stay one for one with the RTL so that equivalence and the
# register checks can pair them, and never store the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The constraints source the sign-off helper for their port budgets.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/synth.v
