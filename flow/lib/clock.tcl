# Clock stage: register tree, the block's own macro branch, then setup and
# hold repair on the built tree and legal placement
set block_name $::env(FLOW_BLOCK)
# a level other than the module (a speed grade) keeps its scripts under its own name
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $block_name}]
set out $::env(FLOW_OUT)
source flow/lib/corners.tcl
source flow/lib/constraints.tcl
source flow/lib/checks.tcl
source flow/lib/netlist_checks.tcl
source flow/lib/save.tcl
source flow/lib/timing.tcl
source flow/$level_name/setup.tcl
source flow/$level_name/clock.tcl

read_db $out/2_place.odb
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# The platform prices clock wires at 51 ohm/um, while the tree is routed on
# M4 to M6, so the tree is estimated on M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# tree
clock_tree_prepare
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew
clock_tree_finish

# Port budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree_report clock

# repair
# Scan enable is freed while repairing, so that the shift paths from each
# flop to the next get their hold buffers too.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
stage_reports clock
clock_tree_report clock

check_constraints func
check_macros
check_names
check_supplies {VDD VSS}
save_stage 3_clock
finish_checks clock
