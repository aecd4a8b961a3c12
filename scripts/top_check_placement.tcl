# Checks of the placed top against its floorplan rules, from a DEF
# (TOP_DEF) and the stage's worst-slack report (TOP_WNS_REPORT)
source flow/lib/libraries.tcl
source flow/lib/checks.tcl
source flow/lib/scan.tcl
# the top level whose scripts apply: stevia_cls, or a later release's
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "stevia_cls"}]
source flow/$level_name/setup.tcl
source flow/$level_name/ports.tcl

# limits
set channel_limit 12.0
set corner_limit 10.0
set facing_limit 100.0
set register_limit 30.0
set slack_limit -47.0
set fanout_limit 24

read_def $::env(TOP_DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc microns {value} { return [expr {$value / double($::dbu)}] }

# outline
set outline [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
set die_area [expr {double([$die dx]) * [$die dy]}]
set polygon_area 0.0
foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    set polygon_area [expr {$polygon_area + double([lindex $a 0]) * [lindex $b 1] - double([lindex $b 0]) * [lindex $a 1]}]
}
set polygon_area [expr {abs($polygon_area) / 2}]
set aspect [expr {double([$die dx]) / [$die dy]}]
if {[llength $outline] != 6} { check_failed "die has [llength $outline] corners, not the 6 of an L" }
if {abs($polygon_area / $die_area - 0.75) > 0.02} { check_failed "die covers [format %.3f [expr {$polygon_area / $die_area}]] of its box, not three quarters" }
if {abs($aspect - 2.0) > 0.05} { check_failed "die box is [format %.3f $aspect]:1, not 2:1" }

# The notch is the corner of the box that the outline leaves out.
set notch_x [$die xMax]
set notch_y [$die yMax]
foreach point $outline {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax]} { set notch_x $x }
    if {$y > [$die yMin] && $y < [$die yMax]} { set notch_y $y }
}
if {[lsearch -exact $outline [list [$die xMax] [$die yMax]]] >= 0} { check_failed "die keeps its northeast corner, so the notch is elsewhere" }
set half_x [expr {([$die xMin] + [$die xMax]) / 2}]
set half_y [expr {([$die yMin] + [$die yMax]) / 2}]
if {[microns [expr {abs($notch_x - $half_x) + abs($notch_y - $half_y)}]] > 1.0} {
    check_failed [format "notch corner at %.2f %.2f um, not at the middle of the box" [microns $notch_x] [microns $notch_y]]
}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $notch_x && [$box yMax] > $notch_y} { check_failed "[$inst getName] lies in the notch" }
}

# partitions: rows, mirroring and channels
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions $inst }
}
if {[llength $partitions] != 8} { check_failed "[llength $partitions] partitions placed, not 8" }
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set channels {}
foreach inst $partitions {
    set box [$inst getBBox]
    set north [expr {[$box yMin] > $middle_y - [$box dy] / 2}]
    set expected [expr {$north ? "MX" : "R0"}]
    if {[$inst getOrient] ne $expected} { check_failed "[$inst getName] is [$inst getOrient] in the [expr {$north ? "north" : "south"}] row, not $expected" }
    set east ""
    set north_gap ""
    foreach other $partitions {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        set overlap_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
        set overlap_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
        if {$overlap_y > 0 && [$other_box xMin] >= [$box xMax]} {
            set gap [expr {[$other_box xMin] - [$box xMax]}]
            if {$east eq "" || $gap < $east} { set east $gap }
        }
        if {$overlap_x > 0 && [$other_box yMin] >= [$box yMax]} {
            set gap [expr {[$other_box yMin] - [$box yMax]}]
            if {$north_gap eq "" || $gap < $north_gap} { set north_gap $gap }
        }
    }
    foreach gap [list $east $north_gap] side {east north} {
        if {$gap eq ""} continue
        if {[microns $gap] > $channel_limit} { check_failed "channel of [microns $gap] um $side of [$inst getName]" }
        lappend channels [microns $gap]
    }
}
puts [format "top_check: L-shaped die %.2f x %.2f um, channels %.3f to %.3f um" [microns [$die dx]] [microns [$die dy]] \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]

