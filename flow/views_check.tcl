# The abstract and the timing models read back in a board that holds one chip
set view_dir $::env(VIEW_DIR)
set top $::env(TOP)
set corners $::env(CORNERS)
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "check: ok $what"
  } else {
    puts "check: FAIL $what"
    incr ::failures
  }
}

# abstract: a block with every signal pin on a bond pad clear of the
# obstructions on its layer
read_lef $::env(TECH_LEF)
read_lef $view_dir/$top.lef
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "check: no macro $top in $view_dir/$top.lef"
}
set microns [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set width [expr {[$master getWidth] / $microns}]
set height [expr {[$master getHeight] / $microns}]
verdict [expr {[$master getType] eq "BLOCK"}] "abstract is a block of $width x $height um"

set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set signal_pins {}
set supply_pins {}
set blocked {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supply_pins [$mterm getName]
    continue
  }
  lappend signal_pins [$mterm getName]
  set reachable 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set clear 1
      foreach rect [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
        lassign $rect x0 y0 x1 y1
        if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
          set clear 0
        }
      }
      if {$layer eq "TopMetal2" && $clear} {
        set reachable 1
      }
    }
  }
  if {!$reachable} {
    lappend blocked [$mterm getName]
  }
}
verdict [expr {[llength $signal_pins] > 0 && [llength $supply_pins] > 0}] \
  "abstract has [llength $signal_pins] signal and [llength $supply_pins] supply pins"
verdict [expr {[llength $blocked] == 0}] "every signal pin is reachable on TopMetal2 (blocked: [llength $blocked] [lrange $blocked 0 4])"

# A board netlist that ties every signal pin of the chip to a port of the
# same name, with buses as in the abstract
set buses {}
foreach name $signal_pins {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
  } else {
    dict set buses $name {}
  }
}
set declarations {}
set connections {}
dict for {base bits} $buses {
  set direction [string tolower [[$master findMTerm [expr {$bits eq {} ? $base : "$base\[[lindex $bits 0]\]"}]] getIoType]]
  set range [expr {$bits eq {} ? "" : "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "}]
  lappend declarations "  $direction $range$base;"
  lappend connections ".$base\($base\)"
}
set board $::env(OUT_DIR)/board.v
set channel [open $board w]
puts $channel "module board ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $top u_chip ([join $connections {, }]);"
puts $channel "endmodule"
close $channel

# timing models: one corner each, with the same pins as the abstract
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $view_dir/${top}_$corner.lib
}
read_verilog $board
link_design board

foreach corner $corners {
  set library ${top}_$corner
  set cell [get_lib_cells -quiet $library/$top]
  if {$cell eq ""} {
    verdict 0 "$corner: no cell $top in library $library"
    continue
  }
  set names [lmap pin [get_lib_pins $library/$top/*] { get_property $pin name }]
  set bus_names [dict keys [dict filter $buses value ?*]]
  set bits [lmap name $names { expr {$name in $bus_names ? [continue] : $name} }]
  set missing [lmap name $signal_pins { expr {$name in $bits ? [continue] : $name} }]
  set extra [lmap name $bits { expr {$name in $signal_pins ? [continue] : $name} }]
  verdict [expr {[llength $missing] == 0 && [llength $extra] == 0}] \
    "$corner: [llength $bits] model pins, [llength $missing] missing from the model, [llength $extra] not in the abstract"
  puts [format "check: figure %s area %.0f um2" $corner [get_property $cell area]]
}

# The specification's port budgets on propagated clocks. With ideal clocks
# the timer takes the model's clock tree delay off every arc.
set core_period [expr {[info exists ::env(CORE_PERIOD)] ? $::env(CORE_PERIOD) : 10.0}]
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name pix_clk -period 12.5 [get_ports pix_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]
set_propagated_clock [all_clocks]
set_input_delay -clock pix_clk 5.0 [get_ports {pix_data[*] pix_fval pix_lval}]
set_output_delay -clock clk 0.0 [get_ports {rpt_data[*] rpt_valid}]
set_load 5.0 [all_outputs]

foreach corner $corners {
  set setup [find_timing_paths -path_delay max -corner $corner -to [get_pins {u_chip/pix_data[0]}]]
  verdict [expr {[llength $setup] == 1}] "$corner: setup arc from pix_data\[0\] to pix_clk"
  foreach path $setup {
    puts [format "check: figure %s pix_data\[0\] setup slack %.3f ns with 5.0 ns input delay at 12.5 ns, setup %.3f ns at the pin" \
      $corner [get_property $path slack] [expr {[$path margin] * 1e9}]]
  }
  set output [find_timing_paths -path_delay max -corner $corner -to [get_ports {rpt_data[0]}]]
  verdict [expr {[llength $output] == 1}] "$corner: clock-to-output arc from clk to rpt_data\[0\]"
  foreach path $output {
    puts [format "check: figure %s rpt_data\[0\] %.3f ns after the falling clk edge into 5 pF" \
      $corner [expr {[$path data_arrival_time] * 1e9 - $core_period / 2.0}]]
  }
}

if {$failures > 0} {
  puts "check: FAIL $failures"
  exit 1
}
puts "check: pass"
