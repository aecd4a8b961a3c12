#!/usr/bin/env tclsh
# usage: check_floorplan.tcl SETUP.tcl PLACED.def SYNTH.v
# Holds a placed partition and its flow settings to the floorplan and scan
# targets. Every failure is printed, and any one ends with exit 1.

if {[llength $argv] != 3} {
    puts stderr "usage: check_floorplan.tcl SETUP.tcl PLACED.def SYNTH.v"
    exit 2
}
lassign $argv setup_file def_file netlist_file

set failures 0
proc fail {text} {
    global failures
    puts "FAIL: $text"
    incr failures
}
proc pass {text} { puts "ok: $text" }

proc read_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

# flow settings
source $setup_file
set platform $env(FLOW_HOME)/platforms/asap7
source build/release/macros.tcl
set slvt_limit 25.0
set top_layer M6
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# cell sizes from LEF
set cell_lefs [lmap vt {R L SL} { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]
foreach lef [concat $cell_lefs $release_lefs] {
    set name ""
    set pin ""
    foreach line [split [read_text $lef] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} continue
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
        if {$name ne "" && [regexp {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} $line -> width height]} {
            set size($name) [list $width $height]
        }
        # the bucket macro's pin centres, from each pin's first shape
        if {$name eq $bucket_macro && $pin ne "" && ![info exists pin_centre($pin)] &&
            [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
            set pin_centre($pin) [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
    }
}

# DEF sections
set def [read_text $def_file]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $def -> dbu]} { puts stderr "check_floorplan: no UNITS in $def_file"; exit 1 }
if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $def -> die_x0 die_y0 die_x1 die_y1]} {
    puts stderr "check_floorplan: no DIEAREA in $def_file"
    exit 1
}
proc section {def name} {
    set first [string first "\n$name " $def]
    set last [string first "\nEND $name" $def $first]
    if {$first < 0 || $last < 0} {
        puts stderr "check_floorplan: no $name section"
        exit 1
    }
    set body [string range $def [string first ";" $def $first]+1 $last]
    return [lmap statement [split $body ";"] {
        set statement [string trim $statement]
        if {$statement eq ""} continue
        set statement
    }]
}
foreach scale {die_x0 die_y0 die_x1 die_y1} { set $scale [expr {[set $scale] / double($dbu)}] }
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set core [list [expr {$die_x0 + $core_margin}] [expr {$die_y0 + $core_margin}] \
              [expr {$die_x1 - $core_margin}] [expr {$die_y1 - $core_margin}]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# DEF orientation names
array set turn {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

set cells {}
set macros {}
foreach statement [section $def COMPONENTS] {
    if {![regexp {^-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $statement -> name master status x y orient]} {
        fail "component not placed: [string range $statement 0 80]"
        continue
    }
    if {![info exists size($master)]} {
        puts stderr "check_floorplan: no LEF size for $master"
        exit 1
    }
    lassign $size($master) width height
    if {$orient in {W E FW FE}} { lassign [list $height $width] width height }
    set box [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
                  [expr {$x / double($dbu) + $width}] [expr {$y / double($dbu) + $height}]]
    set entry [list $name $master $box $turn($orient)]
    if {$master in $release_macros} { lappend macros $entry } else { lappend cells $entry }
}

# outline
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$aspect > $aspect_limit} {
    fail [format "aspect %.2f over %.2f" $aspect $aspect_limit]
} else {
    pass [format "outline %.2f x %.2f um, aspect %.2f" $die_width $die_height $aspect]
}

# utilization: the synthesized cells set the outline, the placed ones show
# what scan and repair added
set netlist [read_text $netlist_file]
set synth_area 0.0
set synth_cells 0
set synth_slvt 0
foreach {match master} [regexp -all -line -inline {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\($} $netlist] {
    if {![info exists size($master)]} continue
    lassign $size($master) width height
    set synth_area [expr {$synth_area + $width * $height}]
    if {$master ni $release_macros} {
        incr synth_cells
        if {[string match *_SL $master]} { incr synth_slvt }
    }
}
if {$synth_cells == 0} { puts stderr "check_floorplan: no cells in $netlist_file"; exit 1 }
set start_utilization [expr {100.0 * $synth_area / $core_area}]
if {abs($start_utilization - $utilization_target) > 2.0} {
    fail [format "starting utilization %.1f%%, target %d%%" $start_utilization $utilization_target]
} else {
    pass [format "starting utilization %.1f%% (target %d%%)" $start_utilization $utilization_target]
}
set placed_area 0.0
foreach entry [concat $cells $macros] {
    lassign [lindex $entry 2] x0 y0 x1 y1
    set placed_area [expr {$placed_area + ($x1 - $x0) * ($y1 - $y0)}]
}
pass [format "placed utilization %.1f%% with scan, taps and repair" [expr {100.0 * $placed_area / $core_area}]]

# bucket macros: rows from the south core edge with the slots that the
# setup's macro_rows gives them (two rows of four where it names none; a dash
# is a pair's place left free), each slot's pair facing across its channel
# and neighbouring pairs back to back, full rows flush with both core edges
# and the others with the edge on their pairs' side
if {![info exists macro_rows]} { set macro_rows {{0 1} {2 3}} }
set number_words {zero one two three four five six seven eight nine ten}
set row_sizes [lmap slots $macro_rows { expr {2 * [llength [lsearch -all -inline -not -exact $slots -]]} }]
set full_row [expr {2 * [tcl::mathfunc::max {*}[lmap slots $macro_rows { llength $slots }]]}]
set bucket [lsearch -all -inline -index 1 $macros $bucket_macro]
set bucket_names [lsort -dictionary [lmap entry $bucket { lindex $entry 0 }]]
set before $failures
if {[llength $bucket] != [tcl::mathop::+ {*}$row_sizes]} {
    fail "[llength $bucket] $bucket_macro macros, expected [tcl::mathop::+ {*}$row_sizes]"
} else {
    set rows {}
    foreach entry $bucket { dict lappend rows [format %.3f [lindex $entry 2 1]] $entry }
    set row_bottoms [lsort -real [dict keys $rows]]
    set macro_height [expr {[lindex $bucket 0 2 3] - [lindex $bucket 0 2 1]}]
    # Rows stand on the M4 track grid, up to one track above the core edge and
    # the row gap apart.
    set stacked [expr {[llength $row_bottoms] == [llength $macro_rows] && [lindex $row_bottoms 0] >= $core_y0 - 0.001 &&
                       [lindex $row_bottoms 0] - $core_y0 <= 0.048}]
    for {set index 1} {$stacked && $index < [llength $row_bottoms]} {incr index} {
        set gap [expr {[lindex $row_bottoms $index] - [lindex $row_bottoms [expr {$index - 1}]] - $macro_height}]
        if {$gap < $macro_row_gap - 0.001 || $gap > $macro_row_gap + 0.048} { set stacked 0 }
    }
    if {!$stacked} {
        fail "macro rows stand at y = $row_bottoms, expected [lindex $number_words [llength $macro_rows]] rows from the south core edge at $core_y0"
    }
    foreach bottom $row_bottoms slots $macro_rows count $row_sizes {
        if {$bottom eq ""} break
        set row [lsort -real -index {2 0} [dict get $rows $bottom]]
        if {$count eq "" || [llength $row] != $count} { fail "row at y = $bottom holds [llength $row] macros"; continue }
        set orients [lmap entry $row { lindex $entry 3 }]
        set expected_orients [lrepeat [expr {$count / 2}] MY R0]
        # R0 has the pins on the west edge, MY on the east edge.
        if {$orients ne [concat {*}$expected_orients]} {
            fail "row at y = $bottom has orientations $orients, expected [concat {*}$expected_orients] so that pins face the channels"
        }
        set found [lmap entry $row { lsearch -exact $bucket_names [lindex $entry 0] }]
        set expected_macros [concat {*}[lmap slot $slots {
            if {$slot eq "-"} continue
            list [expr {2 * $slot}] [expr {2 * $slot + 1}]
        }]]
        if {$found ne $expected_macros} {
            fail "row at y = $bottom holds macros $found in name order, expected $expected_macros (slots $slots)"
        }
        set edges [lmap entry $row { lindex $entry 2 }]
        set channels {}
        for {set index 1} {$index < $count} {incr index} {
            set gap [expr {[lindex $edges $index 0] - [lindex $edges [expr {$index - 1}] 2]}]
            if {$index % 2} {
                lappend channels $gap
            } elseif {abs($gap) > 0.001} {
                fail [format "inner macros of row at y = %s stand %.3f um apart" $bottom $gap]
            }
        }
        set wide [lmap gap $channels { if {abs($gap - $slot_channel) <= 0.1} continue; format %.2f $gap }]
        if {[llength $wide]} {
            fail [format "row at y = %s has channels of %s um, expected %.1f" $bottom [join [lmap gap $channels { format %.2f $gap }] " and "] $slot_channel]
        }
        set west_flush [expr {abs([lindex $edges 0 0] - $core_x0) <= 0.001}]
        set east_flush [expr {[lindex $edges end 2] <= $core_x1 + 0.001 && $core_x1 - [lindex $edges end 2] <= 0.1}]
        if {$count == $full_row} {
            if {!$west_flush || !$east_flush} { fail "row at y = $bottom is not flush with the west and east core edges" }
        } elseif {[lindex $slots 0] eq "-"} {
            if {!$east_flush} { fail "row at y = $bottom is not flush with the east core edge" }
        } elseif {!$west_flush} {
            fail "row at y = $bottom is not flush with the west core edge"
        }
    }
    if {$failures == $before} {
        set sizes [lmap count $row_sizes { lindex $number_words $count }]
        if {[llength [lsort -unique $sizes]] == 1} {
            set layout "[lindex $number_words [llength $sizes]] rows of [lindex $sizes 0]"
        } else {
            set layout "rows of [join [lrange $sizes 0 end-1] {, }] and [lindex $sizes end]"
        }
        pass "bucket macros in $layout, pins facing their channels"
    }
}

# keep-outs: no cell within the halo of a macro
set intruders 0
foreach macro $macros {
    lassign [lindex $macro 2] mx0 my0 mx1 my1
    set kx0 [expr {$mx0 - $macro_halo + 0.001}]
    set ky0 [expr {$my0 - $macro_halo + 0.001}]
    set kx1 [expr {$mx1 + $macro_halo - 0.001}]
    set ky1 [expr {$my1 + $macro_halo - 0.001}]
    foreach cell $cells {
        lassign [lindex $cell 2] x0 y0 x1 y1
        if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
            if {[incr intruders] <= 5} { fail "[lindex $cell 0] lies in the keep-out of [lindex $macro 0]" }
        }
    }
}
if {$intruders == 0} { pass "no cell within $macro_halo um of a macro" } elseif {$intruders > 5} { fail "[expr {$intruders - 5}] more cells in keep-outs" }

# pins: all on the north edge, up_* and table_id on its west half, dn_* on its east half
set pin_count 0
foreach statement [section $def PINS] {
    if {[string match {*USE POWER*} $statement] || [string match {*USE GROUND*} $statement]} {
        if {![regexp "LAYER $supply_pin_layer " $statement]} { fail "supply pin [lindex $statement 1] is not on $supply_pin_layer" }
        continue
    }
    if {![regexp {^-\s+(\S+).*LAYER\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $statement -> name layer x y]} {
        fail "pin not placed: [string range $statement 0 60]"
        continue
    }
    incr pin_count
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    if {$layer ne $pin_layer} { fail "pin $name is on $layer, not $pin_layer" }
    if {abs($y - $die_y1) > 0.5} { fail "pin $name is not on the north edge (y = $y)" ; continue }
    set west [expr {$x < $die_x0 + $die_width / 2}]
    if {[regexp {^(up_|table_id)} $name] && !$west} { fail "pin $name is not on the west half of the north edge" }
    if {[regexp {^dn_} $name] && $west} { fail "pin $name is not on the east half of the north edge" }
}
pass "$pin_count signal pins checked"

# routing layers
proc layer_index {name} { lsearch $::layer_order $name }
foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers] {
    lassign [split $value -] low high
    if {[layer_index $high] > [layer_index $top_layer] || [layer_index $low] < 0} {
        fail "$setting $value reaches beyond M1 to $top_layer"
    }
}
if {[layer_index $supply_pin_layer] > [layer_index $top_layer]} { fail "supply pins on $supply_pin_layer" }
foreach {match layer} [regexp -all -inline {LAYER (M\d|Pad)} [string range $def [string first "\nSPECIALNETS" $def] end]] {
    if {[layer_index $layer] > [layer_index $top_layer] || $layer eq "Pad"} { fail "wires on $layer"; break }
}
pass "routing within M1 to $top_layer"

# scan chains: from each scan_in through buffers and scan flops to its scan_out
set loads {}
set drivers {}
set ports {}
foreach statement [section $def NETS] {
    if {![regexp {^-\s+(\S+)} $statement -> net]} continue
    foreach {match inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $statement] {
        if {$inst eq "PIN"} {
            dict lappend ports $net $pin
        } elseif {$pin in {QN Y}} {
            dict set drivers $inst,$pin $net
        } else {
            dict lappend loads $net [list $inst $pin]
            dict set inputs $inst,$pin $net
        }
    }
}
array set master_of {}
foreach entry [concat $cells $macros] { set master_of([lindex $entry 0]) [lindex $entry 1] }
set flops [lmap entry $cells { if {![string match SDFH* [lindex $entry 1]]} continue; lindex $entry 0 }]

# Steps to the next scan input or scan output of a chain, through buffers and inverters.
proc next_stage {net} {
    global loads drivers ports master_of
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        if {[dict exists $ports $current]} {
            foreach port [dict get $ports $current] { if {[string match scan_out* $port]} { lappend found [list PORT $port] } }
        }
        if {![dict exists $loads $current]} continue
        foreach load [dict get $loads $current] {
            lassign $load inst pin
            set master $master_of($inst)
            if {$pin eq "SI"} {
                lappend found [list $inst SI]
            } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $pin eq "A" && [dict exists $drivers $inst,Y]} {
                lappend pending [dict get $drivers $inst,Y]
            }
        }
    }
    return $found
}