# The outline fits its partitions: the rows keep no more than a channel from
# the west, south and east edges and from the notch's west side.
proc box_edges {boxes side} { lmap box $boxes { $box $side } }
set boxes [lmap inst $partitions { $inst getBBox }]
set north_row [lmap box $boxes { expr {[$box yMax] > $notch_y ? $box : [continue]} }]
set long_arm [lmap box $boxes { expr {[$box yMax] <= $notch_y && [$box xMin] >= $notch_x ? $box : [continue]} }]
if {[llength $north_row] && [llength $long_arm]} {
    set edges [list \
        "west edge" [expr {[tcl::mathfunc::min {*}[box_edges $boxes xMin]] - [$die xMin]}] \
        "south edge" [expr {[tcl::mathfunc::min {*}[box_edges $boxes yMin]] - [$die yMin]}] \
        "east edge" [expr {[$die xMax] - [tcl::mathfunc::max {*}[box_edges $boxes xMax]]}] \
        "notch's west side" [expr {$notch_x - [tcl::mathfunc::max {*}[box_edges $north_row xMax]]}]]
    foreach {edge gap} $edges {
        if {[microns $gap] > $channel_limit} { check_failed [format "the partitions lie %.1f um from the %s" [microns $gap] $edge] }
    }
    set north_band [expr {[$die yMax] - [tcl::mathfunc::max {*}[box_edges $north_row yMax]]}]
    set notch_band [expr {$notch_y - [tcl::mathfunc::max {*}[box_edges $long_arm yMax]]}]
    puts [format "top_check: notch corner at %.2f %.2f um; partitions %s um from the west, south and east edges and the notch;\
        bands of %.2f um above the north row and %.2f um below the notch" [microns $notch_x] [microns $notch_y] \
        [join [lmap {edge gap} $edges { format %.2f [microns $gap] }] ", "] [microns $north_band] [microns $notch_band]]
} else {
    check_failed "no partitions in the north row or under the notch"
}

# The chain's pins face each other: each partition's dn_valid lies close to
# the next one's up_valid.
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# Timing repair may put buffers on a link (a BUFx2 on each of the three
# links that cross the middle channel), so the trace follows a net through
# buffers and delay cells to the partition pins that it reaches.
proc link_sinks {net partitions} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {$inst in $partitions} {
            lappend sinks $iterm
        } elseif {[regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend sinks {*}[link_sinks [$out getNet] $partitions]
                }
            }
        }
    }
    return $sinks
}
set links 0
set hops {0}
foreach inst $partitions {
    set net [[$inst findITerm dn_valid] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [link_sinks $net $partitions] {
        if {[[$iterm getMTerm] getName] eq "up_valid"} {
            lassign [iterm_centre [$inst findITerm dn_valid]] x1 y1
            lassign [iterm_centre $iterm] x2 y2
            set distance [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
            if {$distance > $facing_limit} { check_failed "[$inst getName] dn_valid is $distance um from [[$iterm getInst] getName] up_valid" }
            lappend hops $distance
            incr links
        }
    }
}
if {$links != [llength $partitions] - 1} { check_failed "$links links between partitions, not [expr {[llength $partitions] - 1}]" }
puts [format "top_check: %d chain links, dn_valid at most %.1f um from the next up_valid" $links [tcl::mathfunc::max {*}$hops]]

# pins on their edges
# The clock enters at the inner corner, which lies over the middle channel.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[string match res_* $name] || [string match scan_out* $name] || $name eq "clk"} {
        set notch_gap [expr {$notch_y - [$box yMax]}]
        if {$notch_gap < 0 || $notch_gap > 2 * [[[ord::get_db_tech] findLayer M5] getPitch] || [$box xMin] < $notch_x} {
            check_failed "$name is not on the notch's south-facing edge"
        }
    } elseif {[string match req_* $name] || $name in {rst_n scan_en} || [string match scan_in* $name]} {
        if {[$box xMin] != [$die xMin]} { check_failed "$name is not on the west edge" }
    }
    if {$name eq "clk"} {
        set corner_distance [microns [expr {abs(([$box xMin] + [$box xMax]) / 2 - $notch_x) + abs(([$box yMin] + [$box yMax]) / 2 - $notch_y)}]]
        if {$corner_distance > $corner_limit} { check_failed [format "clk is %.1f um from the inner corner" $corner_distance] }
        puts [format "top_check: clk %.1f um from the inner corner" $corner_distance]
    }
}

