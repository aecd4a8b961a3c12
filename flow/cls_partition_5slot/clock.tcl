# cls_partition clock tree

# tree cells and aims
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}
set clock_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_max_skew 15

# repair
# Hold keeps 5 ps in hand, which the partition loses when the top is timed
# flat with it.
set setup_margin 5
set hold_margin 5

# macro branch
# The macros are clocked on a branch of their own, about 40 ps at SS before
# the mean register arrival, to meet the 55 ps macro hold. Each slot's pair
# faces across its channel, so one leaf buffer between the two clock pins
# serves both, and a root buffer amid the four leaves feeds them. Delay
# buffers go ahead of the root until the branch is no further ahead than
# the aim, and the last one is sized to come nearest it.
set macro_clock_lead 40
set macro_leaf_buffer BUFx8_ASAP7_75t_SL
set macro_root_buffer BUFx12f_ASAP7_75t_SL
set macro_delay_buffers {BUFx4_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx5_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}

proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::bucket_macro} { lappend pins [$inst findITerm clk] }
    }
    return [lsort -command {apply {{a b} {string compare [[$a getInst] getName] [[$b getInst] getName]}}} $pins]
}

proc pin_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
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

# The tree builder would put the macros on a tree of their own, so their
# clock pins stay off the clock net while it runs.
proc clock_tree_prepare {} {
    foreach iterm [macro_clock_pins] { $iterm disconnect }
}

proc clock_tree_finish {} {
    global macro_clock_lead
    set block [ord::get_db_block]
    set root_net [clock_pin_buffer]

    # pair leaves and the branch root
    set pins [macro_clock_pins]
    set branch [odb::dbNet_create $block macro_clk_branch]
    $branch setSigType CLOCK
    set leaves {}
    foreach {low high} $pins {
        set slot [expr {[llength $leaves]}]
        set net [odb::dbNet_create $block macro_clk_slot$slot]
        $net setSigType CLOCK
        $low connect $net
        $high connect $net
        lappend leaves [place_buffer $::macro_leaf_buffer macro_clk_leaf$slot [pin_centre [list $low $high]] $branch $net]
    }
    set root_location [pin_centre [lmap leaf $leaves { $leaf findITerm A }]]
    set root [place_buffer $::macro_root_buffer macro_clk_root $root_location $root_net $branch]
    global_connect
    detailed_placement

    # delay ahead of the branch root
    set ::clock_tree_built 1
    read_constraints $::sdc_func
    set_propagated_clock [all_clocks]
    set delay ""
    for {set count 0} {$count < 8} {incr count} {
        set lead [macro_clock_lead]
        puts [format "clock: macro branch %.1f ps ahead of the registers at SS with %d delay buffers" $lead $count]
        if {$lead < $macro_clock_lead + 5} break
        set input [$root findITerm A]
        set net [$input getNet]
        $input disconnect
        set feed [odb::dbNet_create $block macro_clk_delayed$count]
        $feed setSigType CLOCK
        $input connect $feed
        set delay [place_buffer [lindex $::macro_delay_buffers 0] macro_clk_delay$count $root_location $net $feed]
        global_connect
        detailed_placement
    }

    # The last delay buffer takes the size that comes nearest the aim.
    if {$delay ne ""} {
        set best {}
        foreach master $::macro_delay_buffers {
            $delay swapMaster [[ord::get_db] findMaster $master]
            set lead [macro_clock_lead]
            lappend best [list [expr {abs($lead - $macro_clock_lead)}] $master $lead]
        }
        lassign [lindex [lsort -real -index 0 $best] 0] miss master lead
        $delay swapMaster [[ord::get_db] findMaster $master]
        puts [format "clock: macro branch %.1f ps ahead of the registers at SS, last delay buffer %s" $lead $master]
    }
    set ::clock_tree_built 0
}

# The tree's root sits amid the registers, 50 um from the clock pin, and
# that wire loaded the top's driver with 14 fF and slowed the edge into the
# root. A buffer beside the pin takes the wire instead.
set clock_pin_buffer_cell BUFx16f_ASAP7_75t_SL

proc clock_pin_buffer {} {
    set block [ord::get_db_block]
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    set net [odb::dbNet_create $block clk_pin_buffered]
    $net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $net
    }
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set core [$block getCoreArea]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2000)}]
    place_buffer $::clock_pin_buffer_cell clk_pin_buffer [list $x $y] $port_net $net
    global_connect
    detailed_placement
    return $net
}

proc macro_clock_lead {} {
    estimate_parasitics -placement
    set arrivals [lmap iterm [macro_clock_pins] {
        clock_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] SS
    }]
    expr {[mean_clock_arrival clk SS] - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}
