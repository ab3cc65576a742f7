# Timing of a saved stage in one mode at the slow corner
source flow/setup.tcl
read_sdc $::env(SDC)
estimate_parasitics -placement

puts "timing: mode $::env(MODE)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow
check_setup

# worst setup slack by the unit of the endpoint
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 2.0] {
  set name [get_full_name [$path pin]]
  if {![regexp {^u_core\.(u_[A-Za-z0-9_]+)} $name -> unit]} {
    set unit ports
  }
  set slack [$path slack]
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $name]
  }
}
foreach {unit entry} [lsort -stride 2 -real -index {1 0} $worst] {
  puts [format "unit: %-16s %8.3f  %s" $unit [expr {[lindex $entry 0] * 1e9}] [lindex $entry 1]]
}
