# Filler cells in the core rows of the routed layout
source flow/setup.tcl

# Plain fill cells only. The kit's decap cells break rule M1.b next to some
# cells, so they are left out.
set filler_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement -prefix FILLER_ $filler_masters
global_connect
check_placement

set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $filler_masters} {
    incr fillers
  }
}
puts "fill: $fillers filler cells"

# The fillers carry only their rails, which must not have added a router
# violation anywhere.
set report $::env(OUT_DRC)
drt::check_drc -output_file $report
set violations 0
set channel [open $report]
while {[gets $channel line] >= 0} {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $channel
puts "fill: $violations router violations after fill"
if {$violations > 0} {
  error "fill: filler cells left $violations router violations, see $report"
}

write_db $::env(OUT_DB)
