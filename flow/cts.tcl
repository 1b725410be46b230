source [file dirname [info script]]/load_corners.tcl
source [file dirname [info script]]/clock_taps.tcl
source [file dirname [info script]]/clock_report.tcl
set block [ord::get_db_block]
estimate_parasitics -placement

# EARLY CLOCK PINS
# Macro clock pins (and at the top the slices') leave the clock before the
# tree is built, so that the tree balances the registers alone. Each master
# then gets a branch of its own, padded to lead the registers.
set early_pins [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $early_clock_pins $master]} continue
  foreach pin [dict get $early_clock_pins $master] {
    [$inst findITerm $pin] disconnect
    dict lappend early_pins $master "[$inst getName]/$pin"
  }
}

# Registers named in early_registers leave the tree the same way, as a group
# with a branch and lead of its own.
set early_register_names {}
foreach {group patterns lead} $early_registers {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
    [$inst findITerm CLK] disconnect
    dict lappend early_pins $group "$name/CLK"
    lappend early_register_names $name
  }
  dict set clock_leads $group $lead
}

# BLOCK CLOCK PINS
# A hardened block's clock pin stays on the register tree, which counts the
# block's insertion delay from its timing view and leads the pin by it. The
# pin hangs behind a few pads, which the tree counts in too, so that the ECO
# stage can take one out or add one to move each block's registers against
# the top's.
foreach master $block_clock_masters {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set pin [$inst findITerm [dict get $block_clock_pins $master]]
    lassign [pin_location $pin] x y
    for {set count 0} {$count < $block_clock_pads} {incr count} {
      insert_buffer -buffer_cell $clock_pad_buffer -load_pins [get_pins "[$inst getName]/[[$pin getMTerm] getName]"] \
        -location [list $x $y] -buffer_name clkpad_[$inst getName]_$count -net_name clkpad_[$inst getName]_$count
      set pad [[[$pin getNet] getFirstOutput] getInst]
      set_dont_touch [get_cells [$pad getName]]
    }
  }
}

# REGISTER TREE
set tree_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
  {*}[clock_tree_limits $clock_max_skew $clock_max_slew] \
  -sink_clustering_size $clock_leaf_size -distance_between_buffers $clock_buffer_distance]
clock_tree_synthesis {*}$tree_options
report_cts -out_file $reports/cts.txt
set register_root [[lindex [[$block findNet clk] getITerms] 0] getInst]
set ::clock_tree_built 1

# EARLY BRANCHES
set roots [dict create]
dict for {master pins} $early_pins {
  dict set roots $master [[build_branch $master $pins {*}$tree_options] getName]
}
estimate_parasitics -placement

# A sample of the registers stands for their mean while the branches are padded.
set registers {}
set count 0
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[dict exists $early_clock_pins $master] || [string match ICG* $master]} continue
  if {[get_full_name [$pin instance]] in $early_register_names} continue
  if {[incr count] % 16 == 0} {
    lappend registers $pin
  }
}

# CLOCK PADDING
# Where a branch cannot arrive early enough, the register tree is delayed
# behind its root; then each branch is delayed to its own lead. Both delays
# are cells, not wire, so that they scale with the trees' cells to FF.
set register_arrival [mean_arrival $registers SS]
set needed $register_arrival
dict for {master pins} $early_pins {
  set arrival [mean_arrival [get_pins $pins] SS]
  set needed [expr {max($needed, $arrival + [dict get $clock_leads $master])}]
}
set pads [pad_clock "[$register_root getName]/A" $registers $needed $clock_pad_buffer registers]
set register_arrival [mean_arrival $registers SS]
dict for {master pins} $early_pins {
  set target [expr {$register_arrival - [dict get $clock_leads $master]}]
  lappend pads {*}[pad_clock "[dict get $roots $master]/A" [get_pins $pins] $target $clock_pad_buffer $master]
}
# Padding and branches keep their cells through timing repair.
set_dont_touch [get_cells [concat $pads [dict values $roots]]]
detailed_placement
estimate_parasitics -placement
write_clock_report $reports/clock_branches.txt

# BLOCK CLOCK OFFSET
# Once routed, the blocks' registers came 3 to 22 ps later against the
# top's than the tree's estimates put them, on every block of four builds,
# so they are placed early here and the ECO stage then sets each one.
if {$cts_block_offset ne ""} {
  set top_registers [register_clock_pins]
  set blocks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_clock_masters} { set inst } else continue
  }]
  foreach inst $blocks {
    move_block_offset $inst $top_registers {*}$cts_block_offset
  }
  detailed_placement
  estimate_parasitics -placement
}

# TIMING REPAIR
# The constraints are read once more with the tree built, which sets the
# port budgets against the registers' mean arrival.
read_constraints
estimate_parasitics -placement
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement
global_connect

# REPORTS
estimate_parasitics -placement
report_design_area > $reports/area.txt
report_worst_slack -max > $reports/slack.txt
report_tns >> $reports/slack.txt
report_worst_slack -min >> $reports/slack.txt
foreach scene $corners {
  report_checks -scenes $scene -path_delay min -group_path_count 20 -format full_clock_expanded \
    > $reports/hold_paths_$scene.txt
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/limits.txt
write_clock_report $reports/clock.txt

write_db $::env(OUT)
