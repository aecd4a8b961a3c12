# stevia_cls_5slot (the five-slot derivative) ports, shared by both modes

# on-chip variation
# The partitions have views at every corner and take the common 5%. Their
# bucket macros, which have a typical view only, get 10% inside the
# partition's own constraints.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# request channel, west edge
# The parser spends the same share of the cycle on req_ready as on the
# request itself, so the output gets the inputs' 425 ps.
set request_inputs [get_ports {req_valid req_data*}]
set_input_delay {*}$outside -max 425 $request_inputs
set_input_delay {*}$outside -min 0 $request_inputs
set_output_delay {*}$outside -max 425 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# result channel, notch edge
set_output_delay {*}$outside -max 330 [get_ports res_*]
set_output_delay {*}$outside -min 0 [get_ports res_*]

# reset
# The request input register and the result output register sample rst_n
# directly, and the result register sits at the notch, about 760 um from the
# pin. That wire takes most of the cycle, so the chip's reset register must
# sit at the west edge and rst_n gets 150 ps outside the block.
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]
