# Placed chip stitched with chain 0 crossing from G0 to G1, which must fail the scan shift simulation
source flow/scan_stitch.tcl

# chain 0 as stitched
set rows {}
set channel [open $scan_chains]
while {[gets $channel line] >= 0} {
  if {[string index $line 0] eq "#"} {
    continue
  }
  lappend rows $line
}
close $channel
foreach group {0 1 2 3} {
  set members($group) {}
}
foreach row $rows {
  lassign $row chain_number position name group
  if {$chain_number == 0 && $group ne "latch"} {
    lappend members($group) $name
  }
}

# G2 now hands over to G0, whose last flop goes through the G1 latch, now
# clocked by G0, into G1. G1's last flop drives scan_out[0].
set latch_after_g2 [$::block findInst scan_lockup_0_g2]
set latch_after_g1 [$::block findInst scan_lockup_0_g1]
set first_g0 [$::block findInst [lindex $members(0) 0]]
set last_g0 [$::block findInst [lindex $members(0) end]]
set first_g1 [$::block findInst [lindex $members(1) 0]]
set last_g1 [$::block findInst [lindex $members(1) end]]
set g0_clock [lindex [clock_group [[$first_g0 findITerm CLK] getNet]] 1]

[$first_g0 findITerm SCD] disconnect
[$first_g0 findITerm SCD] connect [[$latch_after_g2 findITerm Q] getNet]
foreach pin {D GATE_N} {
  [$latch_after_g1 findITerm $pin] disconnect
}
[$latch_after_g1 findITerm D] connect [[$last_g0 findITerm Q] getNet]
[$latch_after_g1 findITerm GATE_N] connect $g0_clock
[$first_g1 findITerm SCD] disconnect
[$first_g1 findITerm SCD] connect [[$latch_after_g1 findITerm Q] getNet]
set out_pin [[$::block findInst u_pad_scan_out_0] findITerm c2p]
$out_pin disconnect
$out_pin connect [[$last_g1 findITerm Q] getNet]

# chain list in the new order
set order {}
foreach group {3 2 0 1} {
  lappend order {*}[lmap name $members($group) {list $name $group}]
  if {$group != 1} {
    lappend order [list [expr {$group == 0 ? "scan_lockup_0_g1" : "scan_lockup_0_g$group"}] latch]
  }
}
set channel [open $scan_chains w]
puts $channel "# chain position instance group"
set position 0
foreach entry $order {
  puts $channel "0 $position [lindex $entry 0] [lindex $entry 1]"
  incr position
}
foreach row $rows {
  if {[lindex $row 0] != 0} {
    puts $channel $row
  }
}
close $channel
puts "scan: chain 0 now runs G3, G2, G0, G1"

write_verilog $::env(OUT_NETLIST)
