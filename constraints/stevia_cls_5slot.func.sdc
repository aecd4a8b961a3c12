# stevia_cls_5slot (the five-slot derivative), functional mode

# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is low in function, so only the capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]

source constraints/stevia_cls_5slot.ports.sdc

# scan ports
# In function every scan input is deselected at its partition's first flop,
# and scan_out only follows the chain's last top flop, so neither path is
# used. Sign-off takes a budget of 0 as none at all, so scan_out gets the
# request channel's 425 ps outside and scan_in, which crosses the whole die
# to the far partitions, the reset's 150 ps.
set_input_delay {*}$outside -max 150 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 425 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
