# Extracted parasitics at the corners that sign-off times

# Sign-off extracts once with the kit's rules and the technology LEF's cut
# resistances, and then scales capacitance by 1.12 for the slow corner
# (maximum RC) and by 0.88 for the fast one (minimum RC). Resistance stays
# as extracted at both.
set rc_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set rc_scale {slow 1.12 fast 0.88}

# The wire values of the kit's flow set the cuts to a tenth of this.
proc use_cut_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Nets with no wires, which are the port nets between a bond pad and its pad
# cell, are left unannotated by sign-off's extraction, so the timer sees only
# the pins there. We extract about 1.6 pF on each from the pad shapes, which
# would move every port path, so their copies are written with no wire load
# and a resistor of 1 milliohm from the first pin to each other one.
proc unwired_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] eq "NULL" && [llength [$net getBTerms]] > 0} {
      lappend names [$net getName]
    }
  }
  return $names
}

proc bare_net_sections {text names} {
  set index {}
  set map_start [string first "\n*NAME_MAP\n" $text]
  set map_end [string first "\n*PORTS" $text $map_start]
  if {$map_end < 0} {
    set map_end [string first "\n*D_NET" $text $map_start]
  }
  foreach line [split [string range $text $map_start $map_end] \n] {
    if {[regexp {^(\*[0-9]+) (.+)$} $line -> key name] && $name in $names} {
      lappend index $key
    }
  }
  if {[llength $index] != [llength $names]} {
    error "extract: [llength $names] nets without wires, [llength $index] of them in the SPEF's name map"
  }

  set pieces {}
  set position 0
  set starts {}
  foreach key $index {
    set start [string first "\n*D_NET $key " $text]
    if {$start < 0} {
      error "extract: no parasitics for $key in the SPEF"
    }
    lappend starts $start
  }
  foreach start [lsort -integer $starts] {
    set end [string first "\n*END" $text $start]
    set cap [string first "\n*CAP" $text $start]
    if {$cap < 0 || $cap > $end} {
      set cap $end
    }
    set header_end [string first "\n" $text [expr {$start + 1}]]
    regexp {^\n\*D_NET (\S+) } [string range $text $start $header_end] -> key
    set connections [string range $text $header_end [expr {$cap - 1}]]
    set pins [regexp -all -inline -line {^\*[PI] (\S+)} $connections]
    set resistors "\n*RES"
    set count 0
    foreach {- pin} [lrange $pins 2 end] {
      append resistors "\n[incr count] [lindex $pins 1] $pin 0.001"
    }
    lappend pieces [string range $text $position $start] "*D_NET $key 0" $connections $resistors
    set position $end
  }
  lappend pieces [string range $text $position end]
  return [join $pieces ""]
}

# Every scene is named after its corner, as slow, fast or MODE_slow and
# MODE_fast, and reads the copy of its corner.
proc extract_corners {} {
  use_cut_resistance

  set channel [file tempfile nominal serles_btk.spef]
  close $channel
  extract_to_spef $::rc_rules $nominal
  set input [open $nominal]
  set text [read $input]
  close $input
  file delete $nominal
  if {![regexp -line {^\*C_UNIT 1 PF$} $text]} {
    error "extract: the SPEF does not count capacitance in pF"
  }
  set text [bare_net_sections $text [unwired_nets]]

  set scenes {}
  foreach scene [get_scenes] {
    set name [get_name $scene]
    if {![regexp {(?:^|_)(slow|fast)$} $name -> corner]} {
      error "extract: scene $name names no corner of $::rc_scale"
    }
    dict lappend scenes $corner $name
  }
  dict for {corner scale} $::rc_scale {
    if {![dict exists $scenes $corner]} {
      error "extract: no scene of corner $corner"
    }
    set channel [file tempfile copy serles_btk_$corner.spef]
    regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
    puts -nonewline $channel $scaled
    close $channel
    foreach name [dict get $scenes $corner] {
      read_spef -corner $name $copy
    }
    file delete $copy
    puts "extract: capacitance times $scale at [join [dict get $scenes $corner] {, }]"
  }
}
