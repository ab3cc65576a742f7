# Functional mode
set constraints [file dirname [info script]]
source $constraints/period.sdc
source $constraints/core_pins.sdc
source $constraints/clocks_func.sdc

# mode pins: no test mode, no scan, BIST idle
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 $bist_enable_pin

source $constraints/margins.sdc
source $constraints/ports_board.sdc
source $constraints/ports_sensor.sdc
source $constraints/ports_report.sdc
source $constraints/ports_host.sdc
source $constraints/ports_reset.sdc
source $constraints/ports_status.sdc
source $constraints/crossings.sdc

set static_inputs [get_ports {scan_in[*]}]
source $constraints/ports_static.sdc

set unobserved_outputs [get_ports {scan_out[*]}]
source $constraints/ports_unobserved.sdc