set before $failures
set on_chain {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start ""
    dict for {net names} $ports { if {"scan_in\[$chain\]" in $names} { set start $net } }
    if {$start eq ""} { fail "scan_in\[$chain\] drives no net"; continue }
    set net $start
    set length 0
    while 1 {
        set next [next_stage $net]
        if {[llength $next] != 1} {
            fail "chain $chain branches or stops after $length flops: [lrange $next 0 3]"
            break
        }
        lassign [lindex $next 0] inst pin
        if {$inst eq "PORT"} {
            if {$pin ne "scan_out\[$chain\]"} { fail "chain $chain ends at $pin" }
            break
        }
        if {[dict exists $on_chain $inst]} { fail "chain $chain meets $inst twice"; break }
        dict set on_chain $inst $chain
        incr length
        if {![dict exists $drivers $inst,QN]} { fail "chain $chain stops at $inst, whose QN is open"; break }
        set net [dict get $drivers $inst,QN]
    }
    lappend lengths $length
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
if {$missing} { fail "$missing of [llength $flops] scan flops are on no chain" }
set plain [lmap entry $cells { if {![regexp {^(DFF|DHL|DLL)} [lindex $entry 1]]} continue; lindex $entry 0 }]
if {[llength $plain]} { fail "[llength $plain] flops have no scan: [lrange $plain 0 4]" }
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * [tcl::mathfunc::max {*}$lengths] + 1} {
    fail "chain lengths $lengths are not balanced"
}
if {$failures == $before} { pass "$scan_chains chains of [join $lengths {, }] flops" }

