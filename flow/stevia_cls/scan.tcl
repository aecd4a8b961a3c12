# Scan chains of the top
# This replaces the flow's stitch_scan_chains, which ends each chain on a
# scan_out port. At the top, chain k ends on the first scan input of
# partition k instead, and the partition drives scan_out[k].

# The top's flops are walked from west to east in columns that alternate up
# and down, cut into equal runs, and each run goes to the partition whose
# scan input lies next in the same west-to-east order.
proc stitch_scan_chains {count column_width} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops [scan_flops $block]
    if {[llength $flops] < $count} { error "scan: [llength $flops] scan flops for $count chains" }

    # chain ends, each found from its scan_in port
    set ends {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [port_net $block scan_in\[$chain\]]
        set end ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in\[0\]"} { set end $iterm }
        }
        if {$end eq ""} { error "scan: scan_in\[$chain\] reaches no partition's scan_in\[0\]" }
        lassign [[$end getInst] getLocation] x y
        lappend ends [list $chain $net $end $x]
    }
    set ends [lsort -integer -index 3 $ends]

    set step [expr {round($column_width * $dbu)}]
    set walk [lsort -command [list scan_column_order $step] [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst $y $x
    }]]
    set total [llength $walk]
    set lengths {}
    set index 0
    foreach entry $ends {
        lassign $entry chain previous end
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set members [lmap item [lrange $walk $first $last] { lindex $item 0 }]
        $end disconnect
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
        $end connect $previous
        dict set lengths $chain [llength $members]
        incr index
    }
    puts "scan: $count chains, top flops ahead of each partition: [join [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }] {, }]"
    return $lengths
}
