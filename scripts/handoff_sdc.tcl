# One mode's constraints with every port budget resolved on the routed block
set block_name $::env(FLOW_BLOCK)
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $block_name}]
set out $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNERS)
set mode $::env(FLOW_MODE)
source flow/lib/corners.tcl
source flow/lib/constraints.tcl
source flow/$level_name/setup.tcl

read_db $out/$stage.odb
read_spef $out/$stage.spef

# The budgets count from the register nearest the mean clock arrival at the
# one corner loaded, as in sign-off. That register differs between corners,
# so every corner gets a file of its own.
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
set_propagated_clock [all_clocks]

set resolved $out/resolved
file mkdir $resolved
write_sdc -no_timestamp $resolved/${block_name}_${mode}_[string tolower $corner].sdc.new
puts "handoff_sdc: $block_name $stage $mode at $corner"
