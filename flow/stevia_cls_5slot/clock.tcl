# stevia_cls clock tree

# tree cells and aims
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_max_skew 20

# repair
set setup_margin 5
set hold_margin 5

# trunk
# The clock enters at the notch's inner corner and runs down to the middle
# channel, where it splits west and east along the channel to one tap at
# each column of partition pins. The tree builder grows only the tree of the
# top's own registers, from the port, and whichever of the two comes
# earlier is then delayed to meet the other.
set trunk_buffer BUFx24_ASAP7_75t_SL
set tap_sizes {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
set delay_buffers {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# Trunk nets are twice as wide as a clock net and keep twice its spacing.
proc trunk_rule {} {
    set widths {}
    set spacings {}
    foreach name {M6 M7} {
        set layer [[ord::get_db_tech] findLayer $name]
        lappend widths $name [expr {2 * [$layer getWidth] / 1000.0}]
        lappend spacings $name [expr {2 * [$layer getSpacing] / 1000.0}]
    }
    create_ndr -name clock_trunk -width $widths -spacing $spacings
}

proc partition_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::partition_master} { lappend pins [$inst findITerm clk] }
    }
    return $pins
}

proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc place_buffer {master name location input output} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

proc clock_entry {} {
    set port [[ord::get_db_block] findBTerm clk]
    box_centre [[lindex [$port getBPins] 0] getBBox]
}

# x of each column of partition pins, with its pins, and the middle
# channel's centre line
proc pin_columns {} {
    set columns [dict create]
    set ys {}
    foreach iterm [partition_clock_pins] {
        lassign [box_centre [$iterm getBBox]] x y
        dict lappend columns $x $iterm
        lappend ys $y
    }
    list $columns [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
}

proc partition_pin_arrivals {} {
    lmap iterm [partition_clock_pins] { clock_arrival [get_pins [[$iterm getInst] getName]/clk] SS }
}

# the top's mean register arrival less the partitions' at SS
proc balance_gap {} {
    estimate_parasitics -placement
    set arrivals [partition_pin_arrivals]
    expr {[mean_clock_arrival clk SS] - ([tcl::mathop::+ {*}$arrivals] / [llength $arrivals] + [partition_latency])}
}

# A partition's registers are clocked behind its pin by the mean of the
# view's shortest and longest clock tree paths at SS.
proc partition_latency {} {
    set channel [open $::partition_views/cls_partition_ss.lib r]
    set text [read $channel]
    close $channel
    set paths {}
    foreach kind {min max} {
        set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $kind]
        if {![regexp $pattern $text -> value]} { error "clock: no ${kind}_clock_tree_path in the partition's SS view" }
        lappend paths $value
    }
    expr {([lindex $paths 0] + [lindex $paths 1]) / 2}
}

# The partitions' pins stay off the clock net while the tree is built, so
# that the tree builder grows the top's own registers only, from the port.
proc clock_tree_prepare {} {
    set block [ord::get_db_block]
    set count [llength [$block getRegions]]
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
    puts "clock: $count placement regions removed"
    foreach iterm [partition_clock_pins] { $iterm disconnect }
}

