# Pad list from the routed DEF, checked against the pad plan
#
# tclsh flow/pad_list.tcl DEF LEF OUT

lassign $argv def_file lef_file out_file
source [file join [file dirname [info script]] pad_ring.tcl]

# pad cells and I/O fillers of the library, with their size in um
set channel [open $lef_file]
set macro ""
while {[gets $channel line] >= 0} {
  if {[regexp {^MACRO\s+(\S+)} $line -> name]} {
    set macro $name
  } elseif {[regexp {^\s+CLASS\s+PAD\s+(\S+)} $line -> class]} {
    set pad_class($macro) $class
  } elseif {[regexp {^\s+SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
    set size($macro) [list $width $height]
  }
}
close $channel

# pads, fillers and bond pads of the DEF, and the nets on their pad pins
set channel [open $def_file]
set section ""
set net ""
set pads {}
set fillers {}
while {[gets $channel line] >= 0} {
  if {[regexp {^(COMPONENTS|NETS|SPECIALNETS|END)\M} $line -> word]} {
    set section [expr {$word eq "END" ? "" : $word}]
    continue
  }
  if {[regexp {^DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^UNITS DISTANCE MICRONS\s+(\d+)} $line -> units]} {
    set dbu $units
  }
  switch $section {
    COMPONENTS {
      if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)} \
             $line -> inst master x y orient]} {
        if {![info exists pad_class($master)]} {
          continue
        }
        set place($inst) [list $master $x $y $orient]
        if {$pad_class($master) eq "SPACER"} {
          if {$master ne "sg13g2_Corner"} {
            lappend fillers $inst
          }
        } else {
          lappend pads $inst
        }
      }
    }
    NETS - SPECIALNETS {
      if {[regexp {^\s*-\s+(\S+)(.*)$} $line -> name rest]} {
        set net $name
        set line $rest
      }
      if {$net eq ""} {
        continue
      }
      foreach {-> inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $line] {
        if {$pin eq "pad"} {
          set pad_net($inst) $net
        }
      }
      if {[regexp {[+;]} $line]} {
        set net ""
      }
    }
  }
}
close $channel
if {![info exists die] || [llength $pads] == 0} {
  error "pads: no die or no pads in $def_file"
}

# The side is the die edge nearest to the pad's centre. The position is
# the centre in um, and the offset along the edge orders a side's pads.
proc outline {inst} {
  lassign $::place($inst) master x y orient
  lassign $::size($master) width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  set scale [expr {double($::dbu)}]
  return [list [expr {$x / $scale}] [expr {$y / $scale}] \
    [expr {$x / $scale + $width}] [expr {$y / $scale + $height}]]
}
proc side_of {inst} {
  lassign [outline $inst] x0 y0 x1 y1
  lassign $::die dx0 dy0 dx1 dy1
  set scale [expr {double($::dbu)}]
  set distances [list \
    south [expr {$y0 - $dy0 / $scale}] north [expr {$dy1 / $scale - $y1}] \
    west [expr {$x0 - $dx0 / $scale}] east [expr {$dx1 / $scale - $x1}]]
  set best ""
  foreach {side distance} $distances {
    if {$best eq "" || $distance < $nearest} {
      set best $side
      set nearest $distance
    }
  }
  return $best
}
proc along {inst} {
  lassign [outline $inst] x0 y0 x1 y1
  if {[side_of $inst] in {south north}} {
    return [list $x0 $x1]
  }
  return [list $y0 $y1]
}

# the port or supply on each pad, through its bond pad for supply pads
set failures {}
foreach inst $pads {
  if {[info exists pad_net($inst)]} {
    set carries($inst) $pad_net($inst)
  } elseif {[info exists pad_net(IO_BOND_$inst)]} {
    set carries($inst) $pad_net(IO_BOND_$inst)
  } else {
    set carries($inst) ""
    lappend failures "$inst carries no port or supply"
  }
}

# every pad on the side that the pad plan gives it
foreach edge $pad_edges {
  foreach group $pad_groups($edge) {
    foreach name [lindex $group 1] {
      set planned_side($name) $edge
    }
  }
}
foreach inst $pads {
  set side [side_of $inst]
  lappend by_side($side) $inst
  if {![info exists planned_side($inst)]} {
    lappend failures "$inst is not in the pad plan"
  } elseif {$planned_side($inst) ne $side} {
    lappend failures "$inst is on the $side side, planned on the $planned_side($inst)"
  }
}

# Along each row, no pad may abut a supply pad, and fillers must close
# every gap between the corners.
foreach inst $fillers {
  set side [side_of $inst]
  lappend row_fillers($side) $inst
}
foreach side $pad_edges {
  set row {}
  foreach inst [concat [expr {[info exists by_side($side)] ? $by_side($side) : {}}] \
                       [expr {[info exists row_fillers($side)] ? $row_fillers($side) : {}}]] {
    lappend row [concat [along $inst] [list $inst]]
  }
  set row [lsort -real -index 0 $row]
  set previous ""
  foreach item $row {
    lassign $item start end inst
    if {$previous ne ""} {
      lassign $previous last_start last_end last_inst
      if {abs($start - $last_end) > 0.001} {
        lappend failures "gap of [expr {$start - $last_end}] um between $last_inst and $inst on the $side side"
      }
      if {$inst in $pads && $last_inst in $pads
          && ([is_supply_pad $inst] || [is_supply_pad $last_inst])} {
        lappend failures "$last_inst abuts $inst on the $side side"
      }
    }
    set previous $item
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "pads: FAIL $failure"
  }
  exit 1
}

# the list, in the plan's order along each side
set lines {}
lappend lines ".. Generated by flow/pad_list.tcl from the routed layout (make pads). Do not edit."
lappend lines ""
lappend lines "Pad list"
lappend lines "========"
lappend lines ""
lappend lines "The chip has [llength $pads] pads on a die of\
  [format %.0f [expr {([lindex $die 2] - [lindex $die 0]) / double($dbu)}]] um square. Positions are the\
  centres of the pad cells, measured from the die's lower left corner. South and north run west to\
  east, west and east run south to north. A supply pad names the net of its bond pad."
lappend lines ""
lappend lines ".. list-table::"
lappend lines "   :header-rows: 1"
lappend lines ""
lappend lines "   * - Pad"
lappend lines "     - Cell"
lappend lines "     - Side"
lappend lines "     - X (um)"
lappend lines "     - Y (um)"
lappend lines "     - Port or supply"
foreach side $pad_edges {
  set row {}
  foreach inst $by_side($side) {
    lappend row [list [lindex [along $inst] 0] $inst]
  }
  foreach item [lsort -real -index 0 $row] {
    set inst [lindex $item 1]
    lassign [outline $inst] x0 y0 x1 y1
    lappend lines "   * - ``$inst``"
    lappend lines "     - ``[lindex $place($inst) 0]``"
    lappend lines "     - $side"
    lappend lines "     - [format %.1f [expr {($x0 + $x1) / 2}]]"
    lappend lines "     - [format %.1f [expr {($y0 + $y1) / 2}]]"
    lappend lines "     - ``$carries($inst)``"
  }
}
set temporary $out_file.next
set channel [open $temporary w]
puts $channel [join $lines \n]
close $channel
file rename -force $temporary $out_file
puts "pads: [llength $pads] pads on their planned sides, fillers between supply pads, written to $out_file"
