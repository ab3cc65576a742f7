# Worst slack of every scene, before and after the GDS's metal fill is added
# to the database as grounded metal
#
# The fill exists only in the GDS, so neither the flow nor sign-off extracts
# it. Grounded fill adds more capacitance than the floating fill of the chip,
# so the change is a bound.
source flow/setup.tcl
source flow/modes.tcl
source flow/extract.tcl

proc worst_slack_of {side scene} {
  set channel [file tempfile report serles_btk_fill.txt]
  close $channel
  report_checks -path_delay $side -scenes $scene -format end -group_path_count 1 -digits 4 > $report
  set input [open $report]
  set text [read $input]
  close $input
  file delete $report
  set slacks [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text]
  if {[llength $slacks] == 0} {
    error "fill-timing: no slack in the $side report of $scene"
  }
  set worst Inf
  foreach {- slack} $slacks {
    set worst [expr {min($worst, $slack)}]
  }
  return $worst
}

proc report_scenes {label} {
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts [format "fill-timing: %-7s %-13s setup %8.3f hold %8.3f" $label $name \
      [worst_slack_of max $name] [worst_slack_of min $name]]
  }
}

extract_corners
report_scenes without

# fill shapes as special wires of VSS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fill_wire [odb::dbSWire_create [$block findNet VSS] ROUTED]
set input [open $::env(FILL_SHAPES)]
set count 0
while {[gets $input line] >= 0} {
  if {[llength $line] != 5} {
    error "fill-timing: unread line '$line'"
  }
  lassign $line layer_name x1 y1 x2 y2
  if {![info exists layers($layer_name)]} {
    set layers($layer_name) [$tech findLayer $layer_name]
    if {$layers($layer_name) eq "NULL"} {
      error "fill-timing: no layer $layer_name"
    }
  }
  odb::dbSBox_create $fill_wire $layers($layer_name) $x1 $y1 $x2 $y2 FILLWIRE
  incr count
}
close $input
puts "fill-timing: $count fill shapes on VSS"

extract_corners
report_scenes with
