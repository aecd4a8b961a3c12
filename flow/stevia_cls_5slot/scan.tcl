# Scan chains of the derivative's top, stitched by location

proc scan_centre {box} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc scan_port_centre {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    foreach pin [$bterm getBPins] { return [scan_centre [$pin getBBox]] }
    error "scan: port $name has no placed pin"
}

proc scan_manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc scan_distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# For each point the nearest free flop, nearest pairs first. The flops taken
# leave the free dict.
proc scan_nearest {points free_name} {
    upvar $free_name free
    set pairs {}
    set index 0
    foreach point $points {
        dict for {inst place} $free { lappend pairs [list [scan_manhattan $point $place] $index $inst] }
        incr index
    }
    set taken [lrepeat [llength $points] ""]
    set left [llength $points]
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance index inst
        if {[lindex $taken $index] ne "" || ![dict exists $free $inst]} continue
        lset taken $index $inst
        dict unset free $inst
        if {[incr left -1] == 0} break
    }
    if {$left} { error "scan: too few flops for [llength $points] pins" }
    return $taken
}

# Flops in bands of the given width along a key, each band walked the other
# way from the one before. Each entry is {inst key across}.
proc scan_serpentine {entries width} {
    set keyed [lmap entry $entries {
        lassign $entry inst along across
        set band [expr {int(floor($along / $width))}]
        list $inst $band [expr {$band % 2 ? -$across : $across}]
    }]
    set keyed [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    return [lmap entry $keyed { lindex $entry 0 }]
}

proc scan_link {block previous inst} {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan]
        $output connect $net
    }
    return $net
}

