# ECO stage on the routed database: repair, the block's own edits,
# incremental routing and fill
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
source flow/$level_name/clock.tcl
source flow/$level_name/route.tcl
source flow/$level_name/eco.tcl

read_db $out/$source_stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
file mkdir $out/reports

# parasitics of the source stage, for each corner
foreach corner $flow_corners {
    set spef $out/$source_stage.spef
    read_spef -corner $corner $spef
    puts "eco: $corner parasitics from $spef"
}
stage_reports ${stage}_start

# repair
# Cells that stand stay locked through legalization, so only new and resized
# cells move.
remove_fillers
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
eco_edits
set_case_analysis 0 [get_ports scan_en]
foreach inst $locked {
    if {![catch { $inst getName }]} { $inst setPlacementStatus PLACED }
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt

# route and fill
detailed_route -output_drc $out/reports/${stage}_route_drc.rpt -verbose 1
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/reports/${stage}_drc.rpt
set violations [llength [regexp -all -inline -line {^violation type:} [read_file $out/reports/${stage}_drc.rpt]]]
set wiring [check_wiring]
puts "$stage: $violations router violations, $wiring wiring faults"
if {$violations} { check_failed "$violations router violations (reports/${stage}_drc.rpt)" }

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
