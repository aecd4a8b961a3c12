# Functional constraints with dn_valid left without an output delay and a
# bus name that matches no port.
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock clk 700 [get_ports {up_* rst_n table_id* scan_in*}]
set_output_delay -clock clk 700 [get_ports {dn_data* dn_kind* dn_tag* dn_version* dn_hit dn_flag dn_prio* dn_loc* dn_table* dn_bucket* dn_slot* dn_dest* scan_out*}]
set_output_delay -clock clk 700 [get_ports dn_result*]
