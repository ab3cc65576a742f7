# Core clock insertion, skew and clock-path slew of a built tree, in one mode and corner
#
# Skew is the spread of insertion over the sinks that one edge of clk at its
# pad fires: every register, latch and SRAM clock pin that clk reaches,
# directly or through the clocks generated from it at the group gates, split
# into those fired by the rising edge and those fired by the falling edge
# (the report flops behind their inverter, and the lockup latches). Clock
# gates are no sinks. Each shift group counts from its own edge.
set mode $::env(MODE)
set corner $::env(CORNER)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$mode.sdc"}]
set core_clock clk
set insertion_limit 3.5
set skew_limit 0.6
set failures 0
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

proc verdict {ok what} {
  if {$ok} {
    puts "clock: pass $what"
  } else {
    puts "clock: FAIL $what"
    incr ::failures
  }
}

proc readable {path} {
  if {![file readable $path]} {
    error "clock: cannot read $path"
  }
  return $path
}

# Liberty of the corner: standard cells, pads and SRAMs
set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
foreach {name libraries} $corners {
  if {$corner eq $name || $corner eq [lindex $libraries 0]} {
    lassign $libraries cell_corner pad_corner sram_corner
  }
}
if {![info exists cell_corner]} {
  error "clock: no corner $corner"
}
read_db [readable $::env(IN_DB)]
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "clock: no design in $::env(IN_DB)"
}
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners $corner
# the kit flow's Liberty where it has a view, as sign-off reads
proc liberty_of {kit_path} {
  set flow_view $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[file tail $kit_path]
  return [readable [expr {[file exists $flow_view] ? $flow_view : $kit_path}]]
}
read_liberty [liberty_of $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
read_liberty [readable $kit/sg13g2_io/lib/sg13g2_io_$pad_corner.lib]
set sram_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
foreach master [lsort -unique $sram_masters] {
  read_liberty [liberty_of $kit/sg13g2_sram/lib/${master}_$sram_corner.lib]
}
source [readable $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl]

# Constraints of the mode
#
# The generated clocks and the clock-path transition limits are noted while
# the constraints run, so that a limit set in any sourced file, on any clock,
# is found.
set generated {}
set slew_limits {}
proc note_generated {command op} {
  set name ""
  set source ""
  set master ""
  set inverted 0
  for {set i 1} {$i < [llength $command]} {incr i} {
    switch -- [lindex $command $i] {
      -name { set name [lindex $command [incr i]] }
      -source { set source [lmap object [lindex $command [incr i]] {get_full_name $object}] }
      -master_clock { set master [lmap object [lindex $command [incr i]] {get_name $object}] }
      -edges { set inverted [expr {[lindex $command [incr i] 0] % 2 == 0}] }
      -invert { set inverted 1 }
    }
  }
  lappend ::generated [list $name $source $master $inverted]
}
proc note_slew_limit {command op} {
  set clock_path 0
  set edges {rise fall}
  set words {}
  foreach word [lrange $command 1 end] {
    switch -- $word {
      -clock_path { set clock_path 1 }
      -data_path {}
      -rise { set edges rise }
      -fall { set edges fall }
      default { lappend words $word }
    }
  }
  if {!$clock_path} {
    return
  }
  lassign $words value objects
  foreach object $objects {
    foreach edge $edges {
      set key [list [get_name $object] $edge]
      if {![dict exists $::slew_limits $key] || $value < [dict get $::slew_limits $key]} {
        dict set ::slew_limits $key $value
      }
    }
  }
}
trace add execution create_generated_clock enter note_generated
trace add execution set_max_transition enter note_slew_limit
read_sdc [readable $sdc]
trace remove execution create_generated_clock enter note_generated
trace remove execution set_max_transition enter note_slew_limit
set_propagated_clock [all_clocks]

# The derates of on-chip variation are taken off: they are a margin of the
# timing checks, and with them the skew would hold 10% of the insertion.
unset_timing_derate

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef [readable $::env(SPEF)]
  set parasitics "SPEF $::env(SPEF)"
} else {
  # The routing scripts' layer rule is set again, because the estimate prices
  # clock trunks by the clock layers stored in the database. The fill stage
  # stores Metal2 to Metal5 there, although the trunks were routed on Metal4
  # and Metal5.
  set signal_layers Metal2-Metal5
  source [readable flow/route_layers.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
sta::find_timing 1

proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# the core clock and the clocks generated from it
if {[get_clocks -quiet $core_clock] eq ""} {
  error "clock: $sdc defines no clock $core_clock"
}
set family [list $core_clock]
set inverted($core_clock) 0
set family_sources [lmap pin [get_property [get_clocks $core_clock] sources] {get_full_name $pin}]
set grown 1
while {$grown} {
  set grown 0
  foreach entry $generated {
    lassign $entry name source master flipped
    if {$name in $family} continue
    set from_family [expr {[llength $master] > 0 && [lindex $master 0] in $family}]
    foreach pin $source {
      if {$pin in $family_sources} {
        set from_family 1
      }
    }
    if {$from_family} {
      lappend family $name
      set inverted($name) $flipped
      lappend family_sources {*}[lmap pin [get_property [get_clocks $name] sources] {get_full_name $pin}]
      set grown 1
    }
  }
}
puts "clock: mode $mode, corner $corner, parasitics $parasitics, clocks [join $family {, }]"

# A SPEF must hold every clock net that the chip drives, or those nets
# would be timed without wires.
set clock_nets [sta::find_all_clk_nets]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unannotated [lmap line [split [sta::redirect_string_end] "\n"] {
    expr {[string match " *" $line] ? [string trim $line] : [continue]}
  }]
  set bare {}
  foreach net $clock_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [get_full_name [sta_pin $iterm]] in $unannotated} {
        lappend bare [$net getName]
      }
    }
  }
  if {[llength $bare] > 0} {
    error "clock: $::env(SPEF) holds no parasitics for [llength $bare] clock nets, such as [lindex $bare 0]"
  }
}

