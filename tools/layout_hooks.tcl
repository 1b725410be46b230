# EXTRACTION
# The layout tool hands this extraction straight to the timer, with faults of
# the layout only warned of. The rules it reads also steer later estimates,
# so a call without rules keeps those already read.
proc extract_timing_parasitics {{rules ""}} {
  if {$rules ne ""} {
    set_extraction_rules_file $rules
  }
  extract_parasitics -for_timing
}

# A plain extraction refuses a level with shorts or opens and names their
# count. The second call keeps the wires as they are. Returns the count.
proc extract_parasitics_allowing_faults {rules} {
  sta::redirect_string_begin
  set failed [catch {extract_parasitics -ext_model_file $rules} message]
  set text [sta::redirect_string_end]
  if {!$failed} {
    return 0
  }
  if {![regexp {(\d+) faults of the layout} $text -> faults]} {
    error "extraction failed: $message"
  }
  extract_parasitics -allow_connection_faults -ext_model_file $rules
  return $faults
}

# REPAIR
# Without -case_ports the nets of ports under case analysis keep all their
# loads unbuffered.
proc repair_design_all_ports {args} {
  repair_design -case_ports {*}$args
}

# Repair by default stops where a step costs more area than the slack it
# gains is worth; the weight says how much area a period's share may take.
proc repair_area_weight {weight} {
  set_opt_config -area_per_period $weight
}

# CLOCK TREE
proc clock_tree_limits {skew slew} {
  list -max_skew $skew -max_slew $slew
}

# ROUTING
proc detailed_route_bounded {seconds args} {
  detailed_route {*}$args -droute_time_limit $seconds
}

proc write_route_markers {path} {
  detailed_route -check_only -output_drc $path
}

# MESSAGES
# Codes that the timer of the layout tool adds to OpenROAD's own get neutral
# names in the reports. Every other code is kept as it is.
set layout_message_keys {
  STA-3499 spef_nets_found_by_pins
  STA-3440 sdc_exception_without_endpoint
}

proc message_key {code} {
  if {[dict exists $::layout_message_keys $code]} {
    return [dict get $::layout_message_keys $code]
  }
  return $code
}

# Repair's cures of nets that switching neighbours throw, which without a
# sign-off aim still reach resets, inputs of blocks and wires over hardened
# blocks, off. The setting is kept in the database.
proc crosstalk_cures_off {} {
  set_signoff_parts -noise_cures 0
}
