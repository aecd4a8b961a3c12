# Timing and constraint checks of a stage after the clock tree in one more
# mode, on the stage's routes where it has them
set block_name $::env(FLOW_BLOCK)
# a level other than the module (a speed grade) keeps its scripts under its own name
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $block_name}]
set out $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
source flow/lib/corners.tcl
source flow/lib/constraints.tcl
source flow/lib/checks.tcl
source flow/lib/timing.tcl
source flow/$level_name/setup.tcl

read_db $out/$stage.odb
set ::clock_tree_built 1
read_constraints [set sdc_$mode]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[file exists $out/$stage.spef]} {
    read_spef $out/$stage.spef
} else {
    estimate_parasitics -placement
}

file mkdir $out/reports
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > $out/reports/${stage}_$mode.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 >> $out/reports/${stage}_$mode.rpt
puts [format "%s %s: setup slack %.1f ps at SS, hold slack %.1f ps at FF and %.1f at SS" $stage $mode \
    [worst_slack -max -scene SS] [worst_slack -min -scene FF] [worst_slack -min -scene SS]]

check_constraints $mode
finish_checks "$stage $mode"