# Active edges of a clock pin, from the Liberty arcs out of it: clock to
# output where the cell has one, else its setup checks.
proc active_edges {pin} {
  set cell [[$pin instance] liberty_cell]
  set port [get_property $pin lib_pin_name]
  set key "[get_name $cell]/$port"
  if {[info exists ::active_edges($key)]} {
    return $::active_edges($key)
  }
  set launch {}
  set check {}
  foreach arc_set [$cell timing_arc_sets] {
    if {[get_name [$arc_set from]] ne $port} continue
    set role [$arc_set role]
    foreach arc [$arc_set timing_arcs] {
      if {$role in {"Reg Clk to Q" "Latch En to Q"}} {
        lappend launch [$arc from_edge_name]
      } elseif {$role eq "setup"} {
        lappend check [$arc from_edge_name]
      }
    }
  }
  set ::active_edges($key) [lsort -unique [expr {[llength $launch] ? $launch : $check}]]
  return $::active_edges($key)
}

# Clock, clock edge and delay from that edge of the latest arrival at a pin
proc late_arrival {pin edge} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $edge max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ [\^v](?:max|min) (\S+) ([\^v])} [$path tag] -> clock clock_edge]} {
    return {}
  }
  set clock_edge [expr {$clock_edge eq "^" ? "rise" : "fall"}]
  return [list $clock $clock_edge [expr {([$path arrival] - [[get_clocks $clock] time $clock_edge]) * 1e9}]]
}

# A built tree drives every sink from a buffer or inverter. A sink straight
# on a gate, mux or pad would be timed too, and its figures would hide that
# the tree is missing there.
proc on_tree {pin} {
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [[[sta_pin $iterm] instance] liberty_cell]
      return [expr {$cell ne "NULL" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
    }
  }
  return 0
}

# Insertion counts from the pin of the clk pad cell. The bond pad and the
# board's driver in front of it are left out, because their delay rests on
# the board model of the constraints, not on the tree.
set source_port [get_full_name [lindex [get_property [get_clocks $core_clock] sources] 0]]
set bterm [$block findBTerm $source_port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
  error "clock: $core_clock has no port net"
}
set pad_pins {}
foreach iterm [[$bterm getNet] getITerms] {
  if {[string match PAD* [[[$iterm getInst] getMaster] getType]]} {
    lappend pad_pins [sta_pin $iterm]
  }
}
if {[llength $pad_pins] != 1} {
  error "clock: [llength $pad_pins] pad cell pins on the $source_port port"
}
set pad_pin [lindex $pad_pins 0]
foreach edge {rise fall} {
  lassign [late_arrival $pad_pin $edge] clock clock_edge delay
  if {$clock ne $core_clock || $clock_edge ne $edge} {
    error "clock: no arrival of $core_clock read at [get_full_name $pad_pin]"
  }
  set pad_delay($edge) $delay
}
puts [format "clock: from %s, which the %s port reaches in %.3f ns rising and %.3f ns falling" \
  [get_full_name $pad_pin] $source_port $pad_delay(rise) $pad_delay(fall)]

