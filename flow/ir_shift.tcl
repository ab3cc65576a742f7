# Static IR drop of both rails in scan shift, and the check of the heavier load
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set load $::env(LOAD)
set out_dir $::env(OUT_DIR)
set_thread_count $::env(THREADS)
source $::env(PNR_HOOKS)
file mkdir $out_dir
file delete -force $out_dir/$load.ir

proc fail {message} {
  puts "ir: FAIL, $message"
  exit 1
}

# Every input is checked first, so that a missing one never reads as a pass.
foreach input [list $::env(IN_DB) $::env(SDC) $::env(ACTIVITY)] {
  if {![file exists $input] || [file size $input] == 0} {
    fail "no $input"
  }
}

# typical corner, at which the drop is judged
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(IN_DB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
extract_for_timing $platform/rcx_patterns.rules

# The database holds the layer resistances that the flow's wire estimates set,
# which are far above the kit's for Metal1 and the vias. The grid is solved
# with the technology LEF's sheet and cut resistances instead.
set tech [ord::get_db_tech]
set lef [open $platform/lef/sg13g2_tech.lef r]
set layer ""
foreach line [split [read $lef] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer [$tech findLayer $name]
  } elseif {[regexp {^\s*END\s+} $line]} {
    set layer ""
  } elseif {$layer ne "" && $layer ne "NULL" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([0-9.eE+-]+)} $line -> ohms]} {
    $layer setResistance $ohms
  }
}
close $lef

# activity of the shift simulation
if {$load ne "shift"} {
  fail "no load named $load"
}
read_vcd -scope $::env(VCD_SCOPE) $::env(ACTIVITY)
set origin vcd
report_activity_annotation

# At least 95% of the signal pins must carry the load's own activity. Pins of
# the clock networks take theirs from the clocks, which the tool prefers to
# any dump, so they count as covered.
set pins 0
set annotated 0
set clocked 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [get_property $pin direction] eq "internal"} {
    continue
  }
  incr pins
  set pin_origin [lindex [get_property $pin activity] 2]
  if {$pin_origin eq $origin} {
    incr annotated
  } elseif {$pin_origin in {clock propagated} && [get_property $pin is_clock]} {
    incr clocked
  }
}
set covered_pct [expr {$pins > 0 ? 100.0 * ($annotated + $clocked) / $pins : 0.0}]
puts [format "ir: %s activity on %d of %d pins and clocks on %d (%.1f%%)" $load $annotated $pins $clocked $covered_pct]
if {$covered_pct < 95.0} {
  fail [format "%s activity covers %.1f%% of the pins" $load $covered_pct]
}

# Totals come first, then the sequential, combinational, clock, macro and pad
# groups, four figures each with the total last.
report_power
set power [sta::design_power [sta::cmd_scene]]
set total_mw [expr {[lindex $power 3] * 1e3}]
set pad_mw [expr {[lindex $power 23] * 1e3}]

# The pads draw their own current from the pad ring, not through the core
# grid, so their power is left out of the solve.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
}
set core_mw [expr {$total_mw - $pad_mw}]
puts [format "ir: %s power %.2f mW, %.2f mW without the pads" $load $total_mw $core_mw]

