# Bad input for the clock report: one request register clocked late through
# a string of delay buffers on its own clock pin
set out $::env(FLOW_OUT)
set block_name stevia_cls
source flow/lib/corners.tcl
# the top level whose scripts apply: stevia_cls, or a speed grade's
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "stevia_cls"}]
source flow/$level_name/setup.tcl
source flow/$level_name/ports.tcl

read_db $out/3_clock.odb
set block [ord::get_db_block]
set register [lindex [port_registers [$block findBTerm req_valid]] 0]
set name [$register getName]
for {set count 0} {$count < 6} {incr count} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins [get_pins $name/CLK] -buffer_name planted_skew
}
detailed_placement
write_db $::env(TOP_PLANTED_DB)
puts "planted: $name clocked through 6 more buffers"
