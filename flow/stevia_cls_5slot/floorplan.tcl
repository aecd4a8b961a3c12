# stevia_cls floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site [$library findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc microns {value} { return [expr {$value / double($::dbu)}] }
proc database_units {value} { return [expr {round($value * $::dbu)}] }
proc snap_down {value step} { return [expr {$value / $step * $step}] }
proc common_multiple {a b} {
    set product [expr {$a * $b}]
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    return [expr {$product / $a}]
}

# partitions in chain order
# Each partition's up_valid is the dn_valid of the one before it; the first
# takes it from the launch register.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $partition_master} { lappend partitions $inst }
}
if {[llength $partitions] != 8} { error "floorplan: expected 8 $partition_master, found [llength $partitions]" }

set upstream [dict create]
foreach inst $partitions {
    dict set upstream [$inst getName] ""
    foreach iterm [[[$inst findITerm up_valid] getNet] getITerms] {
        if {[$iterm getInst] in $partitions && [[$iterm getMTerm] getName] eq "dn_valid"} {
            dict set upstream [$inst getName] [[$iterm getInst] getName]
        }
    }
}
set chain {}
set previous ""
while {[llength $chain] < [llength $partitions]} {
    set next [dict keys [dict filter $upstream value $previous]]
    if {[llength $next] != 1} { error "floorplan: the chain does not continue after '$previous'" }
    set previous [lindex $next 0]
    lappend chain $previous
}

# outline
# The north row holds as many columns as the short arm of the L, and the
# south row twice as many. The top region takes the south slot of the first
# column, which leaves one slot in three to the partitions.
set partition_master_db [[lindex $partitions 0] getMaster]
set partition_width [$partition_master_db getWidth]
set partition_height [$partition_master_db getHeight]
set north_columns [expr {([llength $partitions] + 1) / 3}]
set columns [expr {2 * $north_columns}]
if {3 * $north_columns != [llength $partitions] + 1} { error "floorplan: [llength $partitions] partitions do not fill the L" }

