# Stage results: database for the next stage, DEF and netlist for other tools
proc save_stage {name} {
    set out $::env(FLOW_OUT)
    write_db $out/$name.odb
    write_def $out/$name.def
    write_verilog $out/$name.v
}
