# Plants a net named like an instance into the clock stage's result, then
# runs the netlist checks of the later stages on it.
set out $::env(FLOW_OUT)
source flow/lib/checks.tcl
source flow/lib/netlist_checks.tcl

read_db $out/3_clock.odb
set block [ord::get_db_block]
[$block findNet macro_clk_branch] rename macro_clk_root
check_names

finish_checks "planted faults"
