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
if {[llength $macros] != 8} { error "floorplan: expected 8 $bucket_macro, found [llength $macros]" }
set macros [lmap entry [lsort -dictionary -index 0 [lmap inst $macros { list [$inst getName] $inst }]] { lindex $entry 1 }]
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# outline
set core_width [expr {ceil((4 * $macro_width + 2 * $slot_channel) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]

# Slot s keeps bits 63:0 in macro 2s and 127:64 in macro 2s+1. The two face
# each other across a channel that holds the slot's read register and
# comparator, and neighbouring slots stand back to back. Slots 0 and 1 take
# the south row, 2 and 3 the row above it; all pins face their channel.
# The macros' pins lie on M4 across the router's tracks unless each row is
# raised to the track grid, a few nanometres above the core edge. The rows
# stand a little apart, because the router's access to a pin at the foot of
# the upper macro came too close to the lower macro's obstruction.
set channel [expr {($core_width - 4 * $macro_width) / 2}]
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
foreach {low high} $macros slot {0 1 2 3} {
    set row [expr {$slot / 2}]
    set y [on_track [expr {$core_margin + $row * ($macro_height + $macro_row_gap)}]]
    set x [expr {$core_margin + ($slot % 2) * (2 * $macro_width + $channel)}]
    place_macro -macro_name [$low getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$high getName] -location [list [expr {$x + $macro_width + $channel}] $y] -orientation R0 -exact
    $low setPlacementStatus FIRM
    $high setPlacementStatus FIRM
}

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