proc clock_tree_finish {} {
    global trunk_buffer
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set port_net [[$block findBTerm clk] getNet]
    lassign [pin_columns] columns channel_y
    lassign [clock_entry] entry_x entry_y

    # root beside the pin and junction in the channel below it
    set trunk {}
    set root_net [clock_net clk_trunk_root_out]
    lappend trunk [place_buffer $trunk_buffer clk_trunk_root [list $entry_x [expr {min($entry_y, [$core yMax]) - 3000}]] $port_net $root_net]
    set junction_net [clock_net clk_trunk_junction_out]
    lappend trunk [place_buffer $trunk_buffer clk_trunk_junction [list $entry_x $channel_y] $root_net $junction_net]

    # one branch each way, driven from its middle tap's place
    set taps {}
    foreach side {west east} {
        set xs [lsort -integer [lmap x [dict keys $columns] { expr {($side eq "west") == ($x < $entry_x) ? $x : [continue]} }]]
        if {![llength $xs]} continue
        set branch_net [clock_net clk_trunk_${side}_out]
        lappend trunk [place_buffer $trunk_buffer clk_trunk_$side [list [lindex $xs [expr {[llength $xs] / 2}]] $channel_y] $junction_net $branch_net]
        foreach x $xs {
            set index [llength $taps]
            set tap_net [clock_net clk_tap_${index}_out]
            set tap [place_buffer [lindex $::tap_sizes 0] clk_tap_$index [list $x $channel_y] $branch_net $tap_net]
            foreach iterm [dict get $columns $x] { $iterm connect $tap_net }
            lappend taps $tap
        }
    }
    lappend trunk {*}$taps
    trunk_rule
    foreach inst $trunk { assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName] }

    set top_loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] && [$iterm getInst] ne [lindex $trunk 0] ? $iterm : [continue]} }]
    global_connect
    detailed_placement

    set ::clock_tree_built 1
    read_constraints $::sdc_func
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set arrivals [partition_pin_arrivals]
    puts [format "clock: trunk to the partition pins %.1f to %.1f ps at SS" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

    # Taps that come early take a smaller size, down to the latest tap.
    set latest [tcl::mathfunc::max {*}$arrivals]
    foreach tap $taps {
        set pins [lmap iterm [[[$tap findITerm Y] getNet] getITerms] {
            expr {[[[$iterm getInst] getMaster] getName] eq $::partition_master ? [get_pins [[$iterm getInst] getName]/clk] : [continue]}
        }]
        set best [lindex $::tap_sizes 0]
        foreach master $::tap_sizes {
            $tap swapMaster [[ord::get_db] findMaster $master]
            estimate_parasitics -placement
            if {[tcl::mathfunc::max {*}[lmap pin $pins { clock_arrival $pin SS }]] > $latest + 1.0} break
            set best $master
        }
        $tap swapMaster [[ord::get_db] findMaster $best]
    }
    estimate_parasitics -placement
    set arrivals [partition_pin_arrivals]
    set pin_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "clock: taps sized, partition pins %.1f to %.1f ps at SS" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]

    # The top's registers meet the partitions' registers, within 5 ps at SS:
    # whichever comes earlier is delayed at its root.
    set gap [balance_gap]
    puts [format "clock: top registers at %.1f ps at SS, %+.1f ps from the partitions' registers" [mean_clock_arrival clk SS] $gap]
    if {abs($gap) > 5} {
        if {$gap < 0} {
            set loads $top_loads
            set name clk_top_delay
        } else {
            set loads [list [[lindex $trunk 0] findITerm A]]
            set name clk_trunk_delay
        }
        set net [clock_net ${name}ed0]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
        set delay [place_buffer [lindex $::delay_buffers 0] ${name}0 [list $entry_x [expr {min($entry_y, [$core yMax]) - 6000}]] $port_net $net]
        lappend trunk $delay
        global_connect
        detailed_placement
        set count 1
        while {$count < 24 && abs([balance_gap]) > 5 && ([balance_gap] < 0) == ($gap < 0)} {
            set input [$delay findITerm A]
            set upstream [$input getNet]
            $input disconnect
            set next_net [clock_net ${name}ed$count]
            $input connect $next_net
            lassign [box_centre [$delay getBBox]] x y
            set delay [place_buffer [lindex $::delay_buffers 0] $name$count [list $x $y] $upstream $next_net]
            lappend trunk $delay
            global_connect
            detailed_placement
            incr count
        }
        set best {}
        foreach master $::delay_buffers {
            $delay swapMaster [[ord::get_db] findMaster $master]
            lappend best [list [expr {abs([balance_gap])}] $master]
        }
        $delay swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 $best] 0 1]]

        # A chain that overshoots by more than the gap it closes comes out.
        if {abs([balance_gap]) > abs($gap)} {
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $port_net
            }
            foreach inst [lrange $trunk [expr {[llength $trunk] - $count}] end] {
                set output [[$inst findITerm Y] getNet]
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            }
            set trunk [lrange $trunk 0 end-$count]
            puts [format "clock: no delay buffers, since %d overshot the gap of %+.1f ps" $count $gap]
        } else {
            puts "clock: $count delay buffers ahead of [expr {$gap < 0 ? {the top's tree} : {the trunk}}]"
        }
    }
    estimate_parasitics -placement
    set arrivals [partition_pin_arrivals]
    puts [format "clock: top registers at %.1f ps at SS, partition pins %.1f to %.1f ps, %+.1f ps from the partitions' registers" \
        [mean_clock_arrival clk SS] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [balance_gap]]

    # Repair keeps to the trunk as built.
    foreach inst $trunk {
        set_dont_touch [get_cells [$inst getName]]
        set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
    }
    hold_scan_enable_tree
    set ::clock_tree_built 0
}

# Setup repair frees scan_en, and at release 2.0's top it took out 477
# buffers, among them half of the scan enable tree, which left nets of 45
# loads. The tree keeps its buffers from here on.
proc hold_scan_enable_tree {} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set buffers 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            set_dont_touch [get_cells [$inst getName]]
            set_dont_touch [get_nets [$output getName]]
            lappend nets $output
            incr buffers
        }
    }
    puts "clock: scan enable tree of $buffers buffers held through repair"
}
