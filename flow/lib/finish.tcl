# Finishing stage: fill, supplies, the final database, DEF and netlist, then
# extracted timing of the result
set block_name $::env(FLOW_BLOCK)
# a level other than the module (a speed grade) keeps its scripts under its own name
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $block_name}]
set out $::env(FLOW_OUT)
set source_stage $::env(FLOW_SOURCE)
set stage $::env(FLOW_STAGE)
source flow/lib/corners.tcl
source flow/lib/constraints.tcl
source flow/lib/checks.tcl
source flow/lib/netlist_checks.tcl
source flow/lib/save.tcl
source flow/lib/timing.tcl
source flow/$level_name/setup.tcl

read_db $out/$source_stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
file mkdir $out/reports

# fill
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
remove_fillers
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/reports/${stage}_drc.rpt
set violations [llength [regexp -all -inline -line {^violation type:} [read_file $out/reports/${stage}_drc.rpt]]]
set wiring [check_wiring]
puts "$stage: $violations router violations, $wiring wiring faults after fill"
if {$violations} { check_failed "$violations router violations after fill (reports/${stage}_drc.rpt)" }

check_constraints func
check_macros
check_names
check_supplies {VDD VSS}
save_stage $stage

# Extraction drops the router's patches, so it follows the saved stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
read_spef $out/$stage.spef
stage_reports $stage
clock_tree_report $stage
finish_checks $stage
