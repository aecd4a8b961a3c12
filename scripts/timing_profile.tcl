# Timing profile of a routed level by path group, for a faster speed grade.
# One level and one corner a session. At SS it reports the worst setup path
# of each group at every period of PROFILE_PERIODS (the func SDC, read from
# a copy with only the period, and for the partition the chain budget of
# its ports, changed); at FF it lists every hold endpoint with its slack.
# Reads the stage's netlist and parasitics; writes only under PROFILE_OUT.
# Exits 1 on a missing file, a group that matches nothing or an empty report.
set level $::env(PROFILE_LEVEL)
set corner $::env(PROFILE_CORNER)
set out $::env(PROFILE_OUT)
set periods $::env(PROFILE_PERIODS)
set platform $::env(FLOW_HOME)/platforms/asap7

proc fail {message} {
    puts "profile: $message"
    exit 1
}

proc input {name} {
    if {![file exists $name]} { fail "no file $name" }
    return $name
}

sta::suppress_msg 1212
source [input build/release/macros.tcl]
set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty [input $nldm/asap7sc7p5t_[format $group $vt $corner]]
    }
}
foreach lib $release_libs { read_liberty [input $lib] }

# netlists and parasitics
switch $level {
    cls_partition {
        read_verilog [input $::env(PROFILE_NETLIST)]
        link_design cls_partition
        read_spef [input $::env(PROFILE_SPEF)]
        set sdc constraints/cls_partition.func.sdc
    }
    stevia_cls {
        # the partitions by the timing views that the top was built and
        # signed off with
        read_liberty [input $::env(PROFILE_VIEWS)/cls_partition_[string tolower $corner].lib]
        read_verilog [input $::env(PROFILE_NETLIST)]
        link_design stevia_cls
        read_spef [input $::env(PROFILE_SPEF)]
        set sdc constraints/stevia_cls.func.sdc
    }
    flat {
        read_verilog [input $::env(PROFILE_PARTITION_NETLIST)]
        read_verilog [input $::env(PROFILE_NETLIST)]
        link_design stevia_cls
        read_spef [input $::env(PROFILE_SPEF)]
        set copies [get_cells -filter "ref_name == cls_partition" u_partition_*]
        if {[llength $copies] != 8} { fail "[llength $copies] partition copies linked, not 8" }
        foreach copy $copies {
            read_spef -path [get_full_name $copy] [input $::env(PROFILE_PARTITION_SPEF)]
        }
        set sdc constraints/stevia_cls.func.sdc
    }
    default { fail "unknown level $level" }
}

