# cls_partition_5slot (the five-slot derivative), functional mode

# clock
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is low in function, so only the capture paths are timed here.
set_case_analysis 0 [get_ports scan_en]

source constraints/cls_partition_5slot.ports.sdc

# scan ports
# In function the next scan input along the chain is deselected. The scan
# ports still get the chain ports' 700 ps outside, because sign-off takes a
# budget of 0 as no budget at all.
set_input_delay {*}$outside -max 700 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 700 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