# chip enable: the cell that decides it, found back through buffers from the
# bucket macros' ce_in pins, lies within enable_reach of each of those pins
if {[info exists enable_reach]} {
    set before $failures
    set driver_of {}
    dict for {key net} $drivers { dict set driver_of $net [lindex [split $key ,] 0] }
    set roots {}
    foreach entry $bucket {
        set macro [lindex $entry 0]
        if {![dict exists $inputs $macro,ce_in]} { fail "$macro has no chip enable net"; continue }
        set net [dict get $inputs $macro,ce_in]
        set root ""
        for {set depth 0} {$depth < 20 && [dict exists $driver_of $net]} {incr depth} {
            set root [dict get $driver_of $net]
            if {![regexp {^(BUF|HB)} $master_of($root)] || ![dict exists $inputs $root,A]} break
            set net [dict get $inputs $root,A]
        }
        if {$root eq ""} { fail "the chip enable of $macro has no driver"; continue }
        dict lappend roots $root $entry
    }
    if {[dict size $roots] > 1} { fail "the bucket macros' chip enables come from [dict size $roots] cells: [dict keys $roots]" }
    array set cell_box {}
    foreach entry $cells { set cell_box([lindex $entry 0]) [lindex $entry 2] }
    lassign $pin_centre(ce_in) pin_x pin_y
    dict for {root driven} $roots {
        lassign $cell_box($root) x0 y0 x1 y1
        set centre_x [expr {($x0 + $x1) / 2}]
        set centre_y [expr {($y0 + $y1) / 2}]
        set farthest 0.0
        set farthest_manhattan 0.0
        foreach entry $driven {
            lassign [lindex $entry 2] mx0 my0 mx1 my1
            set x [expr {[lindex $entry 3] in {MY R180} ? $mx1 - $pin_x : $mx0 + $pin_x}]
            set y [expr {[lindex $entry 3] in {MX R180} ? $my1 - $pin_y : $my0 + $pin_y}]
            set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
            set farthest [expr {max($farthest, $distance)}]
            set farthest_manhattan [expr {max($farthest_manhattan, abs($x - $centre_x) + abs($y - $centre_y))}]
            if {$distance > $enable_reach} {
                fail [format "chip enable driver %s lies %.1f um from the ce_in pin of %s, over %.0f um" $root $distance [lindex $entry 0] $enable_reach]
            }
        }
    }
    if {$failures == $before} {
        pass [format "chip enable driver %s at (%.1f, %.1f) within %.1f um of all %d macros' ce_in pins (Manhattan %.1f um)" \
            $root $centre_x $centre_y $farthest [llength $bucket] $farthest_manhattan]
    }
}

# SLVT share
set slvt 0
foreach entry $cells { if {[string match *_SL [lindex $entry 1]]} { incr slvt } }
foreach {label count total} [list synthesis $synth_slvt $synth_cells placement $slvt [llength $cells]] {
    set share [expr {100.0 * $count / $total}]
    if {$share > $slvt_limit} {
        fail [format "SLVT is %.1f%% of cells after %s, over %.0f%%" $share $label $slvt_limit]
    } else {
        pass [format "SLVT is %.1f%% of %d cells after %s" $share $total $label]
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
