# Global placement, timed in the functional mode
source flow/setup.tcl
read_sdc $::env(SDC)

# The cells fill about a quarter of the rows left between the macros. A
# target density over that keeps each unit's cells together.
set density 0.6
set seed 1
global_placement -timing_driven -density $density -random_seed $seed

# BIST compare cells beside their macro
#
# The placer pulls each collar's byte flags and their XOR and OR gates
# towards the map SRAMs' functional loads, up to 1,200 um from the macro,
# and the read path from the macro's data pins then misses setup. Each flag
# and the gates that feed it alone are moved to the mean place of the data
# pins that they compare, just outside the macro's pin edge, and legalized
# there.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc cone_of {net depth} {
  if {$depth > 8} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend ::cone_pins $iterm
    } elseif {![$master isSequential] && ![info exists ::in_cone([$inst getName])]} {
      set ::in_cone([$inst getName]) $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          cone_of [$input getNet] [expr {$depth + 1}]
        }
      }
    }
  }
}
set moved 0
foreach flag [$block getInsts] {
  if {![string match {u_core.u_*_collar.mismatch*} [$flag getName]]} {
    continue
  }
  array unset ::in_cone
  set ::cone_pins {}
  cone_of [[$flag findITerm D] getNet] 0
  if {[llength $::cone_pins] == 0} {
    error "place: no macro pins in the cone of [$flag getName]"
  }
  set x 0
  set y 0
  foreach pin $::cone_pins {
    set box [$pin getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$x / [llength $::cone_pins]}]
  set y [expr {$y / [llength $::cone_pins]}]
  set macro [[lindex $::cone_pins 0] getInst]
  set macro_box [$macro getBBox]
  if {2 * $y > [$macro_box yMin] + [$macro_box yMax]} {
    set y [expr {[$macro_box yMax] + 5 * $dbu}]
  } else {
    set y [expr {[$macro_box yMin] - 5 * $dbu}]
  }
  set cells [list $flag]
  foreach name [array names ::in_cone] {
    set inst $::in_cone($name)
    set shared 0
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        set load_name [[$load getInst] getName]
        if {$load_name ne [$flag getName] && ![info exists ::in_cone($load_name)]} {
          set shared 1
        }
      }
    }
    if {!$shared} {
      lappend cells $inst
    }
  }
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
puts "place: $moved BIST compare cells moved beside their macros"

# slew, capacitance and fanout, then legal rows
estimate_parasitics -placement
repair_design_free

# setup repair on estimated wires, so that placed timing is judged after the
# sizing that any later stage would do anyway
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement

# supplies of the buffers that repair added
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
