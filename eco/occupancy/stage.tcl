# Occupancy ECO on release 1.0's routed top: the patch's cells on free sites
# near the update engine, every standing cell locked, incremental routing,
# fill, and a database of its own stage name
set out $::env(FLOW_OUT)
set source_stage $::env(FLOW_SOURCE)
set stage $::env(FLOW_STAGE)
set edits $::env(ECO_EDITS)
source flow/lib/corners.tcl
source flow/lib/constraints.tcl
source flow/lib/checks.tcl
source flow/lib/netlist_checks.tcl
source flow/lib/save.tcl
source flow/lib/timing.tcl
source flow/stevia_cls/setup.tcl
source flow/stevia_cls/clock.tcl
source flow/stevia_cls/route.tcl

read_db $out/$source_stage.odb
set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
file mkdir $out/reports
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# standing cells
set standing {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend standing $inst }
}
puts "eco: [llength $standing] standing cells locked"
foreach inst $standing { $inst setPlacementStatus LOCKED }

# patch
proc eco_cell {master name} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} { error "eco: no master $master" }
    set inst [odb::dbInst_create [ord::get_db_block] $found $name]
    lappend ::eco_added $inst
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: no pin $pin on [$inst getName]" }
    $iterm connect [eco_net $net]
}

proc eco_reconnect {name pin net} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "eco: no cell $name" }
    set iterm [$inst findITerm $pin]
    lappend ::eco_touched [[$iterm getNet] getName]
    $iterm disconnect
    $iterm connect [eco_net $net]
}

set eco_added {}
set eco_touched {}
global_route -start_incremental
source $edits
puts "eco: [llength $eco_added] cells added"

# targets
# Each new cell starts at the mean of the standing cells on its nets, then
# of its new neighbours too, so a chain of new cells lies between its ends.
proc cell_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

array set target {}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $eco_added {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[info exists target($name)]} {
                    lassign $target($name) x y
                } elseif {[$neighbour getPlacementStatus] eq "LOCKED" || [[$neighbour getMaster] isBlock]} {
                    lassign [cell_centre $neighbour] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} { error "eco: [$inst getName] has no placed neighbour" }
        set target([$inst getName]) [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# room
# Fill is taken out only within a few sites of the targets, so the rest of
# the fill stays as it was.
set window_x [expr {round(2.0 * $dbu)}]
set window_y [expr {round(0.4 * $dbu)}]
set fill_removed 0
foreach inst [$block getInsts] {
    if {![string match FILLER* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach name [array names target] {
        lassign $target($name) x y
        if {[$box xMax] > $x - $window_x && [$box xMin] < $x + $window_x && [$box yMax] > $y - $window_y && [$box yMin] < $y + $window_y} {
            odb::dbInst_destroy $inst
            incr fill_removed
            break
        }
    }
}
puts "eco: $fill_removed fill cells taken out near the targets"

foreach inst $eco_added {
    lassign $target([$inst getName]) x y
    set width [[$inst getMaster] getWidth]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
}
detailed_placement
set moved 0
foreach inst $eco_added {
    lassign $target([$inst getName]) x y
    lassign [cell_centre $inst] cx cy
    set moved [expr {max($moved, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "eco: new cells legalized at most %.2f um from their targets" [expr {double($moved) / $dbu}]]

# routing
# Nets whose pins changed lose their wires and are routed again.
foreach name [lsort -unique $eco_touched] {
    set net [eco_net $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set restored 0
foreach inst $standing {
    if {![catch { $inst setPlacementStatus PLACED }]} { incr restored }
}
puts "eco: $restored standing cells placed again"
global_route -end_incremental -congestion_report_file $out/reports/${stage}_congestion.rpt
detailed_route -output_drc $out/reports/${stage}_route_drc.rpt -verbose 1

# fill and checks
filler_placement -prefix ECOFILL_ {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $out/reports/${stage}_drc.rpt
set violations [llength [regexp -all -inline -line {^violation type:} [read_file $out/reports/${stage}_drc.rpt]]]
set wiring [check_wiring]
set antennas [check_antennas -report_file $out/reports/${stage}_antenna.rpt]
puts "$stage: $violations router violations, $antennas antenna violations, $wiring wiring faults"
if {$violations} { check_failed "$violations router violations (reports/${stage}_drc.rpt)" }
if {$antennas} { check_failed "$antennas antenna violations (reports/${stage}_antenna.rpt)" }

check_constraints func
check_macros
check_names
check_supplies {VDD VSS}
save_stage $stage

# Extraction drops the router's patches, so it follows the saved stage.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/$stage.spef
read_spef $out/$stage.spef
stage_reports $stage
clock_tree_report $stage

# paths through the patch
set patch_pins {}
foreach inst $eco_added { lappend patch_pins {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] }
report_checks -path_delay max -scenes SS -through $patch_pins -group_path_count 10 -fields {slew cap} -digits 1 > $out/reports/${stage}_patch_setup.rpt
report_checks -path_delay min -scenes FF -through $patch_pins -group_path_count 10 -fields {slew cap} -digits 1 > $out/reports/${stage}_patch_hold.rpt
foreach {delay scene} {max SS min FF} {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -through $patch_pins -digits 1 }
    if {![regexp {([-0-9.]+)\s+slack} $text -> slack($delay)]} { check_failed "no path through the patch at $scene" }
}
puts "$stage: paths through the patch, setup $slack(max) ps at SS, hold $slack(min) ps at FF"
if {$slack(max) < 0 || $slack(min) < 0} { check_failed "a path through the patch misses its clock" }
finish_checks $stage
