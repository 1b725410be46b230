set platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
set reports $::env(REPORTS)
file mkdir $reports
source [file dirname [info script]]/settings_$::env(LEVEL).tcl

# LIBRARIES
# From the clock tree on, setup is repaired at SS and hold at SS and FF in
# one session. The macros' typical views stand in at both corners.
set corners {SS FF}
define_corners {*}$corners
set lib_dir $platform/lib/NLDM
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach view $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list _ss.lib _[string tolower $corner].lib] $view]
  }
}

# DESIGN
# The constraints leave scan_en free when asked, so that hold repair reaches
# the scan paths. Its own paths to the scan flops then stay out of setup,
# which the shift mode checks at its own period.
set ::scan_en_free 1
# The budgets' reference pin is the register nearest the mean clock arrival
# when the SDC is read. Read before any parasitics, it sat up to 20 ps off the
# routed mean, so each stage reads the SDC again once its wires are estimated
# or extracted.
proc read_constraints {} {
  read_sdc $::env(SDC)
  set_false_path -setup -from [get_ports scan_en]
}

read_db $::env(IN)
if {!$crosstalk_cures} {
  crosstalk_cures_off
}
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use
set_thread_count $::env(NUM_THREADS)
