set platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
set reports $::env(REPORTS)
file mkdir $reports
source [file dirname [info script]]/settings_$::env(LEVEL).tcl

# LIBRARIES
# Placement and repair run at SS. The block's timing views are written one
# corner a session.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach view $::env(MACRO_LIBS) {
  read_liberty $view
}

# DESIGN
if {[file extension $::env(IN)] eq ".v"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach view $::env(MACRO_LEFS) {
    read_lef $view
  }
  read_verilog $::env(IN)
  link_design $::env(DESIGN)
} else {
  read_db $::env(IN)
}

if {!$crosstalk_cures} {
  crosstalk_cures_off
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_dont_use $dont_use
set_thread_count $::env(NUM_THREADS)
