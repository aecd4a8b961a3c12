# Scan chains of the top
# This replaces the flow's stitch_scan_chains, which starts each chain on a
# scan_in port. At the top, scan_in[k] feeds partition k as in the RTL, and
# chain k runs on from that partition's last scan output through the top's
# own flops to scan_out[k]. The partitions' inputs thus stay as synthesized,
# which the equivalence checks compare, and only the scan_out ports are
# rewired.

# The top's flops are walked from west to east in columns that alternate up
# and down, cut into equal runs, and each run follows the partition whose
# scan output lies next in the same west-to-east order.
proc stitch_scan_chains {count column_width} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set flops [scan_flops $block]
    if {[llength $flops] < $count} { error "scan: [llength $flops] scan flops for $count chains" }

    # chain starts, each found from its scan_out port
    set starts {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [port_net $block scan_out\[$chain\]]
        set start ""
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_out\[3\]"} { set start $iterm }
        }
        if {$start eq ""} { error "scan: scan_out\[$chain\] is driven by no partition's scan_out\[3\]" }
        lassign [[$start getInst] getLocation] x y
        lappend starts [list $chain $start $x]
    }
    set starts [lsort -integer -index 2 $starts]

    set step [expr {round($column_width * $dbu)}]
    set walk [lsort -command [list scan_column_order $step] [lmap inst $flops {
        lassign [$inst getLocation] x y
        list $inst $y $x
    }]]
    set total [llength $walk]
    set lengths {}
    set index 0
    foreach entry $starts {
        lassign $entry chain start
        set first [expr {$index * $total / $count}]
        set last [expr {($index + 1) * $total / $count - 1}]
        set members [lmap item [lrange $walk $first $last] { lindex $item 0 }]

        # The partition's last scan output leaves the port's net for a net
        # of its own, which starts the top's run.
        set partition [[$start getInst] getName]
        $start disconnect
        set previous [odb::dbNet_create $block ${partition}_scan_tail]
        $start connect $previous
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
        dict set lengths $chain [llength $members]
        incr index
    }
    puts "scan: $count chains, top flops behind each partition: [join [lmap chain [lsort -integer [dict keys $lengths]] { dict get $lengths $chain }] {, }]"
    return $lengths
}
