# Hold buffer share of the cell area and core utilization of a saved stage
set hold_limit 0.08
set failures 0

# The core is sized for 53% of the routed cell area, from the growth that
# scan, the clock tree and the repairs gave from synthesis to the ECO, and
# the result must land within one point of it.
set utilization_target 0.53
set utilization_tolerance 0.01

proc verdict {ok what} {
  if {$ok} {
    puts "area: pass $what"
  } else {
    puts "area: FAIL $what"
    incr ::failures
  }
}

if {![file readable $::env(IN_DB)]} {
  error "area: cannot read $::env(IN_DB)"
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "area: no design in $::env(IN_DB)"
}
set um2 [expr {double([$block getDefUnits]) ** 2}]

# Hold repair names every cell that it inserts hold<N>. The other repairs
# name theirs rebuffer, fanout, load_slew or max_cap, and the tree builder
# clkbuf, so the prefix alone tells the hold cells. Delay cells under other
# names are counted apart, in case a repair sized a buffer into one.
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_cells 0
set delay_area 0.0
set delay_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
  switch -glob [$master getType] {
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
    }
    CORE_SPACER {}
    CORE* {
      set cell_area [expr {$cell_area + $area}]
      if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
      } elseif {[string match sg13g2_dlygate* [$master getName]]} {
        set delay_area [expr {$delay_area + $area}]
        incr delay_cells
      }
    }
  }
}
if {$cell_area == 0.0} {
  error "area: no standard cells in $::env(IN_DB)"
}

set share [expr {$hold_area / $cell_area}]
verdict [expr {$share < $hold_limit}] [format \
  "hold buffers %.2f%% of the standard cell area, limit %.0f%% (%d cells, %.0f of %.0f um2)" \
  [expr {100 * $share}] [expr {100 * $hold_limit}] $hold_cells $hold_area $cell_area]
puts [format "area: delay cells not inserted by hold repair %d, %.0f um2 (%.2f%%)" \
  $delay_cells $delay_area [expr {100 * $delay_area / $cell_area}]]

# Fill and decap cells are left out of the utilization.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $um2}]
if {$core_area == 0.0} {
  error "area: no core area in $::env(IN_DB)"
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance + 1e-9}] [format \
  "utilization %.1f%%, target %.0f%% within %.0f points (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}] \
  $cell_area $macro_area $core_area]

if {$failures > 0} {
  puts "area: $failures failed"
  exit 1
}
puts "area: all passed"