# Insertion at every sink, by the edge of clk at the pad that fires it.
# Every figure is a late arrival, so that the skew compares like with like.
#
# The BIST clock pins of the SRAMs hold only setup and hold checks, so they
# are not among the registers' clock pins and are added by hand.
set sink_pins [all_registers -clock_pins]
set sink_names [lmap pin $sink_pins {get_full_name $pin}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta_pin $iterm]
    if {[sta::is_clock $pin] && [get_full_name $pin] ni $sink_names} {
      lappend sink_pins $pin
    }
  }
}
# Late branches
#
# A speed grade delays the gated clock of a few registers on purpose
# (flow/cts.tcl, late clock branches), and its settings name the gates. The
# sinks below them count in the skew like every other, and their offset from
# the other sinks is reported.
array set stage_settings {}
if {[info exists ::env(STAGE_SETTINGS)] && $::env(STAGE_SETTINGS) ne ""} {
  source [readable $::env(STAGE_SETTINGS)]
}
set late_gates [expr {[info exists stage_settings(late_clock_gates)] ? $stage_settings(late_clock_gates) : {}}]
proc branch_gate {net} {
  set name [$net getName]
  if {[info exists ::branch_gate($name)]} {
    return $::branch_gate($name)
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set gate [branch_gate [$input getNet]]
      }
    } else {
      set gate [$inst getName]
    }
  }
  set ::branch_gate($name) $gate
  return $gate
}
proc late_delay {pin} {
  set gate [branch_gate [[sta::sta_to_db_pin $pin] getNet]]
  foreach {pattern delay} $::late_gates {
    if {[string match $pattern $gate]} {
      return $delay
    }
  }
  return ""
}

set sinks 0
set sram_sinks 0
set off_tree {}
set unread {}
foreach pin $sink_pins {
  set ours 0
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] in $family} {
      set ours 1
    }
  }
  if {!$ours} continue
  set name [get_full_name $pin]
  set insertion ""
  foreach edge [active_edges $pin] {
    lassign [late_arrival $pin $edge] clock clock_edge delay
    if {$clock ni $family} continue
    set rising [expr {($clock_edge eq "rise") != $inverted($clock)}]
    set delay [expr {$delay - $pad_delay([expr {$rising ? "rise" : "fall"}])}]
    if {$insertion eq "" || $delay > $insertion} {
      set insertion $delay
      set pad_edge [expr {$rising ? "rising" : "falling"}]
    }
  }
  if {$insertion eq ""} {
    lappend unread $name
    continue
  }
  incr sinks
  if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
    incr sram_sinks
  }
  if {![on_tree $pin]} {
    lappend off_tree $name
  }
  set planned [late_delay $pin]
  if {$planned ne ""} {
    lappend late_insertions($pad_edge) [list $insertion $name $planned]
  } else {
    lappend insertions($pad_edge) [list $insertion $name]
  }
}
if {[llength $unread] > 0} {
  error "clock: no arrival of $core_clock read at [llength $unread] sinks, such as [lindex $unread 0]"
}
if {$sinks == 0 || $sram_sinks == 0} {
  error "clock: $core_clock reaches $sinks sinks, $sram_sinks of them SRAM clock pins"
}
verdict [expr {[llength $off_tree] == 0}] [format "tree: %d of %d sinks on a buffer or inverter, %d of them SRAM clock pins%s" \
  [expr {$sinks - [llength $off_tree]}] $sinks $sram_sinks \
  [expr {[llength $off_tree] ? ", not [lindex $off_tree 0]" : ""}]]

