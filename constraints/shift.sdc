# Scan shift mode
set constraints [file dirname [info script]]
source $constraints/period.sdc
source $constraints/core_pins.sdc

# mode pins: test clocks selected, scan enabled
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source $constraints/clocks_shift.sdc
source $constraints/margins.sdc
source $constraints/ports_board.sdc
source $constraints/ports_scan.sdc
source $constraints/ports_reset_test.sdc
source $constraints/ports_status.sdc

set static_inputs [get_ports {pix_fval pix_lval pix_data[*] spi_cs_n spi_mosi}]
source $constraints/ports_static.sdc

set unobserved_outputs [get_ports {rpt_clk rpt_valid rpt_data[*] spi_miso}]
source $constraints/ports_unobserved.sdc