# Path groups: name, then -from, -through and -to lists of patterns. A
# pattern with a slash names pins, one marked (port) ports, (registers)
# every register, and any other
# cells (registers, clock gates or macros) of the level's own netlist.
proc objects {patterns} {
    set found {}
    foreach pattern $patterns {
        if {$pattern eq "(registers)"} {
            set these [all_registers]
        } elseif {[string match *(port)* $pattern]} {
            set pattern [string map {(port) {}} $pattern]
            set these [get_ports -quiet $pattern]
        } elseif {[string match */* $pattern]} {
            set these [get_pins -quiet $pattern]
        } else {
            set these [get_cells -quiet $pattern]
        }
        if {![llength $these]} { fail "pattern $pattern matches nothing" }
        lappend found {*}$these
    }
    return $found
}

set groups {}
proc group {name args} {
    lappend ::groups $name $args
}

set macro u_bucket_ram.u_macro_*
switch $level {
    cls_partition {
        set p1 {p1_word* p1_valid* directory_* source_prefix* destination_prefix* maximum_priority*}
        group p2_macro_pins -from $p1 -to [list $macro/addr_in* $macro/ce_in]
        group p2_registers -from $p1 -to {p2_address* p2_read* p2_place* p2_remove* p2_word* p2_valid*}
        group p3_read -from $macro -to {read_data*}
        group p4_slot_compare -from {read_data* p3_*} -to {p4_match* p4_slot_prio*}
        group p4_token_word -from {read_data* p3_*} -to {p4_word* p4_valid*}
        group p4_bucket_update -from {read_data* p3_*} -to {write_data* p4_write* p4_address* maximum_priority*}
        group p5_booked_write -from {p4_write* p4_address* write_data*} \
            -to [list $macro/addr_in* $macro/ce_in $macro/we_in $macro/wd_in*]
        group p5_select -from {p4_*} -to {dn_word* dn_valid*}
        group clock_gate_enables -from {(registers)} -to {u_gate_*/ENA}
        group port_up_in -from {up_*(port) table_id*(port)}
        group port_reset_in -from {rst_n(port)}
        group port_dn_out -to {dn_*(port)}
        # Scan inputs keep their setup check in function, unselected.
        group scan_chain_links -to {*/SI}
    }
    stevia_cls - flat {
        # The flat session adds what the views hide: the paths through the
        # partitions' pins, register to register.
        set top_only [expr {$level eq "stevia_cls"}]
        if {$top_only} {
            group request_input -from {u_request_front.input_*}
            group request_decode -from {u_request_front.decode_*}
            group schedule -from {u_request_front.schedule_*}
            group launch_booking -from {u_slot_launch.*} \
                -to {u_slot_launch.* u_update_engine.* u_config_queue.* u_request_front.*}
        }
        group launch_to_p0 -from {u_slot_launch.*} -through {u_partition_0/up_*}
        for {set k 0} {$k < 7} {incr k} {
            set name chain_p${k}_p[expr {$k + 1}]
            if {$k == 4} { append name _inner_corner }
            group $name -through [list u_partition_$k/dn_*] -through [list u_partition_[expr {$k + 1}]/up_*]
        }
        group tail_from_p7 -through {u_partition_7/dn_*} -to {u_result_format.*}
        if {$top_only} {
            group tail_to_format -from {u_result_format.tail_*} -to {u_result_format.format_* u_result_format.hold_*}
            group format_to_output -from {u_result_format.format_* u_result_format.hold_*} -to {u_result_format.res_*}
            group tail_to_return -from {u_result_format.tail_*} -to {u_result_format.return_*}
            group return_to_engine -from {u_result_format.return_*} -to {u_update_engine.*}
            group update_engine -from {u_update_engine.* u_config_queue.*} \
                -to {u_update_engine.* u_config_queue.* u_slot_launch.* u_request_front.*}
            group clock_gate_enables -from {(registers)} -to {u_*gate*/ENA}
            group port_req_in -from {req_valid(port) req_data*(port)}
            group port_reset_in -from {rst_n(port)}
            group port_req_ready_out -to {req_ready(port)}
            group port_res_out -to {res_*(port)}
            group port_scan_out -to {scan_out*(port)}
            # Scan inputs keep their setup check in function, unselected: the
            # chain's hops between the top's flops and into the partitions.
            group scan_chain_links -to {u_*/SI u_partition_*/scan_in*}
        }
    }
}

# constraints at each period
file mkdir $out
set tag ${level}_[string tolower $corner]
if {[info exists ::env(PROFILE_TAG)]} { set tag $::env(PROFILE_TAG)_[string tolower $corner] }
proc sdc_at {sdc period level out tag} {
    set channel [open [input $sdc]]
    set text [read $channel]
    close $channel
    if {![regsub {create_clock -name clk -period 943 } $text "create_clock -name clk -period $period " text]} {
        fail "no 943 ps clock in $sdc"
    }
    if {$level eq "cls_partition"} {
        # The chain budget: 215 ps inside each partition at both ends, so the
        # outside of the partition's up_* and dn_* ports is the period less
        # 28 ps of uncertainty and 215 ps.
        set ports constraints/cls_partition.ports.sdc
        set channel [open [input $ports]]
        set ports_text [read $channel]
        close $channel
        set outside [expr {$period - 28 - 215}]
        set count [regsub -all -- {-max 700 } $ports_text "-max $outside " ports_text]
        if {$count != 2} { fail "expected two 700 ps chain budgets in $ports, found $count" }
        set copy $out/${tag}_ports_$period.sdc
        set channel [open $copy w]
        puts -nonewline $channel $ports_text
        close $channel
        if {![regsub {source constraints/cls_partition.ports.sdc} $text "source $copy" text]} {
            fail "no ports file sourced in $sdc"
        }
        # The scan ports take the chain ports' outside in function.
        set count [regsub -all -- {-max 700 } $text "-max $outside " text]
        if {$count != 2} { fail "expected two 700 ps scan budgets in $sdc, found $count" }
    }
    set copy $out/${tag}_func_$period.sdc
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    return $copy
}

# Threshold-voltage trial: on the same database at a shorter period, swap
# every RVT or LVT cell on the worst failing paths to its SLVT twin of the
# same size, worst endpoints first, until every path meets or the failing
# paths have no cell left to swap. Nothing else changes: no sizing, no
# placement, no wire. The swaps are undone afterwards.
proc level_cells {} {
    set total 0
    set slvt 0
    foreach cell [get_cells *] {
        set master [get_property $cell ref_name]
        if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavor]} continue
        if {[string match FILLER* $master] || [string match TAPCELL* $master] || [string match DECAP* $master]} continue
        incr total
        if {$flavor eq "SL"} { incr slvt }
    }
    return [list $slvt $total]
}

