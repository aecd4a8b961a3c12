# Views of the routed block for the level above, one corner a session: with
# several corners loaded every timing view took the slow clock-to-output.
set block_name $::env(FLOW_BLOCK)
# a level other than the module (a speed grade) keeps its scripts under its own name
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : $block_name}]
set out $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)
set corner $::env(FLOW_CORNERS)
set views $out/views
source flow/lib/corners.tcl
source flow/lib/constraints.tcl
source flow/$level_name/setup.tcl

read_db $out/$stage.odb
read_spef $out/$stage.spef

# write_timing_model counts the clock port's driving cell into every arc,
# so the constraints are read without set_driving_cell here.
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_constraints $sdc_func
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]

file mkdir $views
set name ${block_name}_[string tolower $corner]
write_timing_model -library_name $name $views/$name.lib.new

# The abstract and the constraints are the same at every corner.
if {$corner eq [lindex $::env(FLOW_ALL_CORNERS) 0]} {
    write_abstract_lef -bloat_occupied_layers $views/$block_name.lef.new
    write_sdc -no_timestamp $views/$block_name.sdc.new
    write_verilog -remove_cells {FILLER*} $views/$block_name.v.new
}
puts "views: $block_name $stage at $corner, clock latency [format %.1f [mean_clock_arrival clk $corner]] ps"
