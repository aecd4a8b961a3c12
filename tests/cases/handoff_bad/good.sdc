set_input_delay 100 -clock clk -reference_pin [get_pins {u_reg/CLK}] [get_ports {a}]
set_output_delay 100 -clock clk -reference_pin [get_pins {u_reg/CLK}] [get_ports {b}]
