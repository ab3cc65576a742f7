# Detailed routing of the global route, with antenna and timing repair
source flow/setup.tcl
source flow/modes.tcl
source flow/route_layers.tcl
source flow/extract.tcl
source flow/hold_free.tcl

# The router's check of the repaired global route must pass.
if {![routable ""]} {
  error "route: the global route does not pass the routability check"
}

# Diodes where the global routes break the antenna ratios, with a margin for
# the detours of detailed routing
set antenna_margin 30
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
check_placement
global_connect

# The router stops after the time limit with its violations left, so that
# a run always ends with a database.
set time_limit $::env(ROUTE_TIME_LIMIT)
detailed_route -output_drc $::env(OUT_DRC) -droute_time_limit $time_limit -verbose 1
puts "route: [detailed_route_num_drvs] router violations after the first route"

# Setup and hold on extracted wires. The repair routes its changes and
# extracts again in rounds, and keeps only the rounds that gain. Slew and
# load are repaired in the sign-off ECO, because the design repair inside
# these rounds stopped the run on the layout of signoff-2.
# Its new buffers for setup are left out, because placing them stopped the
# router on an index error in some runs.
#
# The repair extracts at nominal RC in its rounds, with the kit's rules and
# cut resistances. Endpoint by endpoint on the routed layout of signoff-2,
# sign-off read setup up to 0.35 ns below this extraction where it was under
# 0.3 ns, and hold at most 0.014 ns below where it was under 0.15 ns. The
# scan inputs are left out of the hold figure: their pad nets are loaded
# here and not at sign-off, which moves their hold by up to 0.38 ns, and the
# sign-off ECO repairs them on the corner extraction.
set hold_margin 0.05
set setup_margin 0.35
use_cut_resistance
extract_for_timing $rc_rules
puts "route: extracted, before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
keep_hold_free 1
repair_routed $hold_margin $setup_margin
keep_hold_free 0
extract_corners
puts "route: extracted at the corners, after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_design_area

# markers that the repair rounds left
set violations [route_violations]
set antennas [check_antennas]
set opens [wiring_faults]
puts "route: $violations router violations, $antennas antenna violations, $opens wiring faults"
report_wire_length -summary -detailed_route

write_db $::env(OUT_DB)