# port registers beside their pins
set farthest 0.0
dict for {port distance} [port_register_distances {req_* res_*}] {
    if {$distance eq ""} {
        check_failed "$port reaches no register"
    } elseif {$distance > $register_limit} {
        check_failed "$port is registered [format %.1f $distance] um from its pin"
    }
    if {$distance ne ""} { set farthest [expr {max($farthest, $distance)}] }
}
puts [format "top_check: port registers at most %.1f um from their pins" $farthest]

# scan enable tree
# Every scan flop and clock gate hangs on a buffer tree from scan_en, and no
# net of the tree drives more than the fan-out limit.
set nets [list [[$block findBTerm scan_en] getNet]]
set enables 0
set widest 0
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
        } elseif {[[$iterm getMTerm] getName] in {SE}} {
            incr enables
        }
    }
    set widest [expr {max($widest, $loads)}]
}
set gates 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
set expected [expr {[llength [scan_flops $block]] + $gates}]
if {$enables != $expected} { check_failed "scan_en reaches $enables scan enables of $expected" }
if {$widest > $fanout_limit} { check_failed "a net of the scan_en tree drives $widest loads" }
puts "top_check: scan_en reaches $enables scan enables, at most $widest loads a net"

# scan chains: scan_in[k], top flops, partition k, top flops, scan_out[k]
# Release 1.x wires scan_in[k] straight to partition k, while the speed grade
# stitches top flops ahead of it by location. Repairs may have put buffers
# into the chain, so each step looks through them.
proc scan_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend loads [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set master [[$iterm getInst] getMaster]
            if {$pin eq "SI" || $pin eq "scan_in\[0\]"} {
                lappend loads [list pin $iterm]
            } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return $loads
}

set stitched {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set partition ""
    set ahead 0
    set behind 0
    set reaches 0
    while {$ahead + $behind <= [llength [$block getInsts]]} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            check_failed "chain $chain goes on to [llength $loads] scan inputs after [expr {$ahead + $behind}] top flops"
            break
        }
        lassign [lindex $loads 0] kind next
        if {$kind eq "port"} {
            if {[$next getName] eq "scan_out\[$chain\]" && $partition ne ""} { set reaches 1 }
            break
        }
        set inst [$next getInst]
        if {[[$inst getMaster] isBlock]} {
            if {$partition ne ""} { check_failed "chain $chain runs through [$partition getName] and [$inst getName]"; break }
            set partition $inst
            set net [[$inst findITerm scan_out\[3\]] getNet]
            continue
        }
        lappend stitched [$inst getName]
        set net [[$inst findITerm QN] getNet]
        if {$partition eq ""} { incr ahead } else { incr behind }
    }
    if {$partition eq ""} {
        check_failed "chain $chain: scan_in\[$chain\] reaches no partition"
        continue
    }
    if {!$reaches} { check_failed "chain $chain: the top flops behind [$partition getName] do not drive scan_out\[$chain\]" }
    if {$ahead} {
        puts "top_check: chain $chain has $ahead top flops ahead of [$partition getName] and $behind behind it"
    } else {
        puts "top_check: chain $chain has $behind top flops behind [$partition getName]"
    }
}
set flops [llength [scan_flops $block]]
if {[llength [lsort -unique $stitched]] != $flops} { check_failed "[llength [lsort -unique $stitched]] of $flops scan flops are on a chain" }

# placed timing
set report [open $::env(TOP_WNS_REPORT)]
set text [read $report]
close $report
if {![regexp {worst slack max (-?[0-9.]+)} $text -> slack]} {
    check_failed "no worst slack in $::env(TOP_WNS_REPORT)"
} elseif {$slack < $slack_limit} {
    check_failed "worst setup slack $slack ps, below $slack_limit ps"
}

finish_checks top_check
