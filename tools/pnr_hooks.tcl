# Layout tool hooks: the steps that the layout scripts in flow/ call by a
# name of their own, where this tool has a command that OpenROAD lacks.

# trial rounds of repair, kept or taken back with their wiring
proc trial_begin {} {
  begin_trial
}
proc trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

# worst paths as a table in the log
proc report_worst_paths {count} {
  report_failing_paths -format tsv -max_count $count
}

# a trial detailed route of a copy of the global route
proc routable {report} {
  if {$report eq ""} {
    return [check_routability]
  }
  return [check_routability -report_file $report]
}

# Extraction handed straight to the timer. Every net is priced exactly:
# the quicker selective mode left slews and loads of quiet nets far below
# what sign-off reads.
proc extract_for_timing {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing -exact
}

# The same extraction, also written as SPEF for the corner copies. The timer
# keeps this nominal result on every net that a copy leaves out, and repairs
# price the nets that they change from the same rules.
proc extract_to_spef {rules spef} {
  extract_for_timing $rules
  write_spef $spef
}

# Setup and hold repair on the detailed route, extracted again in rounds.
# Slew and load are left to the sign-off ECO (-skip_design): with the kit
# flow's Liberty, the design repair inside these rounds stopped the run on
# the layout of signoff-2 with LPN-0009 (index out of bounds in
# buf/sites.rs), where the ECO's own repair_design ran clean.
proc repair_routed {hold_margin setup_margin} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin \
    -extract_args {-exact} -repair_args {-skip_buffering} -skip_design
}

# router markers left after the last round, and open or dangling wires
proc route_violations {} {
  return [finish_route]
}
proc wiring_faults {} {
  return [check_wiring]
}

# first and last arrival, skew and slew of each clock's sinks
proc clock_tree_figures {} {
  return [cts::measure -by_clock]
}

# layer range of single nets
proc restrict_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
