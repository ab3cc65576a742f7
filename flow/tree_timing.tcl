# Timing of a stage after the clock tree, in one mode at both corners
source flow/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# wires as placed, as globally routed, or extracted from the detailed route
switch $::env(PARASITICS) {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction {
    source flow/extract.tcl
    extract_corners
  }
  default { error "timing: no parasitics of kind $::env(PARASITICS)" }
}

puts "timing: mode $::env(MODE)"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Late arrival at every register and SRAM clock pin at the slow corner,
# derates included, from the clock ports, by the gate or pad at the root of
# its branch. Falling-edge registers count from the falling edge.
report_clock_latency -clock clk -corner slow -digits 3
foreach row [clock_tree_figures] {
  lassign $row clock first last skew slew
  puts [format "tree: %-10s first %6.0f ps  last %6.0f ps  skew %5.0f ps  slew %4.0f ps" $clock $first $last $skew $slew]
}

set block [ord::get_db_block]
proc branch_root {net} {
  if {[info exists ::branch_root($net)]} {
    return $::branch_root($net)
  }
  set root ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(slgcp|IOPad)} $master]} {
      set root [$inst getName]
    } else {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set root [branch_root [$input getNet]]
        }
      }
    }
  }
  set ::branch_root($net) $root
  return $root
}

# The shift clocks are generated on the gates with edges of their own, so
# their insertion is read in the other modes.
set half_period [expr {[get_property [get_clocks clk] period] / 2.0}]
set measured_pins [expr {$::env(MODE) eq "shift" ? {} : [all_registers -clock_pins]}]
foreach pin $measured_pins {
  regexp {^(.*)/([^/]+)$} [get_full_name $pin] -> inst_name pin_name
  set inst [$block findInst $inst_name]
  set net [[$inst findITerm $pin_name] getNet]
  set arrival [get_property $pin arrival_max_rise]
  if {$net eq "NULL" || ![string is double -strict $arrival]} {
    continue
  }
  set edge rise
  if {$arrival > $half_period} {
    set arrival [expr {$arrival - $half_period}]
    set edge fall
  }
  set kind [expr {[[$inst getMaster] isBlock] ? "macros" : "registers"}]
  regsub {^u_core\.u_test_ctrl\.(u_[a-z_0-9]+)\.u_cell$} [branch_root $net] {\1} root
  lappend insertion([list $root $edge $kind]) $arrival
}
foreach key [lsort [array names insertion]] {
  set values [lsort -real $insertion($key)]
  puts [format "insertion: %-14s %-4s %-9s %5d  min %.3f  median %.3f  max %.3f ns" {*}$key [llength $values] \
    [lindex $values 0] [lindex $values [expr {[llength $values] / 2}]] [lindex $values end]]
}

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end -corner slow
report_checks -path_delay max -fields {slew cap fanout} -digits 3 -corner slow
report_checks -path_delay min -group_path_count 5 -format end -corner fast
report_checks -path_delay min -digits 3 -corner fast
