# Sensor port, against the forwarded pixel clock at its pin

set sensor_inputs [get_ports {pix_data[*] pix_fval pix_lval}]
set_input_delay -clock pix_clk -max 5.0 $sensor_inputs
set_input_delay -clock pix_clk -min 0.0 $sensor_inputs