# Chain k runs from scan_in[k] into partition k, as the RTL wires it, and
# from an exit flop beside the partition's scan_out pin through the top's
# flops to a last flop beside scan_out[k], all by the places of the first
# placement. The last flops are picked first, since
# scan_out has the tightest budget, and a last flop nearer the partition than
# any free flop is its exit too. A flop within return_detour of the way from
# exit to last joins that return run, and the rest are cut into sectors of
# the fan around the scan_in ports, so that the chains get equal shares.
# Each chain takes its sector after the partition, ahead of its return run.
proc stitch_scan_chains {count column_width {return_detour 0.1}} {
    set block [ord::get_db_block]
    set flops [scan_flops $block]
    set total [llength $flops]
    if {$total < 3 * $count} { error "scan: $total scan flops for $count chains" }
    set free [dict create]
    foreach inst $flops { dict set free $inst [scan_centre [$inst getBBox]] }
    set places $free

    # partitions and pins
    set partitions {}
    set inputs {}
    set outputs {}
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set net [port_net $block scan_in\[$chain\]]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set head [lindex $loads 0]
        if {[llength $loads] != 1 || ![[[$head getInst] getMaster] isBlock] || [[$head getMTerm] getName] ne "scan_in\[0\]"} {
            error "scan: scan_in\[$chain\] feeds no single partition's scan_in\[0\]"
        }
        set partition [$head getInst]
        set tail [$partition findITerm scan_out\[3\]]
        if {[$tail getNet] ne [port_net $block scan_out\[$chain\]]} {
            error "scan: scan_out\[$chain\] is not driven by [$partition getName]'s scan_out\[3\]"
        }
        lappend partitions $partition
        lappend inputs [scan_port_centre $block scan_in\[$chain\]]
        lappend outputs [scan_port_centre $block scan_out\[$chain\]]
        lappend heads [lrange [$head getAvgXY] 1 2]
        lappend tails [lrange [$tail getAvgXY] 1 2]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set heads [lmap point $heads { lmap value $point { expr {$value / double($dbu)} } }]
    set tails [lmap point $tails { lmap value $point { expr {$value / double($dbu)} } }]

    # flops beside the pins
    set candidates [scan_nearest $outputs free]
    set pairs {}
    for {set chain 0} {$chain < $count} {incr chain} {
        foreach inst $candidates { lappend pairs [list [scan_manhattan [lindex $tails $chain] [dict get $places $inst]] $chain $inst] }
    }
    set lasts [lrepeat $count ""]
    foreach pair [lsort -real -index 0 $pairs] {
        lassign $pair distance chain inst
        if {[lindex $lasts $chain] ne "" || $inst ni $candidates} continue
        lset lasts $chain $inst
        set candidates [lsearch -all -inline -not -exact $candidates $inst]
    }
    set exits [scan_nearest $tails free]
    for {set chain 0} {$chain < $count} {incr chain} {
        set tail [lindex $tails $chain]
        set last [lindex $lasts $chain]
        set exit [lindex $exits $chain]
        if {[scan_manhattan $tail [dict get $places $last]] <= [scan_manhattan $tail [dict get $places $exit]]} {
            dict set free $exit [dict get $places $exit]
            lset exits $chain $last
        }
    }
    set entries [scan_nearest $heads free]

    # shares
    set targets {}
    set returns {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set anchors [llength [lsort -unique [list [lindex $entries $chain] [lindex $exits $chain] [lindex $lasts $chain]]]]
        lappend targets [expr {$total / $count + ($chain < $total % $count) - $anchors}]
        lappend returns {}
    }

    # return runs
    set ways {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set from [dict get $places [lindex $exits $chain]]
        set to [dict get $places [lindex $lasts $chain]]
        lappend ways [list $from $to [scan_distance $from $to]]
    }
    dict for {inst place} $free {
        set best ""
        for {set chain 0} {$chain < $count} {incr chain} {
            lassign [lindex $ways $chain] from to length
            if {$length == 0} continue
            set detour [expr {[scan_distance $from $place] + [scan_distance $place $to] - $length}]
            if {$detour <= $return_detour * $length && ($best eq "" || $detour < [lindex $best 0])} { set best [list $detour $chain] }
        }
        if {$best ne ""} {
            lassign $best detour chain
            lset returns $chain end+1 [list $inst $detour]
        }
    }
    for {set chain 0} {$chain < $count} {incr chain} {
        set run [lrange [lsort -real -index 1 [lindex $returns $chain]] 0 [lindex $targets $chain]-1]
        lassign [lindex $ways $chain] from to length
        set axis [expr {$length > 0 ? $length : 1.0}]
        set ux [expr {([lindex $to 0] - [lindex $from 0]) / $axis}]
        set uy [expr {([lindex $to 1] - [lindex $from 1]) / $axis}]
        set along_way {}
        foreach item $run {
            set inst [lindex $item 0]
            dict unset free $inst
            lassign [dict get $places $inst] x y
            set dx [expr {$x - [lindex $from 0]}]
            set dy [expr {$y - [lindex $from 1]}]
            lappend along_way [list $inst [expr {$dx * $ux + $dy * $uy}] [expr {$dy * $ux - $dx * $uy}]]
        }
        lset returns $chain [scan_serpentine $along_way $column_width]
        lset targets $chain [expr {[lindex $targets $chain] - [llength $run]}]
    }

    # lead runs, a sector of the fan around the scan_in ports to each chain
    set cx [expr {[tcl::mathop::+ {*}[lmap point $inputs { lindex $point 0 }]] / $count}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $inputs { lindex $point 1 }]] / $count}]
    set fan {}
    dict for {inst place} $free {
        lassign $place x y
        lappend fan [list $inst [expr {hypot($x - $cx, $y - $cy)}] [expr {atan2($y - $cy, $x - $cx)}]]
    }
    set fan [lsort -real -index 2 $fan]
    set order {}
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [dict get $places [lindex $entries $chain]] x y
        lappend order [list $chain [expr {atan2($y - $cy, $x - $cx)}]]
    }
    set order [lsort -real -index 1 $order]
    set leads [lrepeat $count {}]
    set first 0
    foreach item $order {
        set chain [lindex $item 0]
        set share [lindex $targets $chain]
        if {$share < 0} { error "scan: chain $chain has [expr {-$share}] top flops too many" }
        lset leads $chain [scan_serpentine [lrange $fan $first [expr {$first + $share - 1}]] $column_width]
        incr first $share
    }
    if {$first != [llength $fan]} { error "scan: [expr {[llength $fan] - $first}] flops are on no chain" }

    # stitching
    set lengths {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set partition [lindex $partitions $chain]
        set name [$partition getName]
        # scan_in[k] keeps the RTL's wire to the partition, since sign-off
        # compares a hardened block's inputs with the synthesized netlist, its
        # scan inputs too. The flops that would lead into the partition follow
        # it instead, from the entry flop beside its scan_in pin back towards
        # the scan_in ports, before the return run, and the last flop beside
        # scan_out[k] always ends the chain.
        set back [concat [list [lindex $entries $chain]] [lreverse [lindex $leads $chain]] [lindex $returns $chain] \
            [list [lindex $lasts $chain]]]
        if {[lindex $exits $chain] ne [lindex $lasts $chain]} { set back [linsert $back 0 [lindex $exits $chain]] }

        set tail [$partition findITerm scan_out\[3\]]
        $tail disconnect
        set net [odb::dbNet_create $block ${name}_scan_tail]
        $tail connect $net
        foreach inst $back { set net [scan_link $block $net $inst] }
        drive_scan_output $block scan_out\[$chain\] $net

        # hops, in um of the first placement
        set between 0.0
        foreach a [lrange $back 0 end-1] b [lrange $back 1 end] {
            set between [expr {max($between, [scan_manhattan [dict get $places $a] [dict get $places $b]])}]
        }
        puts [format "scan: chain %d: %d top flops after %s; hops %.0f um from scan_in into the partition, %.0f out of it, %.0f to scan_out, at most %.0f between flops" \
            $chain [llength $back] $name [scan_manhattan [lindex $inputs $chain] [lindex $heads $chain]] \
            [scan_manhattan [lindex $tails $chain] [dict get $places [lindex $exits $chain]]] \
            [scan_manhattan [dict get $places [lindex $back end]] [lindex $outputs $chain]] $between]
        lappend lengths [llength $back]
    }
    puts "scan: $count chains, top flops on each: [join $lengths {, }]"
    return $lengths
}
