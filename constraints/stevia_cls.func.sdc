# stevia_cls, functional mode

# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is low in function, so only the capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]

source constraints/stevia_cls.ports.sdc

# scan ports
# In function every scan input is deselected at its first flop, and scan_out
# only follows a partition's last flop. They still get the request channel's
# 425 ps outside, because sign-off takes a budget of 0 as none at all.
set_input_delay {*}$outside -max 425 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 425 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
