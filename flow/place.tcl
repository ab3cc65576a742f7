# Global placement, timed in the functional mode
source flow/setup.tcl
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Keep-outs as placement blockages
#
# The rows stop 20 um short of each macro, but global placement does not see
# rows and spreads cells over the halos, which legalization then pushes out.
# A speed grade makes each halo a blockage first.
if {[setting halo_blockages 0]} {
  set halo [expr {round(20.0 * $dbu)}]
  set core [$block getCoreArea]
  set blockages 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
      [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
      [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]
    incr blockages
  }
  puts "place: $blockages macro halos blocked"
}

# The cells fill about a quarter of the rows left between the macros. A
# target density over that keeps each unit's cells together.
set density 0.6
set seed 1
set netlist_cells [dict create]
foreach inst [$block getInsts] {
  dict set netlist_cells [$inst getName] 1
}
global_placement -timing_driven -density $density -random_seed $seed

# BIST compare cells beside their macro
#
# The placer pulls each collar's byte flags and their XOR and OR gates
# towards the map SRAMs' functional loads, up to 1,200 um from the macro,
# and the read path from the macro's data pins then misses setup. Each flag
# and the gates that feed it alone are moved to the mean place of the data
# pins that they compare, just outside the macro's pin edge, and legalized
# there. A speed grade can name more registers that take an SRAM's read
# data.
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
set capture_registers [setting capture_registers {u_core.u_*_collar.mismatch*}]
set moved 0
foreach flag [$block getInsts] {
  set matched 0
  foreach pattern $capture_registers {
    if {[string match $pattern [$flag getName]]} {
      set matched 1
    }
  }
  if {!$matched} {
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
puts "place: $moved read capture cells moved beside their macros"

# slew, capacitance and fanout, then legal rows
estimate_parasitics -placement
repair_design_free

# setup repair on estimated wires, so that placed timing is judged after the
# sizing that any later stage would do anyway
repair_timing -setup {*}[setting setup_repair_options -skip_pin_swap]

# legalization, and how far it moved the cells
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    dict set before [$inst getName] [$inst getLocation]
  }
}
detailed_placement
check_placement
# Cells of the netlist and buffers that timing-driven placement and the
# repairs added are counted apart, because the buffers stand on their nets'
# wires, over macros too, until legalization.
set far_cells {}
foreach kind {netlist added} {
  set count($kind) 0
  set total($kind) 0.0
  set worst($kind) 0.0
  set worst_cell($kind) none
  set far($kind) 0
}
dict for {name location} $before {
  lassign $location x0 y0
  lassign [[$block findInst $name] getLocation] x1 y1
  set move [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
  set kind [expr {[dict exists $netlist_cells $name] ? "netlist" : "added"}]
  incr count($kind)
  set total($kind) [expr {$total($kind) + $move}]
  if {$move > 50.0} {
    incr far($kind)
    lappend far_cells [list $move $name [[[$block findInst $name] getMaster] getName]]
  }
  if {$move > $worst($kind)} {
    set worst($kind) $move
    set worst_cell($kind) $name
  }
}
foreach kind {netlist added} {
  puts [format "place: legalization moved %d %s cells by %.1f um on average and %.1f um at most (%s), %d over 50 um" \
    $count($kind) $kind [expr {$total($kind) / max(1, $count($kind))}] $worst($kind) $worst_cell($kind) $far($kind)]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $far_cells] 0 9] {
  puts [format "place: moved %.1f um: %s (%s)" {*}$entry]
}

# supplies of the buffers that repair added
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $::env(OUT_DB)
