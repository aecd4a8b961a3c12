# Insertion delay and port register skew of a stage of the top after the
# clock tree, at SS and FF; exits 1 when a port register leaves the window
# or the mean insertion at SS is over its target
set out $::env(FLOW_OUT)
set stage $::env(FLOW_STAGE)
set database [expr {[info exists ::env(TOP_CLOCK_DB)] ? $::env(TOP_CLOCK_DB) : "$out/$stage.odb"}]
set window [expr {[info exists ::env(TOP_PORT_WINDOW)] ? $::env(TOP_PORT_WINDOW) : 30.0}]
set insertion_limit [expr {[info exists ::env(TOP_INSERTION_LIMIT)] ? $::env(TOP_INSERTION_LIMIT) : 1e9}]
set block_name stevia_cls
source flow/lib/corners.tcl
source flow/lib/timing.tcl
# the top level whose scripts apply: stevia_cls, or a speed grade's
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "stevia_cls"}]
source flow/$level_name/setup.tcl
source flow/$level_name/ports.tcl

read_db $database
set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {![info exists ::env(TOP_CLOCK_DB)] && [file exists $out/$stage.spef]} {
    read_spef $out/$stage.spef
} else {
    estimate_parasitics -placement
}

# port registers of both channels and of the reset
set block [ord::get_db_block]
set groups {request {req_valid req_data*} ready {req_ready} result {res_*} reset {rst_n}}
set port_registers {}
foreach {group patterns} $groups {
    set registers {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend registers {*}[port_registers $bterm] }
        }
    }
    set registers [lsort -unique [lmap inst $registers { $inst getName }]]
    if {![llength $registers]} {
        puts "clock_report: no registers found on the $group ports"
        exit 1
    }
    dict set port_registers $group $registers
}

# arrivals at every register of the top, partitions aside
set failures 0
set table [open $out/reports/${stage}_port_registers.tsv w]
puts $table "corner\tgroup\tregister\tarrival_ps\toffset_ps"
foreach corner $flow_corners {
    set mean [mean_clock_arrival clk $corner]
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {[[$inst getMaster] isBlock]} continue
        lappend arrivals [clock_arrival $pin $corner]
    }
    puts [format "clock_report: %s %s insertion %.1f to %.1f ps, mean %.1f ps over %d registers" $stage $corner \
        [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean [llength $arrivals]]
    if {$corner eq "SS" && $mean > $insertion_limit} {
        puts [format "clock_report: mean insertion %.1f ps at SS is over the %.1f ps target" $mean $insertion_limit]
        incr failures
    }

    dict for {group registers} $port_registers {
        set offsets {}
        foreach name $registers {
            set pin [get_pins $name/CLK]
            if {![llength $pin]} {
                puts "clock_report: no clock pin on $name"
                exit 1
            }
            set arrival [clock_arrival $pin $corner]
            set offset [expr {$arrival - $mean}]
            lappend offsets $offset
            puts $table [format "%s\t%s\t%s\t%.1f\t%+.1f" $corner $group $name $arrival $offset]
            if {abs($offset) > $window} {
                if {[incr failures] <= 10} { puts [format "clock_report: %s %s is %+.1f ps from the mean at %s" $group $name $offset $corner] }
            }
        }
        puts [format "clock_report: %s %s %d %s registers from %+.1f to %+.1f ps of the mean" $stage $corner \
            [llength $registers] $group [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
}
close $table

if {$failures} {
    puts "clock_report: $failures port register arrivals or insertion delays off target"
    exit 1
}
puts "clock_report: $stage every port register within $window ps of the mean"
