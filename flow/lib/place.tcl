# Placement stage: first placement, scan chains by location, timing-driven
# placement, repair and legal placement, then the stage's checks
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

read_db $out/1_floorplan.odb
read_constraints $sdc_func
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}

# A first placement gives the flops the places that order the chains.
global_placement -density $place_density
stitch_scan_chains $scan_chains 5.0

global_placement -timing_driven -density $place_density
estimate_parasitics -placement

# Every port gets its own buffer. buffer_ports leaves out inputs under case
# analysis, so scan enable gets its port buffer apart. It reaches every flop,
# and a fan-out limit gives it a buffer tree.
buffer_ports
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net scan_en -buffer_name scan_en_port -net_name scan_en_tree
set_max_fanout 24 [current_design]
repair_design
detailed_placement

# setup repair on placed wires, ahead of the clock tree
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
file mkdir $out/reports
report_worst_slack -max -digits 1 > $out/reports/place_wns.rpt
report_tns -digits 1 >> $out/reports/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/place_hold.rpt
report_design_area > $out/reports/place_area.rpt
puts "place: worst slack [format %.1f [worst_slack -max]] ps, total negative [format %.1f [total_negative_slack -max]] ps"

check_constraints func
check_macros
check_supplies {VDD VSS}
save_stage 2_place
finish_checks place
