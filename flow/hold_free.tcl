# Paths kept free of hold cells
#
# The moment update adds the record that an SRAM reads to the run sums and
# writes it back in the next cycle, so the path from A_DOUT to A_DIN has no
# time to spare. Its hold misses come only from the short paths out of the
# run-sum and readout registers, but the repair pads the net at the SRAM
# pin, which both share. A speed grade names such paths by their macros and
# pins, and every net that lies on one of them is left untouched while hold
# is repaired, so that the repair delays the register branches instead.

proc pin_nets {inst_pattern pin_pattern} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $inst_pattern [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  if {[llength $nets] == 0} {
    error "hold free: no nets on $inst_pattern/$pin_pattern"
  }
  return $nets
}

# nets reached through combinational cells, forward to loads or backward to
# drivers
proc cone_nets {queue direction} {
  set found [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        continue
      }
      set entry [expr {$direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
      if {!$entry} {
        continue
      }
      foreach next [$inst getITerms] {
        set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return $found
}

proc hold_free_nets {} {
  set nets {}
  foreach {macros from to} [setting hold_free_paths {}] {
    set forward [cone_nets [pin_nets $macros $from] forward]
    set backward [cone_nets [pin_nets $macros $to] backward]
    dict for {name net} $forward {
      if {[dict exists $backward $name]} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# Setup repair also pads hold where its own changes broke it, and can put
# delay cells on these paths. Those cells are taken out again before the
# hold repair proper.
proc drop_hold_cells_on_free_paths {} {
  if {[llength [setting hold_free_paths {}]] == 0} {
    return
  }
  set free [dict create]
  foreach net [hold_free_nets] {
    dict set free [$net getName] 1
  }
  set dropped {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^hold[0-9]+$} [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [dict exists $free [[$input getNet] getName]]} {
      lappend dropped [$inst getName]
    }
  }
  puts "hold free: [llength $dropped] hold cells taken off the free paths"
  if {[llength $dropped] > 0} {
    remove_buffers {*}$dropped
  }
}

# The cones are traced afresh each time, since repairs add cells on them.
proc keep_hold_free {on} {
  if {$on} {
    set ::hold_free_nets [hold_free_nets]
    if {[llength [setting hold_free_paths {}]] > 0} {
      puts "hold free: [llength $::hold_free_nets] nets kept free of hold cells"
    }
  }
  foreach net $::hold_free_nets {
    $net setDoNotTouch $on
  }
}
set ::hold_free_nets {}

proc report_hold_free_paths {title} {
  foreach {macros from to} [setting hold_free_paths {}] {
    puts "hold free: $title, worst paths into $macros/$to"
    report_checks -path_delay max -through [get_pins $macros/$to] -format full -digits 3
    report_checks -path_delay min -through [get_pins $macros/$to] -corner fast -format full -digits 3
  }
}
