set platform $::env(PLATFORM_DIR)
source $::env(LAYOUT_HOOKS)
set report [open $::env(REPORT) w]
puts $report "level $::env(LEVEL)"
puts $report "corner $::env(CORNER)"
puts $report "input $::env(IN)"

read_db $::env(IN)
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

# NET NAMES
# The netlist writer renames a net that bears a port's name without being
# that port's net (at the top, the wire from a slice's egress output to its
# hold buffers), so the extraction takes the netlist's name for it. The
# timing session fails on any name that still differs.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq $net} continue
  $net rename "net_[string map {[ _ ] _} $name]"
  incr renamed
}
puts $report "renamed_nets $renamed"

# EXTRACTION
# The kit's rules hold one model, so the files of the two corners are one
# extraction under two names, which keeps a kit with corner rules a change
# of this file alone.
# A routed level with shorts left by the router is refused as it is. Their
# count goes into the report, and the wires are then kept as they are so
# that the flat run can still go ahead on them.
set faults [extract_parasitics_allowing_faults $platform/rcx_patterns.rules]
puts $report "layout_faults $faults"
write_spef $::env(OUT)
puts $report "spef $::env(OUT)"
puts $report "nets [llength [$block getNets]]"
puts $report "end"
close $report
