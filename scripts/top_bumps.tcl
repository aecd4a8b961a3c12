# Bump feed points of the top for sign-off's power.sources, from the
# floorplan: FLOW_OUT names the build folder, TOP_SOURCES the file to write
source flow/lib/libraries.tcl
# the top level whose scripts apply: stevia_cls, or a speed grade's
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "stevia_cls"}]
source flow/$level_name/setup.tcl
read_db $::env(FLOW_OUT)/1_floorplan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]

# M9 straps of each supply
proc straps {net_name} {
    global block m9
    set boxes {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $m9 && ![$box isVia]} { lappend boxes $box }
        }
    }
    return $boxes
}

# centres of the straps that run under a pad from left to right at y
proc straps_under {boxes left right y} {
    set centres {}
    foreach box $boxes {
        if {[$box xMax] < $left || [$box xMin] > $right || $y < [$box yMin] || $y > [$box yMax]} continue
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [lsort -integer -unique $centres]
}

# Ray casting against the die's outline, which is an L. A point on the
# outline counts as inside.
proc inside_die {x y} {
    global outline
    set inside 0
    foreach a $outline b [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
        lassign $a xa ya
        lassign $b xb yb
        if {$xa == $xb && $x == $xa && $y >= min($ya, $yb) && $y <= max($ya, $yb)} { return 1 }
        if {$ya == $yb && $y == $ya && $x >= min($xa, $xb) && $x <= max($xa, $xb)} { return 1 }
        if {($ya > $y) != ($yb > $y) && $x < $xa + double($xb - $xa) * ($y - $ya) / ($yb - $ya)} { set inside [expr {!$inside}] }
    }
    return $inside
}
set outline [[$block getDieAreaPolygon] getPoints]

# A bump sits on each net's own 40 um grid, VSS half a pitch off VDD, and
# feeds each strap under its 16 um pad at points 4 um apart.
set pitch [expr {round($bump_pitch * $dbu)}]
set half [expr {$pitch / 2}]
set pad_half [expr {round($bump_pad * $dbu / 2)}]
set step [expr {round(4.0 * $dbu)}]
set die [$block getDieArea]
set lines {}
set counts {}
foreach net {VDD VSS} first [list $half $pitch] {
    set boxes [straps $net]
    set points {}
    set bumps 0
    for {set y $first} {$y + $pad_half <= [$die yMax]} {incr y $pitch} {
        for {set x $first} {$x + $pad_half <= [$die xMax]} {incr x $pitch} {
            set corners [list [expr {$x - $pad_half}] [expr {$y - $pad_half}] [expr {$x + $pad_half}] [expr {$y + $pad_half}]]
            lassign $corners left bottom right top
            if {![inside_die $left $bottom] || ![inside_die $right $top] || ![inside_die $left $top] || ![inside_die $right $bottom]} continue
            set fed 0
            for {set along [expr {$y - $pad_half}]} {$along <= $y + $pad_half} {incr along $step} {
                foreach centre [straps_under $boxes $left $right $along] {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] [expr {$along / double($dbu)}]]
                    set fed 1
                }
            }
            if {!$fed} { error "bumps: $net bump at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] um has no M9 strap under it" }
            incr bumps
        }
    }
    lappend lines "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    lappend counts "$bumps $net"
}

set channel [open $::env(TOP_SOURCES) w]
puts $channel "# Written by scripts/top_bumps.tcl from the floorplan of stevia_cls; goes under \[power\]."
puts $channel "# Feed points on the M9 straps under the 16 um bump pads, in um."
puts $channel [join $lines \n]
close $channel
puts "bumps: [join $counts {, }] bumps written to $::env(TOP_SOURCES)"
