# cls_partition floorplan

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# bucket macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bucket_macro} { lappend macros $inst }
}
set slot_count [llength [lsearch -all -inline -not -exact [concat {*}$macro_rows] -]]
if {[llength $macros] != 2 * $slot_count} {
    error "floorplan: expected [expr {2 * $slot_count}] $bucket_macro, found [llength $macros]"
}
set macros [lmap entry [lsort -dictionary -index 0 [lmap inst $macros { list [$inst getName] $inst }]] { lindex $entry 1 }]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# outline
# The widest macro row, two slot pairs and their channels, sets the core width.
# A dash in macro_rows is a pair's place left to the band logic.
set row_slots [tcl::mathfunc::max {*}[lmap row $macro_rows { llength $row }]]
set core_width [expr {ceil($row_slots * (2 * $macro_width + $slot_channel) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Slot s keeps bits 63:0 in macro 2s and 127:64 in macro 2s+1. The two face
# each other across a channel that holds the slot's read register and
# comparator, and neighbouring pairs in a row stand back to back. The rows
# run from the south core edge with the slots that macro_rows gives them:
# 1 0, then 2 3, then 4 above 3. Each slot's neighbour in the bucket update
# then stands straight above it or across its row, and slots 0, 3 and 4
# share the east column beside the select and the dn_* registers. With the
# fifth pair in the west column instead, the read data of three slots
# crossed the middle macros on M6 to reach the select, and the first global
# route overflowed by 871 tracks, against 354 in this order.
# The macros' pins lie on M4 across the router's tracks unless each row is
# raised to the track grid, a few nanometres above the core edge. The rows
# stand a little apart, because the router's access to a pin at the foot of
# the upper macro came too close to the lower macro's obstruction.
set channel [expr {($core_width - $row_slots * 2 * $macro_width) / $row_slots}]
set m4_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
set track_offset [lindex [$m4_grid getGridY] 0]
set track_pitch [expr {[lindex [$m4_grid getGridY] 1] - $track_offset}]
set pin_box [[lindex [[$macro_master findMTerm clk] getMPins] 0] getGeometry]
set pin_offset [expr {([[lindex $pin_box 0] yMin] + [[lindex $pin_box 0] yMax]) / 2}]
proc on_track {y} {
    global dbu track_offset track_pitch pin_offset
    set start [expr {round($y * $dbu) + $pin_offset - $track_offset}]
    set tracks [expr {($start + $track_pitch - 1) / $track_pitch}]
    return [expr {($track_offset - $pin_offset + $tracks * $track_pitch) / double($dbu)}]
}
set row 0
foreach slots $macro_rows {
    set y [on_track [expr {$core_margin + $row * ($macro_height + $macro_row_gap)}]]
    set position 0
    foreach slot $slots {
        if {$slot ne "-"} {
            set low [lindex $macros [expr {2 * $slot}]]
            set high [lindex $macros [expr {2 * $slot + 1}]]
            set x [expr {$core_margin + $position * (2 * $macro_width + $channel)}]
            place_macro -macro_name [$low getName] -location [list $x $y] -orientation MY -exact
            place_macro -macro_name [$high getName] -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0 -exact
            $low setPlacementStatus FIRM
            $high setPlacementStatus FIRM
        }
        incr position
    }
    incr row
}
puts [format "floorplan: %d macro rows, slot channels of %.2f um" [llength $macro_rows] $channel]

# chip enable driver
# Left free, the placer drew the gate that drives all ten chip enables
# towards its inputs in the north-west band, up to 109 um from a ce_in pin
# of the south row. It is held in a small region at the foot of the top row's free half, beside
# the fifth pair, which is the free spot nearest the middle of the ten ce_in
# pins.
set enable_nets [lsort -unique [lmap inst $macros { [$inst findITerm ce_in] getNet }]]
if {[llength $enable_nets] != 1} { error "floorplan: the bucket macros' chip enables are on [llength $enable_nets] nets" }
set enable_driver ""
foreach iterm [[lindex $enable_nets 0] getITerms] {
    if {[$iterm isOutputSignal]} { set enable_driver [$iterm getInst] }
}
if {$enable_driver eq ""} { error "floorplan: the bucket macros' chip enable has no driver" }
proc row_macros {slots} {
    global macros
    concat {*}[lmap slot $slots {
        if {$slot eq "-"} continue
        lrange $macros [expr {2 * $slot}] [expr {2 * $slot + 1}]
    }]
}
lassign $enable_region region_width region_height
set core_box [$block getCoreArea]
set site_dbu [$site getWidth]
set row_dbu [$site getHeight]
set top_row [row_macros [lindex $macro_rows end]]
if {[lindex $macro_rows end 0] eq "-"} {
    set region_x [expr {[tcl::mathfunc::min {*}[lmap inst $top_row { [$inst getBBox] xMin }]] -
                        round(($macro_halo + $region_width) * $dbu)}]
    set region_x [expr {[$core_box xMin] + ($region_x - [$core_box xMin]) / $site_dbu * $site_dbu}]
} else {
    set region_x [expr {[tcl::mathfunc::max {*}[lmap inst $top_row { [$inst getBBox] xMax }]] + round($macro_halo * $dbu)}]
    set region_x [expr {[$core_box xMin] + ($region_x - [$core_box xMin] + $site_dbu - 1) / $site_dbu * $site_dbu}]
}
set region_y [tcl::mathfunc::max {*}[lmap inst [row_macros [lindex $macro_rows end-1]] { [$inst getBBox] yMax }]]
set region_y [expr {$region_y + round($macro_halo * $dbu)}]
set region_y [expr {[$core_box yMin] + ($region_y - [$core_box yMin] + $row_dbu - 1) / $row_dbu * $row_dbu}]
set region [odb::dbRegion_create $block enable_driver]
odb::dbBox_create $region $region_x $region_y [expr {$region_x + round($region_width * $dbu)}] \
    [expr {$region_y + round($region_height * $dbu)}]
set group [odb::dbGroup_create $region enable_driver]
$group addInst $enable_driver
puts [format "floorplan: chip enable driver %s held at (%.2f, %.2f) um" [$enable_driver getName] \
    [expr {$region_x / double($dbu)}] [expr {$region_y / double($dbu)}]]

# keep-outs and taps
# Rows stay clear of a band round each macro, for pin access on M4 and the
# macro grid's vias.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# The chain runs west to east: up_* on the west half of the north edge and
# dn_* on the east half, bit for bit half an outline apart, so the next
# partition's up_* lines up with this one's dn_*. Clock, reset and scan
# enable sit in between; scan inputs at the west end, outputs at the east.
proc ports_like {block pattern} {
    set names {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}
proc place_pin_row {names start pitch y} {
    global pin_layer dbu
    set layer [[ord::get_db_tech] findLayer $pin_layer]
    set origin [expr {[lindex [[[ord::get_db_block] findTrackGrid $layer] getGridX] 0] / double($dbu)}]
    set track [expr {[$layer getPitch] / double($dbu)}]
    set x [expr {$origin + round(($start - $origin) / $track) * $track}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}
set upstream [ports_like $block up_*]
set downstream [ports_like $block dn_*]
set west [expr {$core_margin + 5 * $pin_pitch}]
set east [expr {$west + $die_width / 2}]
set scan_in [ports_like $block scan_in*]
place_pin_row $scan_in [expr {$west - ([llength $scan_in] + 1) * $pin_pitch}] $pin_pitch $die_height
set next [place_pin_row $upstream $west $pin_pitch $die_height]
set next [place_pin_row [ports_like $block table_id*] $next $pin_pitch $die_height]
set next [place_pin_row {clk rst_n scan_en} [expr {$next + $pin_pitch}] [expr {2 * $pin_pitch}] $die_height]
if {$next > $east} { error "floorplan: west half overflows the north edge" }
set next [place_pin_row $downstream $east $pin_pitch $die_height]
set next [place_pin_row [ports_like $block scan_out*] [expr {$next + $pin_pitch}] $pin_pitch $die_height]
if {$next > $die_width - $core_margin} { error "floorplan: east half overflows the north edge" }