proc vt_trial {period summary} {
    set swapped {}
    set done {}
    set stuck {}
    for {set round 0} {$round < 1000} {incr round} {
        set ends [sta::find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count 20 -slack_max 0]
        set ends [lmap end $ends { if {[dict exists $stuck [get_full_name [$end pin]]]} continue; set end }]
        if {![llength $ends]} break
        foreach end $ends {
            set count 0
            foreach pin [[$end path] pins] {
                if {[$pin is_top_level_port]} continue
                set inst [$pin instance]
                set name [get_full_name $inst]
                if {[dict exists $done $name]} continue
                set master [get_property $inst ref_name]
                if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} continue
                set target [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
                if {![llength $target]} continue
                replace_cell $inst [lindex $target 0]
                dict set done $name $master
                incr count
            }
            if {!$count} { dict set stuck [get_full_name [$end pin]] 1 }
        }
    }
    # the endpoints still failing after the trial, each with its slack
    set channel [open $::out/${::tag}_${period}_vt_trial_failing.tsv w]
    puts $channel "endpoint\tslack_ps"
    foreach end [sta::find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count 1000000 -slack_max 0] {
        puts $channel [format "%s\t%.2f" [get_full_name [$end pin]] [expr {[$end slack] * 1e12}]]
    }
    close $channel
    lassign [level_cells] slvt total
    puts $summary [format "vt_trial\t%.1f\t%d\t%d swaps, SLVT %d of %d cells (%.1f%%)" [worst_slack -max] \
        [llength [sta::find_timing_paths -path_delay max -endpoint_path_count 1 -group_path_count 1000000 -slack_max 0]] \
        [dict size $done] $slvt $total [expr {100.0 * $slvt / $total}]]
    return $done
}

proc undo_trial {done} {
    dict for {name master} $done {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    }
}

set ::clock_tree_built 1
set fields {input_pins fanout}
if {$corner eq "SS"} {
    foreach period $periods {
        read_sdc [sdc_at $sdc $period $level $out $tag]
        set_propagated_clock [all_clocks]
        set summary [open $out/${tag}_${period}.tsv w]
        puts $summary "group\tslack_ps\tfailing_endpoints\ttns_ps"
        foreach {name filters} $::groups {
            set arguments {}
            foreach {option patterns} $filters {
                lappend arguments $option [objects $patterns]
            }
            set report $out/${tag}_${period}_$name.rpt
            report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 1 \
                -group_path_count 1 {*}$arguments > $report
            set paths [sta::find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
            if {![llength $paths]} { fail "group $name has no path at $period ps" }
            set slack [expr {[[lindex $paths 0] slack] * 1e12}]
            # failing endpoints of the group and their total
            set failing 0
            set tns 0.0
            if {$slack < 0} {
                foreach end [sta::find_timing_paths -path_delay max -endpoint_path_count 1 \
                                 -group_path_count 1000000 -slack_max 0 {*}$arguments] {
                    incr failing
                    set tns [expr {$tns + [$end slack] * 1e12}]
                }
            }
            puts $summary [format "%s\t%.1f\t%d\t%.1f" $name $slack $failing $tns]
        }
        # the Vt trial at the shorter periods, then each group's worst slack after it
        if {$period < 943 && [info exists ::env(PROFILE_VT_TRIAL)]} {
            set done [vt_trial $period $summary]
            foreach {name filters} $::groups {
                set arguments {}
                foreach {option patterns} $filters {
                    lappend arguments $option [objects $patterns]
                }
                set paths [sta::find_timing_paths -path_delay max -group_path_count 1 {*}$arguments]
                puts $summary [format "vt_trial:%s\t%.1f\t-\t0" $name [expr {[[lindex $paths 0] slack] * 1e12}]]
            }
            undo_trial $done
        }
        # the level's worst path, for the groups' coverage
        report_checks -path_delay max -format full_clock_expanded -fields $fields -digits 1 \
            -group_path_count 1 > $out/${tag}_${period}_worst.rpt
        puts $summary [format "worst\t%.1f\t-\t%.1f" [worst_slack -max] [total_negative_slack -max]]
        close $summary
        puts "profile: $level at $period ps, worst setup [format %.1f [worst_slack -max]] ps"
    }
} else {
    # hold endpoints at the release period
    read_sdc [sdc_at $sdc 943 $level $out $tag]
    set_propagated_clock [all_clocks]
    set channel [open $out/${tag}_hold.tsv w]
    puts $channel "endpoint\tslack_ps"
    set count 0
    foreach path [sta::find_timing_paths -path_delay min -endpoint_path_count 1 -group_path_count 1000000 \
                      -slack_max 10] {
        set pin [[$path path] pin]
        puts $channel [format "%s\t%.1f" [get_full_name $pin] [expr {[$path slack] * 1e12}]]
        incr count
    }
    close $channel
    puts "profile: $level at $corner, $count hold endpoints under 10 ps, worst hold [format %.1f [worst_slack -min]] ps"
}