# The solver feeds a rail at its block pins, so each of them must lie on a
# bond pad, and the same points are given as the sources. The current then
# reaches the core ring through the pad cells' supply rails and their straps.
set supply_volts 1.2
set rail_volts(VDD) $supply_volts
set rail_volts(VSS) 0.0
set pad_types {COVER COVER_BUMP PAD PAD_POWER PAD_INOUT PAD_INPUT PAD_OUTPUT}
foreach rail {VDD VSS} {
  set_pdnsim_net_voltage -net $rail -voltage $rail_volts($rail)
  set net [$block findNet $rail]
  set sources [open $out_dir/$rail.vsrc w]
  set count 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set pad ""
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set bounds [$inst getBBox]
          if {[[$inst getMaster] getType] in $pad_types
              && $x > [$bounds xMin] && $x < [$bounds xMax] && $y > [$bounds yMin] && $y < [$bounds yMax]} {
            set pad [$inst getName]
          }
        }
        if {$pad eq ""} {
          fail "$rail pin at ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) lies on no pad"
        }
        set size [expr {min([$box dx], [$box dy]) / 1000.0}]
        puts $sources [format "%.3f, %.3f, %.3f, %.3f" [expr {$x / 1000.0}] [expr {$y / 1000.0}] $size $rail_volts($rail)]
        incr count
      }
    }
  }
  close $sources
  puts "ir: $rail fed at $count pads"
  if {$count == 0} {
    fail "$rail has no pin on a pad"
  }

  analyze_power_grid -net $rail -vsrc $out_dir/$rail.vsrc -voltage_file $out_dir/$load.$rail.voltage.csv

  # worst instance pins from the solver's table
  set table [open $out_dir/$load.$rail.voltage.csv r]
  gets $table
  set rows {}
  while {[gets $table line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      fail "unreadable row in $out_dir/$load.$rail.voltage.csv: $line"
    }
    lappend rows [list [expr {abs($rail_volts($rail) - $volts) * 1e3}] $inst $x $y]
  }
  close $table
  if {[llength $rows] == 0} {
    fail "no voltages in $out_dir/$load.$rail.voltage.csv"
  }
  set rows [lsort -real -decreasing -index 0 $rows]
  set drop_mv($rail) [lindex $rows 0 0]
  foreach row [lrange $rows 0 4] {
    puts [format "ir: %s %s worst %.2f mV at %s (%s, %s)" $load $rail {*}$row]
  }
  set worst($rail) [lindex $rows 0]
}

# result of this load, read back by the check
set result [open $out_dir/$load.ir w]
puts $result [list power_mw $total_mw core_mw $core_mw drop_VDD_mv $drop_mv(VDD) drop_VSS_mv $drop_mv(VSS) \
  worst_VDD $worst(VDD) worst_VSS $worst(VSS)]
close $result

# The requirement is 2% of the supply at 1.25 times the heavier load, and the
# sign-off limit is that share over the margin. Static drop is linear in the
# current, so each load's drop at its own power is scaled by the margin
# instead of solving again at raised power. Both loads are held to it, which
# covers the heavier one whichever rail it loads most.
if {![info exists ::env(CHECK_LOADS)]} {
  exit 0
}
set margin $::env(LOAD_MARGIN)
if {![string is double -strict $::env(IR_DROP_PCT)] || ![string is double -strict $margin]} {
  fail "no limit ($::env(IR_DROP_PCT)) or margin ($margin)"
}
set limit_pct [expr {$::env(IR_DROP_PCT) * $margin}]
set limit_mv [expr {$supply_volts * 1e3 * $limit_pct / 100.0}]
foreach other $::env(CHECK_LOADS) {
  if {![file exists $out_dir/$other.ir]} {
    fail "no result of the $other load in $out_dir"
  }
  set channel [open $out_dir/$other.ir r]
  set results($other) [read $channel]
  close $channel
  foreach key {core_mw drop_VDD_mv drop_VSS_mv} {
    if {[catch {dict get $results($other) $key} value] || ![string is double -strict $value]} {
      fail "no $key in $out_dir/$other.ir"
    }
  }
}

set failed 0
foreach rail {VDD VSS} {
  set scaled 0.0
  foreach other $::env(CHECK_LOADS) {
    set drop [dict get $results($other) drop_${rail}_mv]
    set scaled [expr {max($scaled, $drop * $margin)}]
    puts [format "ir: %-8s %s %6.2f mW  drop %5.2f mV  x %.2f = %5.2f mV (%.2f%%)" $other $rail \
      [dict get $results($other) core_mw] $drop $margin [expr {$drop * $margin}] \
      [expr {100.0 * $drop * $margin / ($supply_volts * 1e3)}]]
  }
  set verdict [expr {$scaled <= $limit_mv ? "pass" : "FAIL"}]
  puts [format "ir: %s %s, %.2f mV (%.2f%%) against %.1f mV (%.2f%% of %.2f V)" $verdict $rail $scaled \
    [expr {100.0 * $scaled / ($supply_volts * 1e3)}] $limit_mv $limit_pct $supply_volts]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
}
exit $failed
