# Hold buffers of a saved stage by path class and by the mode that needs them
#
# A hold buffer is classed by the timing endpoints that its output reaches
# through combinational cells. One that reaches only scan data pins (SCD of
# the scan flops, the lockup latches and scan_out) sits on a shift path.
# One on a data path is a capture or a functional buffer, by whichever mode
# has the worse hold slack at those endpoints (bist counts as functional).
# Data pins are timed in shift too, between the staggered group clocks, so
# the last line counts the buffers by the mode of their worst slack.

proc fail {message} {
  puts "hold: FAIL, $message"
  exit 1
}

if {![file readable $::env(IN_DB)]} {
  fail "cannot read $::env(IN_DB)"
}
if {[catch {source flow/setup.tcl} message]} {
  fail "cannot load $::env(IN_DB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(IN_DB)"
}

# Hold repair names its cells hold<N>, as the area check counts them.
set um2 [expr {double([$block getDefUnits]) ** 2}]
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"} {
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      dict set hold_buffers [$inst getName] $area
    }
  }
}
if {$cell_area == 0.0} {
  fail "no standard cells in $::env(IN_DB)"
}

# Every stage from the clock tree on has been through hold repair.
if {[dict size $hold_buffers] == 0} {
  fail "no hold buffers in $::env(IN_DB)"
}

source flow/modes.tcl
source flow/extract.tcl
extract_corners

# Worst hold slack of every endpoint in each mode, over both corners. Every
# line of the report must be a heading or an endpoint.
set modes {func shift capture bist}
set channel [file tempfile report_file serles_btk_hold.rpt]
close $channel
foreach mode $modes {
  set scenes [expr {$mode eq "func" ? {slow fast} : [list ${mode}_slow ${mode}_fast]}]
  set endpoints 0
  foreach scene $scenes {
    report_checks -path_delay min -scenes $scene -group_path_count 1000000 -endpoint_path_count 1 \
      -format end -digits 4 -no_line_splits > $report_file
    set input [open $report_file]
    foreach line [split [read $input] \n] {
      if {[regexp {^(\S+) .*\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> pin slack]} {
        if {![info exists hold_slack($mode,$pin)] || $slack < $hold_slack($mode,$pin)} {
          set hold_slack($mode,$pin) $slack
        }
        incr endpoints
      } elseif {[regexp {^\[(WARNING|INFO) } $line]} {
        puts $line
      } elseif {![regexp {^(|-+|min_delay/hold group .*|\s*Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|No paths found\.)$} [string trim $line]]} {
        close $input
        file delete $report_file
        fail "unread line in the hold report of $scene: $line"
      }
    }
    close $input
  }
  if {$endpoints == 0} {
    fail "no hold checks in mode $mode"
  }
}
file delete $report_file

# Endpoints reached from a buffer's output, through combinational cells. The
# database escapes the brackets of bus bits in names, and the timer's report
# does not.
proc endpoint_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc timed_cell {inst} {
  if {[[$inst getMaster] isBlock]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[info exists ::is_endpoint([endpoint_name $iterm])]} {
      return 1
    }
  }
  return 0
}
proc reached_endpoints {inst} {
  set found {}
  set seen [dict create [$inst getName] 1]
  set waiting [list $inst]
  while {[llength $waiting] > 0 && [dict size $seen] < 2000} {
    set waiting [lassign $waiting current]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      foreach port [$net getBTerms] {
        set name [string map {\\ {}} [$port getName]]
        if {[info exists ::is_endpoint($name)]} {
          dict set found $name 1
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set name [endpoint_name $load]
        set next [$load getInst]
        if {[info exists ::is_endpoint($name)]} {
          dict set found $name 1
        } elseif {![dict exists $seen [$next getName]] && ![timed_cell $next]} {
          dict set seen [$next getName] 1
          lappend waiting $next
        }
      }
    }
  }
  return [dict keys $found]
}
foreach key [array names hold_slack] {
  set ::is_endpoint([lindex [split $key ,] 1]) 1
}

proc scan_data_pin {pin} {
  return [expr {[string match */SCD $pin] || [string match scan_lockup_*/D $pin] || [string match scan_out* $pin]}]
}

# classes of the buffers
set classes {shift capture functional untimed}
foreach class $classes {
  set class_cells($class) 0
  set class_area($class) 0.0
}
foreach mode $modes {
  set needed($mode) 0
}
set untimed {}

# A buffer on data paths alone is classed by capture against func and bist,
# and one that also feeds scan data pins, or data pins timed in shift
# alone, by all modes.
set mode_class {func functional bist functional capture capture shift shift}
dict for {name cell_size} $hold_buffers {
  set endpoints [reached_endpoints [$block findInst $name]]
  set scan_pins 0
  foreach pin $endpoints {
    incr scan_pins [scan_data_pin $pin]
  }
  set worst_mode ""
  set worst_slack 1e30
  set class ""
  set class_slack 1e30
  foreach pin $endpoints {
    foreach mode $modes {
      if {![info exists hold_slack($mode,$pin)]} {
        continue
      }
      set slack $hold_slack($mode,$pin)
      if {$slack < $worst_slack} {
        set worst_slack $slack
        set worst_mode $mode
      }
      if {($mode ne "shift" || $scan_pins > 0) && $slack < $class_slack} {
        set class_slack $slack
        set class [dict get $mode_class $mode]
      }
    }
  }
  if {$worst_mode eq ""} {
    set class untimed
    lappend untimed $name
  } else {
    incr needed($worst_mode)
    if {$class eq "" || ($scan_pins > 0 && $scan_pins == [llength $endpoints])} {
      set class shift
    }
  }
  incr class_cells($class)
  set class_area($class) [expr {$class_area($class) + $cell_size}]
}

set total_area 0.0
foreach class $classes {
  set total_area [expr {$total_area + $class_area($class)}]
  puts [format "hold: %-10s %6d cells %9.0f um2 %6.2f%% of the cell area" \
    $class $class_cells($class) $class_area($class) [expr {100 * $class_area($class) / $cell_area}]]
}
puts [format "hold: %-10s %6d cells %9.0f um2 %6.2f%% of %.0f um2" \
  all [dict size $hold_buffers] $total_area [expr {100 * $total_area / $cell_area}] $cell_area]
puts "hold: worst hold at their endpoints in func $needed(func), shift $needed(shift),\
  capture $needed(capture), bist $needed(bist)"
if {[llength $untimed] > 0} {
  fail "[llength $untimed] hold buffers reach no endpoint with a hold check: [lrange $untimed 0 9]"
}
