# Liberty model of the chip at one corner, in the functional mode
#
# Each corner is written in a session of its own, because with several
# corners loaded the fast model gets the slow corner's clock-to-output
# delays.
source flow/views_setup.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)
read_corner_liberty $corner
read_db $::env(IN_DB)

# The flat functional constraints without their driving cells. A driving
# cell on the clock port would be counted into every arc of the model, and
# the board's driver then once more.
set model_sdc $::env(OUT_SDC)
set channel [open $::env(SDC)]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -glob $lines {set_driving_cell *}]
if {[lsearch -glob $kept {*set_driving_cell*}] >= 0} {
  error "views: a set_driving_cell in $::env(SDC) spans several lines"
}
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel
read_sdc $model_sdc

read_spef $::env(SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set lib $::env(OUT_LIB)
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $lib
stamp_view $lib flow/views_timing.tcl
puts "views: timing model at $corner written"
