# Reach of scan_en and test_mode from their pins to their last loads
set test_pins {scan_en test_mode}
set failures {}

proc give_up {what} {
  puts "test-pins: FAIL $what"
  exit 1
}

if {![info exists ::env(IN_DB)] || ![file readable $::env(IN_DB)]} {
  give_up "cannot read the database [expr {[info exists ::env(IN_DB)] ? $::env(IN_DB) : {(IN_DB unset)}}]"
}
source flow/setup.tcl
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "no design in $::env(IN_DB)"
}

# slow corner, extracted wires
read_sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
source flow/extract.tcl
extract_corners
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [lmap line [split [sta::redirect_string_end] "\n"] {
  expr {[string match " *" $line] ? [string trim $line] : [continue]}
}]

# Every mode holds both pins by case analysis, which would cut every path
# from them (in 1.1 test_mode low also blocks the gate that qualifies
# scan_en), so both are freed. Each edge of each pin then starts from a
# virtual clock of its own at time 0, so that the arrivals at a load can be
# told apart by their clock.
unset_case_analysis [get_ports $test_pins]
foreach port $test_pins {
  foreach edge {rise fall} {
    create_clock -name ${port}_$edge -period 100.0
  }
  set_input_delay -rise -clock ${port}_rise 0.0 [get_ports $port]
  set_input_delay -fall -clock ${port}_fall -add_delay 0.0 [get_ports $port]
}
sta::find_timing 1

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Loads of a port: the pins where its combinational fanout ends, which are
# the inputs of registers, latches, clock gates and SRAMs, any output port,
# and the input of a gate whose output goes nowhere. Cells without timing
# arcs, such as antenna diodes, are no loads.
proc stops_fanout {inst cell} {
  return [expr {[[$inst getMaster] isBlock] || [get_property $cell is_sequential] ||
    [get_property $cell is_memory] || [get_property $cell is_clock_gate]}]
}
proc arc_outputs {cell port} {
  set outputs {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[get_name [$arc_set from]] eq $port} {
      lappend outputs [get_name [$arc_set to]]
    }
  }
  return [lsort -unique $outputs]
}
proc port_loads {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return {}
  }
  set loads {}
  set queue [list [$bterm getNet]]
  set seen([[$bterm getNet] getName]) 1
  set ::cone_nets($port) {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    lappend ::cone_nets($port) $net
    foreach other [$net getBTerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        lappend loads [list [sta::find_pin [$other getName]] "output port"]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [sta_pin $iterm]
      if {$pin eq "NULL" || [$pin instance] eq "NULL"} continue
      set cell [[$pin instance] liberty_cell]
      if {$cell eq "NULL"} continue
      if {[stops_fanout $inst $cell]} {
        set kind [expr {[get_property $cell is_memory] || [[$inst getMaster] isBlock] ? "SRAM" :
          [get_property $cell is_clock_gate] ? "clock gate" : "register"}]
        lappend loads [list $pin $kind]
        continue
      }
      set outputs [arc_outputs $cell [[$iterm getMTerm] getName]]
      if {[llength $outputs] == 0} continue
      set onward 0
      foreach output $outputs {
        set next [[$inst findITerm $output] getNet]
        if {$next eq "NULL"} continue
        incr onward
        if {![info exists seen([$next getName])]} {
          set seen([$next getName]) 1
          lappend queue $next
        }
      }
      if {$onward == 0} {
        lappend loads [list $pin "open gate"]
      }
    }
  }
  return $loads
}

# Latest arrival at a pin from one virtual clock at the slow corner, in ns,
# or nothing where that clock does not reach it
proc latest_from {pin clock} {
  set latest ""
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) [\^v]max (\S+) } [$path tag] -> scene path_clock]} continue
        if {$scene ne "slow" || $path_clock ne $clock} continue
        set arrival [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
      $paths finish
    }
  }
  return $latest
}

# The tester changes either pin only while clk is stopped, at least 40 ns
# after the last edge and 40 ns before the next one, so every load must
# have settled 40 ns after the pin. That is over three times the 11 ns of
# the scan enable tree, which leaves room for the tester's own skew.
set rule 40.0
foreach port $test_pins {
  set loads [port_loads $port]
  if {[llength $loads] == 0} {
    puts "test-pins: $port reaches no load"
    lappend failures "$port has no load"
    continue
  }

  # A net of the fanout without routed wires or without extracted
  # parasitics, as on a layout that is not routed, would be timed on its
  # pins alone. The port net between bond pad and pad cell has no wires.
  set bare {}
  foreach net $cone_nets($port) {
    if {[llength [$net getBTerms]] > 0} continue
    set wired [expr {[$net getWire] ne "NULL"}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $unannotated} {
        set wired 0
      }
    }
    if {!$wired} {
      lappend bare [$net getName]
    }
  }
  if {[llength $bare] > 0} {
    puts "test-pins: $port has no extracted wires on [llength $bare] of [llength $cone_nets($port)] nets, such as [lindex $bare 0]"
    lappend failures "$port nets without wires"
    continue
  }

  array unset kinds
  array unset kind_latest
  set unread {}
  foreach edge {rise fall} {
    set latest($edge) ""
  }
  foreach load $loads {
    lassign $load pin kind
    incr kinds($kind)
    foreach edge {rise fall} {
      set arrival [latest_from $pin ${port}_$edge]
      if {$arrival eq ""} {
        lappend unread "[get_full_name $pin] ($edge)"
        continue
      }
      if {$latest($edge) eq "" || $arrival > $latest($edge)} {
        set latest($edge) $arrival
        set latest_pin($edge) [get_full_name $pin]
      }
      if {![info exists kind_latest($kind)] || $arrival > $kind_latest($kind)} {
        set kind_latest($kind) $arrival
      }
    }
  }
  set counts [lmap kind [lsort [array names kinds]] {
    format "%d %s pins%s" $kinds($kind) $kind \
      [expr {[info exists kind_latest($kind)] ? [format " to %.2f ns" $kind_latest($kind)] : ""}]
  }]
  puts "test-pins: $port reaches [llength $loads] loads: [join $counts {, }]"
  if {[llength $unread] > 0} {
    puts "test-pins: $port has no arrival at [llength $unread] load edges, such as [lindex $unread 0]"
    lappend failures "$port arrivals unread"
    continue
  }
  set edge [expr {$latest(rise) >= $latest(fall) ? "rise" : "fall"}]
  puts [format "test-pins: %s latest %.2f ns at %s (pin %s), rising %.2f ns, falling %.2f ns, rule %.1f ns" \
    $port $latest($edge) $latest_pin($edge) [expr {$edge eq "rise" ? "rising" : "falling"}] \
    $latest(rise) $latest(fall) $rule]
  if {$latest($edge) > $rule} {
    lappend failures [format "%s %.2f ns over %.1f ns" $port $latest($edge) $rule]
  }
}

if {[llength $failures] > 0} {
  puts "test-pins: FAIL [join $failures {, }]"
  exit 1
}
puts "test-pins: pass"
