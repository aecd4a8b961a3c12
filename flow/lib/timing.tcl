# Stage reports: slack by corner, the clock tree and the macro clock offset

proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "timing: no rising clock arrival at [get_full_name $pin] ($corner)"
    }
    return [expr {($early + $late) / 2}]
}

# Macro clock pins against the mean register arrival, which the port budgets
# count from. A negative offset is a macro clocked before the registers.
proc clock_tree_report {stage} {
    global flow_corners
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
            if {[sta::is_clock $pin]} { lappend pins $pin }
        }
    }
    foreach corner $flow_corners {
        set registers [mean_clock_arrival clk $corner]
        set line [format "%s: registers at %.1f ps (%s)" $stage $registers $corner]
        if {[llength $pins]} {
            set arrivals [lmap pin $pins { clock_arrival $pin $corner }]
            set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
            append line [format ", %d macros at %.1f to %.1f ps, mean offset %+.1f ps" [llength $pins] \
                [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$mean - $registers}]]
        }
        puts $line
    }
}

proc read_file {name} {
    set channel [open $name r]
    set text [read $channel]
    close $channel
    return $text
}

proc stage_reports {stage} {
    set reports $::env(FLOW_OUT)/reports
    file mkdir $reports
    set setup [worst_slack -max -scene SS]
    set tns [total_negative_slack -max -scene SS]
    set hold [worst_slack -min -scene FF]
    set hold_slow [worst_slack -min -scene SS]
    with_output_to_variable skew { report_clock_skew -scenes SS }
    set fields {slew cap fanout}
    report_checks -path_delay max -scenes SS -group_path_count 20 -fields $fields -digits 1 > $reports/${stage}_setup.rpt
    report_checks -path_delay min -scenes FF -group_path_count 20 -fields $fields -digits 1 > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $reports/${stage}_limits.rpt
    report_clock_skew -scenes {SS FF} -digits 1 > $reports/${stage}_skew.rpt
    report_design_area > $reports/${stage}_area.rpt
    set area [string trim [read_file $reports/${stage}_area.rpt]]
    puts [format "%s: setup %.1f ps (TNS %.1f) at SS, hold %.1f ps at FF and %.1f at SS; %s" \
        $stage $setup $tns $hold $hold_slow $area]
}
