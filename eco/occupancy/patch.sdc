# occupancy patch, as its inputs arrive in the released top

create_clock -name clk -period 943

# in ps: register outputs, then the queue head's muxes, then the released next state
set_input_delay 80 -clock clk [all_inputs]
set_input_delay 450 -clock clk [get_ports {leaf_0 leaf_1 leaf_2 leaf_3 leaf_4 leaf_5 leaf_6 leaf_7 leaf_8 leaf_9
    leaf_10 leaf_11 leaf_12 leaf_13 leaf_14 leaf_15 leaf_16 leaf_17}]
set_input_delay 600 -clock clk [get_ports {leaf_146 leaf_147 leaf_148 leaf_149 leaf_150 leaf_151 leaf_152
    leaf_153 leaf_154 leaf_155 leaf_156 leaf_157 leaf_158 leaf_159}]
set_output_delay 50 -clock clk [all_outputs]
