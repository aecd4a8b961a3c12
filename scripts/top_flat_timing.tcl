# Flat timing of the top: the top's and the partition's final netlists,
# the top's parasitics and the partition's for each copy, one mode and one
# corner a session. Exits 1 on a missing file or a report it cannot read.
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
# the top level whose constraints apply: stevia_cls, or a speed grade's
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "stevia_cls"}]
set platform $::env(FLOW_HOME)/platforms/asap7

proc input {name} {
    if {![file exists $name]} {
        puts "flat: no file $name"
        exit 1
    }
    return $name
}

foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF} { input $::env($name) }
input constraints/$level_name.$mode.sdc
source [input build/release/macros.tcl]

# libraries of the corner
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty [input $nldm/asap7sc7p5t_[format $group $vt $corner]]
    }
}
foreach lib $release_libs { read_liberty [input $lib] }

# netlists and parasitics
read_verilog [input $::env(FLAT_PARTITION_NETLIST)]
read_verilog [input $::env(FLAT_TOP_NETLIST)]
link_design stevia_cls
set copies [get_cells -filter "ref_name == cls_partition" *]
if {[llength $copies] != 8} {
    puts "flat: [llength $copies] partition copies linked, not 8"
    exit 1
}
read_spef [input $::env(FLAT_TOP_SPEF)]
foreach copy $copies {
    read_spef -path [get_full_name $copy] [input $::env(FLAT_PARTITION_SPEF)]
}

set ::clock_tree_built 1
read_sdc [input constraints/$level_name.$mode.sdc]
set_propagated_clock [all_clocks]

# reports
file mkdir $out
set name ${mode}_[string tolower $corner]
report_checks -path_delay max -group_path_count 10 -digits 1 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/${name}_hold.rpt
report_worst_slack -max -digits 1 > $out/${name}_worst.rpt
report_worst_slack -min -digits 1 >> $out/${name}_worst.rpt
report_tns -max -digits 1 >> $out/${name}_worst.rpt

# The reset feeds registers across the die and no reset register may shorten
# it, so its worst paths are kept apart for the record.
report_checks -path_delay max -from [get_ports rst_n] -group_path_count 3 -digits 1 > $out/${name}_reset.rpt

set channel [open $out/${name}_worst.rpt]
set text [read $channel]
close $channel
foreach {key pattern} {setup {worst slack max ([-0-9.]+)} hold {worst slack min ([-0-9.]+)} tns {tns max ([-0-9.]+)}} {
    if {![regexp -line $pattern $text -> value]} {
        puts "flat: no '$key' figure in $out/${name}_worst.rpt"
        exit 1
    }
    set figure($key) $value
}
foreach kind {setup hold} {
    set channel [open $out/${name}_$kind.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        puts "flat: no path in $out/${name}_$kind.rpt"
        exit 1
    }
}
# Port budgets count from the mean arrival of every register in this flat
# session, the partitions' included, while sign-off counts only the top's.
# Paths between registers are therefore reported apart.
set registers [all_registers]
report_checks -path_delay max -from $registers -to $registers -group_path_count 10 -digits 1 > $out/${name}_setup_registers.rpt
report_checks -path_delay min -from $registers -to $registers -group_path_count 10 -digits 1 > $out/${name}_hold_registers.rpt
foreach kind {setup hold} {
    set channel [open $out/${name}_${kind}_registers.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> value]} {
        puts "flat: no path in $out/${name}_${kind}_registers.rpt"
        exit 1
    }
    set figure(${kind}_registers) $value
}
set line [format "flat: %s %s setup %.1f ps (TNS %.1f), hold %.1f ps; between registers setup %.1f ps, hold %.1f ps" \
    $mode $corner $figure(setup) $figure(tns) $figure(hold) $figure(setup_registers) $figure(hold_registers)]
set channel [open $out/$name.txt w]
puts $channel $line
close $channel
puts $line