set margin [database_units $core_margin]
set column_pitch [expr {$partition_width + [database_units $column_channel]}]
set core_width [expr {$columns * $partition_width + ($columns - 1) * [database_units $column_channel]}]
set core_width [expr {($core_width + $site_width - 1) / $site_width * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set core_height [snap_down [expr {$die_width / 2 - 2 * $margin}] $row_height]
set die_height [expr {$core_height + 2 * $margin}]

# The notch's corner is the middle of the bounding box, on the row and site grid.
set notch_x [expr {$margin + [snap_down [expr {$die_width / 2 - $margin}] $site_width]}]
set notch_y [expr {$margin + [snap_down [expr {$die_height / 2 - $margin}] $row_height]}]

set die_polygon [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_polygon [list $margin $margin [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$notch_y - $margin}] [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$die_height - $margin}] $margin [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t \
    -die_area [lmap value $die_polygon { microns $value }] \
    -core_area [lmap value $core_polygon { microns $value }]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: L-shaped die %.2f x %.2f um, notch above %.2f and east of %.2f um" \
    [microns $die_width] [microns $die_height] [microns $notch_y] [microns $notch_x]]

# partition slots
# In the short arm the chain crosses the middle channel in every column,
# south first, and in the long arm it runs east along the south row. North
# slots are mirrored about the x axis, so both rows turn their up_* and dn_*
# pins to the middle channel.
set slots {}
for {set column 0} {$column < $columns} {incr column} {
    if {$column > 0} { lappend slots [list $column south] }
    if {$column < $north_columns} { lappend slots [list $column north] }
}

# Columns stay on a grid that suits both the sites and the M5 pins.
set pin_track [[$tech findLayer M5] getPitch]
set column_grid [common_multiple $site_width $pin_track]
set south_y $margin
set north_y [expr {$margin + [snap_down [expr {$partition_height + [database_units $middle_channel]}] $row_height]}]
foreach name $chain slot $slots {
    lassign $slot column row
    set x [expr {round(double($margin + $column * $column_pitch) / $column_grid) * $column_grid}]
    if {$row eq "south"} {
        set y $south_y
        set orientation R0
    } else {
        set y $north_y
        set orientation MX
    }
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts [format "floorplan: %s at %.3f %.3f %s, column %d %s" $name [microns $x] [microns $y] $orientation $column $row]
}

# The long arm must clear the notch and the short arm must stay west of it.
foreach name $chain {
    set box [[$block findInst $name] getBBox]
    if {[$box yMax] > $notch_y - $margin && [$box xMax] > $notch_x - $margin} { error "floorplan: $name reaches into the notch" }
}
set columns_x [lsort -integer -unique [lmap name $chain { [[$block findInst $name] getBBox] xMin }]]
set column_gaps [lmap left [lrange $columns_x 0 end-1] right [lrange $columns_x 1 end] { expr {$right - $left - $partition_width} }]
set middle [expr {$north_y - $south_y - $partition_height}]
set band [expr {$die_height - $north_y - $partition_height}]
if {$band < $margin} { error "floorplan: the north row runs past the die's north edge" }
puts [format "floorplan: channels %.3f to %.3f um between columns, %.3f um between rows, band of %.2f um above the north row" \
    [microns [tcl::mathfunc::min {*}$column_gaps]] [microns [tcl::mathfunc::max {*}$column_gaps]] [microns $middle] [microns $band]]

# keep-outs and taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Requests, reset and scan inputs enter on the west edge of the top region,
# where their registers are. Results leave on the notch's south-facing edge
# above the last partition, next to result formatting, and the scan outputs
# on the same edge near the inner corner. The clock enters on that edge too,
# at the inner corner, which lies over the middle of the middle channel, so
# no partition's clock pin is more than about 400 um from it (740 from the
# west edge).
proc ports_like {pattern} {
    set names {}
    foreach bterm [$::block getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

proc track_grid {layer_name direction} {
    set layer [$::tech findLayer $layer_name]
    set grid [$::block findTrackGrid $layer]
    if {$direction eq "x"} {
        return [list [lindex [$grid getGridX] 0] [$layer getPitch]]
    }
    return [list [lindex [$grid getGridY] 0] [$layer getPitch]]
}

proc place_west_pins {names start pitch} {
    global west_pin_layer
    lassign [track_grid $west_pin_layer y] origin track
    set y [expr {$origin + round(($start - $origin) / double($track)) * $track}]
    foreach name $names {
        place_pin -pin_name $name -layer $west_pin_layer -location [list 0 [microns $y]] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    return $y
}

# The router blocks the notch as lying outside the die and keeps wide-metal
# spacing to it, so the notch pins end two tracks below the edge.
proc place_notch_pins {names start pitch} {
    global notch_pin_layer notch_y
    lassign [track_grid $notch_pin_layer x] origin track
    set layer [$::tech findLayer $notch_pin_layer]
    set length [expr {4 * [$layer getPitch]}]
    set top [expr {$notch_y - 2 * [$layer getPitch]}]
    set x [expr {$origin + round(($start - $origin) / double($track)) * $track}]
    foreach name $names {
        place_pin -pin_name $name -layer $notch_pin_layer -location [list [microns $x] [microns [expr {$top - $length / 2}]]] \
            -pin_size [list [microns [$layer getWidth]] [microns $length]]
        set x [expr {$x + $pitch}]
    }
    return $x
}

set request_data [ports_like req_data*]
set west_pins [concat [ports_like scan_in*] [lrange $request_data 0 63] {rst_n scan_en req_valid req_ready} [lrange $request_data 64 end]]

# The west pins spread over the top region's height at most, on whole M4 tracks.
set west_track [lindex [track_grid $west_pin_layer y] 1]
set fitting [expr {($partition_height - 2 * $west_track) / [llength $west_pins] / $west_track * $west_track}]
set pitch [expr {min([database_units $pin_pitch], $fitting)}]
set west_span [expr {([llength $west_pins] - 1) * $pitch}]
set west_start [expr {$margin + ($partition_height - $west_span) / 2}]
place_west_pins $west_pins $west_start $pitch

set result_pins [concat [ports_like res_valid] [ports_like res_data*]]
set last_partition [[$block findInst [lindex $chain end]] getBBox]
set pitch [database_units $pin_pitch]
set result_span [expr {([llength $result_pins] - 1) * $pitch}]
set result_start [expr {([$last_partition xMin] + [$last_partition xMax] - $result_span) / 2}]
set next [place_notch_pins $result_pins $result_start $pitch]
if {$next > $die_width - $margin} { error "floorplan: result pins run past the east edge" }
place_notch_pins [ports_like scan_out*] [expr {$notch_x + $margin + 4 * $pitch}] $pitch
place_notch_pins clk [expr {$notch_x + $margin}] $pitch

# register regions
# Registers that must sit at one end of a long wire are held in small
# regions there. The placer keeps other cells out of a region, so each is
# only as large as its registers need. The flops become scan flops first:
# the swap makes new instances, which would drop out of the regions, and the
# stage's own swap then finds none left.
source flow/stevia_cls_5slot/ports.tcl
replace_scan_flops

proc hold_registers {name registers box} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $registers { $group addInst $inst }
    return [llength $registers]
}

proc registers_named {pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isSequential] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    return $found
}

# Port registers go beside their pins, one region for every group of
# neighbouring pins.
proc hold_near_pins {name ports edge} {
    global block margin notch_y port_strip port_group partition_height
    set strip [database_units $port_strip]
    set count 0
    for {set first 0} {$first < [llength $ports]} {incr first $port_group} {
        set group_ports [lrange $ports $first [expr {$first + $port_group - 1}]]
        set along [lmap port $group_ports {
            lassign [pin_centre [$block findBTerm $port]] x y
            expr {$edge eq "west" ? $y : $x}
        }]
        set low [expr {[tcl::mathfunc::min {*}$along] - $strip / 2}]
        set high [expr {[tcl::mathfunc::max {*}$along] + $strip / 2}]
        if {$edge eq "west"} {
            set box [list $margin [expr {max($margin, $low)}] [expr {$margin + $strip}] [expr {min($margin + $partition_height, $high)}]]
        } else {
            set box [list $low [expr {$notch_y - $margin - $strip}] $high [expr {$notch_y - $margin}]]
        }
        set registers [concat {*}[lmap port $group_ports { port_registers [$block findBTerm $port] }]]
        incr count [hold_registers ${name}_[expr {$first / $port_group}] $registers $box]
    }
    puts "floorplan: $count registers held beside the pins of $name"
}

hold_near_pins request [lsearch -all -inline -glob $west_pins req_*] west
hold_near_pins result $result_pins notch

# The return path to the engine crosses the long arm as plain wire from the
# tail register beside the last partition's dn_* pins to the return register
# beside the engine, in the top region's corner at the middle channel.
set strip [database_units $port_strip]
set tail_box [list [expr {[$last_partition xMin] + $partition_width / 2}] [expr {[$last_partition yMax] + [database_units $macro_halo]}] \
    [$last_partition xMax] [expr {[$last_partition yMax] + [database_units $macro_halo] + $strip}]]
set count [hold_registers tail [registers_named u_result_format.tail_*] $tail_box]
puts "floorplan: $count tail registers held beside [lindex $chain end]"
set return_box [list [expr {$margin + $partition_width - 2 * $strip}] [expr {$margin + $partition_height - 2 * $strip}] \
    [expr {$margin + $partition_width}] [expr {$margin + $partition_height}]]
set count [hold_registers return [registers_named u_result_format.return_*] $return_box]
puts "floorplan: $count return registers held in the top region"
