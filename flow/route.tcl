# Global routing of the clock-tree stage, with timing repair on its wires
source flow/setup.tcl
source flow/modes.tcl
source flow/route_layers.tcl
source flow/hold_free.tcl

# An overflowing route is kept, so that its congestion can be read. The
# router writes the report only when some edge overflows, so an old one is
# removed first.
file delete -force $::env(OUT_CONGESTION)
global_route -allow_congestion -congestion_iterations 100 \
  -congestion_report_file $::env(OUT_CONGESTION)
estimate_parasitics -global_routing
puts "groute: first route"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_worst_paths 20

# Long nets that leave the channels around the SRAMs come out far longer
# than placement foresaw, so slew, setup and hold are repaired on the
# routes. Only the nets that a repair touches are routed again, so that the
# others keep the wires that the repair was timed on. Rerouting can also
# lengthen other nets, so a round that leaves the worst setup slack lower,
# or breaks hold, is taken back and ends the repair.
set hold_margin 0.1
set rounds 4
set worst_setup [sta::worst_slack_cmd max]
for {set round 1} {$round <= $rounds} {incr round} {
  trial_begin
  global_route -start_incremental
  repair_design_free -slew_margin 20 -cap_margin 20
  repair_timing -setup {*}[setting setup_repair_options -skip_pin_swap]
  keep_hold_free 1
  repair_timing -hold -hold_margin $hold_margin
  keep_hold_free 0
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  if {$setup < $worst_setup || $hold < 0} {
    trial_end 0
    puts "groute: repair round $round taken back"
    break
  }
  trial_end 1
  set worst_setup $setup
  puts "groute: repair round $round kept"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
}
check_placement
global_connect

estimate_parasitics -global_routing
puts "groute: after repair"
report_wire_length -summary -global_route
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_worst_paths 20
report_design_area

# The congestion report holds the first route, and there is none when no
# edge overflowed. The repaired route is judged by the router's own check,
# which routes a copy of the design.
set congested 0
if {[file exists $::env(OUT_CONGESTION)]} {
  set report [open $::env(OUT_CONGESTION)]
  foreach line [split [read $report] \n] {
    if {[string match "violation type:*" $line]} {
      incr congested
    }
  }
  close $report
}
puts "groute: $congested congested gcell edges in the first route"
set routable [routable $::env(OUT_ROUTABILITY)]
puts "groute: routability check [expr {$routable ? "passes" : "fails"}]"

# Antenna ratios that bridges on the detailed route can't cure
set antennas [check_antennas]
puts "groute: $antennas nets over the antenna ratios"

write_db $::env(OUT_DB)
