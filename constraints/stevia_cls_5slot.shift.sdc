# stevia_cls_5slot (the five-slot derivative), scan shift mode

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable is high while shifting, so every register takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source constraints/stevia_cls_5slot.ports.sdc

# scan ports
# The tester's side takes a third of the shift period, as at the partition.
set_input_delay {*}$outside -max 3300 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 3300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
