# Abstract, netlists and flat constraints of the final layout
source flow/views_setup.tcl
set_thread_count $::env(THREADS)
read_corner_liberty slow_1p08V_125C
read_db $::env(IN_DB)
set block [ord::get_db_block]
set out_dir $::env(OUT_DIR)
set top $::env(TOP)

# Abstract with pins on the bond pads
#
# Every layer is blocked over the die, and TopMetal2 inside the ring of bond
# pads. The abstract writer also blocks TopMetal2 over the bond pads
# themselves, which would leave no pin reachable, so that obstruction is
# cut back to the inner edge of the pads.
set lef $out_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef

set die [$block getDieArea]
set inner [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set pad_boxes 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      incr pad_boxes
      set gaps [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
        [expr {[$die xMax] - [$box xMax]}] [expr {[$die yMax] - [$box yMax]}]]
      switch [lsearch -exact $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { lset inner 0 [expr {max([lindex $inner 0], [$box xMax])}] }
        1 { lset inner 1 [expr {max([lindex $inner 1], [$box yMax])}] }
        2 { lset inner 2 [expr {min([lindex $inner 2], [$box xMin])}] }
        3 { lset inner 3 [expr {min([lindex $inner 3], [$box yMin])}] }
      }
    }
  }
}
if {$pad_boxes == 0} {
  error "views: no port pin on TopMetal2"
}
set microns [expr {double([$block getDbUnitsPerMicron])}]
set inner_rect [join [lmap value $inner { format %g [expr {$value / $microns}] }]]

set channel [open $lef]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
set layer ""
set written {}
set cut 0
set section ""
foreach line $lines {
  set words [string trim $line]
  if {$words eq "OBS"} {
    set section obstruction
  } elseif {$words eq "END"} {
    set section ""
  }
  regexp {^LAYER (\S+) ;$} $words -> layer
  if {$section eq "obstruction" && $layer eq "TopMetal2" && [string match "RECT *" $words]} {
    regsub {RECT .*;} $line "RECT  $inner_rect ;" line
    incr cut
  }
  lappend written $line
}
if {$cut != 1} {
  error "views: expected one TopMetal2 obstruction in $lef, found $cut"
}
set channel [open $lef w]
puts $channel [join $written \n]
close $channel
stamp_view $lef flow/views.tcl
puts "views: abstract with [llength [$block getBTerms]] ports, TopMetal2 blocked inside $inner_rect um"

# Netlists without the filler, spacer and corner cells, which carry only
# their supply pins. The bond pads hold no logic either and are left out of
# the plain netlist, but the one with supply pins keeps them, since they
# join the supply pads to the supply ports.
set spacers {}
set bond_pads {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    switch [$master getType] {
      CORE_SPACER - PAD_SPACER { lappend spacers [$master getName] }
      COVER { lappend bond_pads [$master getName] }
    }
  }
}
write_verilog -remove_cells [concat $spacers $bond_pads] $out_dir/$top.v
write_verilog -include_pwr_gnd -remove_cells $spacers $out_dir/$top.pg.v
stamp_view $out_dir/$top.v flow/views.tcl
stamp_view $out_dir/$top.pg.v flow/views.tcl
puts "views: netlists without [llength $spacers] filler and spacer masters, the plain one also without [llength $bond_pads] bond pad masters"

# Constraints of every mode on propagated clocks, each written flat
set modes $::env(MODES)
set_mode [lindex $modes 0]
read_sdc constraints/[lindex $modes 0].sdc
set_propagated_clock [all_clocks]
foreach mode [lrange $modes 1 end] {
  read_sdc -mode $mode constraints/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
foreach mode $modes {
  set sdc $out_dir/${top}_$mode.sdc
  write_sdc -mode $mode $sdc
  stamp_view $sdc flow/views.tcl
  puts "views: constraints of $mode written"
}