set all [lsort -real -index 0 [concat {*}[lmap pad_edge [array names insertions] {set insertions($pad_edge)}] \
  {*}[lmap pad_edge [array names late_insertions] {lmap entry $late_insertions($pad_edge) {lrange $entry 0 1}}]]]
set total 0.0
foreach entry $all {
  set total [expr {$total + [lindex $entry 0]}]
}
lassign [lindex $all end] latest latest_pin
verdict [expr {$latest <= $insertion_limit}] [format \
  "insertion max %.3f ns, min %.3f ns, mean %.3f ns, limit %.1f ns (latest %s)" \
  $latest [lindex $all 0 0] [expr {$total / $sinks}] $insertion_limit $latest_pin]
# Skew over every sink of each pad edge, the late branches included
foreach pad_edge {rising falling} {
  set group {}
  if {[info exists insertions($pad_edge)]} {
    set group $insertions($pad_edge)
  }
  set late_count 0
  if {[info exists late_insertions($pad_edge)]} {
    set late_count [llength $late_insertions($pad_edge)]
    lappend group {*}[lmap entry $late_insertions($pad_edge) {lrange $entry 0 1}]
  }
  if {[llength $group] == 0} continue
  set group [lsort -real -index 0 $group]
  set skew [expr {[lindex $group end 0] - [lindex $group 0 0]}]
  verdict [expr {$skew <= $skew_limit}] [format \
    "skew %.3f ns over %d sinks of the %s edge, %d of them below late clock gates, limit %.1f ns (%.3f ns at %s to %.3f ns at %s)" \
    $skew [llength $group] $pad_edge $late_count $skew_limit [lindex $group 0 0] [lindex $group 0 1] \
    [lindex $group end 0] [lindex $group end 1]]
}
if {[llength $late_gates] > 0 && [array size late_insertions] == 0} {
  error "clock: no sink below the late clock gates $late_gates"
}

# Late branches, their offset from the other sinks of their edge
foreach pad_edge [array names late_insertions] {
  set group [lsort -real -index 0 $late_insertions($pad_edge)]
  set late_sum 0.0
  foreach entry $group {
    set late_sum [expr {$late_sum + [lindex $entry 0]}]
  }
  set others_sum 0.0
  foreach entry $insertions($pad_edge) {
    set others_sum [expr {$others_sum + [lindex $entry 0]}]
  }
  set offset [expr {$late_sum / [llength $group] - $others_sum / [llength $insertions($pad_edge)]}]
  puts [format "clock: late branches: %d sinks of the %s edge %.3f ns after the mean of the others (planned %.3f ns)" \
    [llength $group] $pad_edge $offset [lindex $group 0 2]]
}

# Slew at every pin of the clock nets, the board side of the pads left out
set checked 0
set worst_slack Inf
set largest 0.0
set largest_pin ""
foreach net $clock_nets {
  if {[llength [$net getBTerms]] > 0} continue
  foreach iterm [$net getITerms] {
    set pin [sta_pin $iterm]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {![string is double -strict $slew]} {
        error "clock: no slew read at [get_full_name $pin]"
      }
      if {$slew > $largest} {
        set largest $slew
        set largest_pin [get_full_name $pin]
      }
      set limit Inf
      foreach clock $clocks {
        if {[dict exists $slew_limits [list $clock $edge]]} {
          set limit [expr {min($limit, [dict get $slew_limits [list $clock $edge]])}]
        }
      }
      if {$limit == Inf} continue
      incr checked
      if {$limit - $slew < $worst_slack} {
        set worst_slack [expr {$limit - $slew}]
        set worst [list $slew $limit [get_full_name $pin]]
      }
    }
  }
}
if {[dict size $slew_limits] == 0} {
  puts [format "clock: pass slew unlimited, %s sets no clock-path transition limit (largest %.3f ns at %s)" \
    $sdc $largest $largest_pin]
} elseif {$checked == 0} {
  error "clock: the clock-path transition limits of $sdc reach no pin ([dict keys $slew_limits])"
} else {
  verdict [expr {$worst_slack >= 0}] [format "slew %.3f ns against %.3f ns at %s, worst of %d pin edges" \
    {*}$worst $checked]
}

if {$failures > 0} {
  puts "clock: $failures failed"
  exit 1
}
puts "clock: all passed"
