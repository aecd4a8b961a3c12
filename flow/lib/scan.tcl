# Scan insertion by database edits: flops become scan flops after the
# floorplan, and chains are stitched by location after a first placement.
# SDFH cells have only QN, so every chain inverts at each stage.

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
    }
    return $flops
}

# Each DFFHQNxN becomes the SDFHxN of its threshold, under the same name,
# with its scan enable on the scan_en port.
proc replace_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [port_net $block scan_en]
    set replaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} continue
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} { error "scan: no scan twin for [$master getName]" }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr replaced
    }

    # Flops without a scan twin would leave holes in the chains.
    set plain {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ICG* [$master getName]]} continue
        if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
            lappend plain "[$inst getName] ([$master getName])"
        }
    }
    if {[llength $plain]} { error "scan: flops without a scan twin: [lrange $plain 0 9]" }
    puts "scan: $replaced flops replaced by scan flops"
    return $replaced
}

# Chains by location: the flops are cut into horizontal bands of equal count,
# one chain to a band from north to south, and each band is walked from west
# to east in columns that alternate up and down.
proc stitch_scan_chains {count column_width} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops [scan_flops $block]
    if {[llength $flops] < $count} { error "scan: [llength $flops] scan flops for $count chains" }

    set by_height [lsort -integer -decreasing -index 1 [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst $y $x
    }]]
    set total [llength $by_height]
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set band [lrange $by_height $first $last]

        set step [expr {round($column_width * $dbu)}]
        set order [lsort -command [list scan_column_order $step] $band]
        set members [lmap entry $order { lindex $entry 0 }]

        set previous [port_net $block scan_in\[$chain\]]
        foreach inst $members {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }
        drive_scan_output $block scan_out\[$chain\] $previous
        lappend lengths [llength $members]
    }
    puts "scan: $count chains of [join $lengths {, }] flops"
    return $lengths
}

proc scan_column_order {step a b} {
    set column_a [expr {[lindex $a 2] / $step}]
    set column_b [expr {[lindex $b 2] / $step}]
    if {$column_a != $column_b} { return [expr {$column_a < $column_b ? -1 : 1}] }
    set down [expr {$column_a % 2 == 0}]
    set ya [lindex $a 1]
    set yb [lindex $b 1]
    if {$ya == $yb} { return [expr {[lindex $a 2] - [lindex $b 2]}] }
    return [expr {($ya > $yb) == $down ? -1 : 1}]
}

# The RTL ties scan_out low through a port buffer. The buffer stays and takes
# the chain's last stage; the tie cell goes once nothing reads it.
proc drive_scan_output {block name chain_net} {
    set port_net [port_net $block $name]
    set driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer [$driver getInst]
        set input [$buffer findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $chain_net
    } else {
        set old $port_net
        if {$driver ne ""} { $driver disconnect }
        [$block findBTerm $name] disconnect
        [$block findBTerm $name] connect $chain_net
    }
    if {$old ne "NULL"} { remove_dead_ties $old }
}

proc remove_dead_ties {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} { lappend ties [$iterm getInst] }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties { odb::dbInst_destroy $tie }
        odb::dbNet_destroy $net
    }
}
