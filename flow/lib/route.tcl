# Routing stage: global route with a look at congestion and timing, repair
# on the global routes, detailed route and the antenna check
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
source flow/$level_name/route.tcl

read_db $out/3_clock.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
file mkdir $out/reports

# global route
foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
stage_reports groute
clock_tree_report groute

# repair on global routes
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
estimate_parasitics -global_routing
stage_reports groute_repair
write_db $out/4_groute.odb

# detailed route
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] end] -verbose 1
detailed_route -check_only -output_drc $out/reports/route_drc_check.rpt
set violations [llength [regexp -all -inline -line {^violation type:} [read_file $out/reports/route_drc_check.rpt]]]
set antennas [check_antennas -report_file $out/reports/antenna.rpt]
set wiring [check_wiring]
puts "route: $violations router violations, $antennas antenna violations, $wiring wiring faults"
if {$violations} { check_failed "$violations router violations left (reports/route_drc.rpt)" }
if {$antennas} { check_failed "$antennas antenna violations" }

check_constraints func
check_macros
check_names
check_supplies {VDD VSS}
save_stage 5_route

# Extraction drops the router's patches, so it follows the saved stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/5_route.spef
read_spef $out/5_route.spef
stage_reports route
clock_tree_report route
finish_checks route
