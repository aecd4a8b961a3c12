# Constraint checks of a saved stage in one more mode
set block_name $::env(FLOW_BLOCK)
# a level other than the module (a speed grade) keeps its scripts under its own name
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $block_name}]
set out $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
source flow/lib/libraries.tcl
source flow/lib/constraints.tcl
source flow/lib/checks.tcl
source flow/$level_name/setup.tcl

read_db $out/$stage.odb
read_constraints [set sdc_$mode]
source $platform/setRC.tcl
estimate_parasitics -placement

file mkdir $out/reports
report_worst_slack -max -digits 1 > $out/reports/${stage}_$mode.rpt
report_worst_slack -min -digits 1 >> $out/reports/${stage}_$mode.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $out/reports/${stage}_$mode.rpt
puts "$stage $mode: setup slack [format %.1f [worst_slack -max]] ps, hold slack [format %.1f [worst_slack -min]] ps"

check_constraints $mode
finish_checks "$stage $mode"
