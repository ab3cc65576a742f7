# Core pins that the constraints name

# group clock gates, and the gate copies of the pixel and SPI domains
set group_gate(0) u_core.u_test_ctrl.u_group_gate0.u_cell
set group_gate(1) u_core.u_test_ctrl.u_group_gate1.u_cell
set group_gate(2) u_core.u_test_ctrl.u_group_gate2.u_cell
set group_gate(3) u_core.u_test_ctrl.u_group_gate3.u_cell
set group_gate(pix) u_core.u_test_ctrl.u_pix_gate.u_cell
set group_gate(spi) u_core.u_test_ctrl.u_spi_gate.u_cell

# driver of the BIST enable
set bist_enable_pin [get_pins -of_objects [get_nets u_core.u_bist_seq.bist_en] -filter "direction == output"]
