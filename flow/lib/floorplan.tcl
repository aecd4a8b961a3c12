# Floorplan stage: outline, macros, pins, taps, scan flops and power grid
set block_name $::env(FLOW_BLOCK)
# a level other than the module (a speed grade) keeps its scripts under its own name
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $block_name}]
set out $::env(FLOW_OUT)
source flow/lib/libraries.tcl
source flow/lib/constraints.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
source flow/lib/save.tcl
source flow/$level_name/setup.tcl

read_verilog $out/synth.v
link_design $block_name
read_constraints $sdc_func
source $platform/setRC.tcl

source flow/$level_name/floorplan.tcl
replace_scan_flops
source flow/$level_name/power.tcl

check_macros
check_supplies {VDD VSS}
save_stage 1_floorplan
finish_checks floorplan
