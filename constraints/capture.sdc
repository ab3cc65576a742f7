# Scan capture mode
set constraints [file dirname [info script]]
source $constraints/period.sdc
source $constraints/core_pins.sdc

# mode pins: test clocks selected, scan disabled
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $constraints/clocks_capture.sdc
source $constraints/margins.sdc
source $constraints/ports_board.sdc
source $constraints/ports_reset_test.sdc
source $constraints/ports_status.sdc

set static_inputs [get_ports {pix_fval pix_lval pix_data[*] spi_cs_n spi_mosi scan_in[*]}]
source $constraints/ports_static.sdc

set unobserved_outputs [get_ports {rpt_clk rpt_valid rpt_data[*] spi_miso scan_out[*]}]
source $constraints/ports_unobserved.sdc
