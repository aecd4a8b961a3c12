# Abstract and timing view of the placed partition for the top, one corner a session
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set out $::env(VIEW_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
source build/release/macros.tcl
# the partition level whose scripts and build apply: cls_partition, or a speed grade's
set level_name [expr {[info exists ::env(FLOW_LEVEL)] ? $::env(FLOW_LEVEL) : "cls_partition"}]
source flow/$level_name/setup.tcl

# libraries of the corner
# A session holds one corner, because with several loaded every view took the
# slow corner's clock-to-output.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $release_lefs { read_lef $lef }

set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt $corner]
    }
}
foreach lib $release_libs { read_liberty $lib }

read_db build/$level_name/$stage.odb

# constraints
# The driving cell names the slow library, and write_timing_model would count
# it into every arc of the view, so it is left out of this session only.
rename set_driving_cell set_driving_cell_unused
proc set_driving_cell {args} {}
read_sdc $sdc_func
rename set_driving_cell {}
rename set_driving_cell_unused set_driving_cell
source $platform/setRC.tcl
estimate_parasitics -placement

# abstract
# An unrouted partition has no wires on M3 and M4 yet. Every layer that it
# routes on is closed over the whole outline, so the top routes over it on M7
# only and reaches the pins at the edge.
file mkdir $out
if {$corner eq "SS"} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set tech [ord::get_db_tech]
    set highest [lindex [split $signal_layers -] end]
    set top_level [expr {max([[$tech findLayer $highest] getRoutingLevel], [[$tech findLayer $supply_pin_layer] getRoutingLevel])}]
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < 1 || $level > $top_level} continue
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $out/cls_partition.lef.new
}

# timing view
write_timing_model -library_name cls_partition_[string tolower $corner] $out/cls_partition_[string tolower $corner].lib.new
puts "views: cls_partition $stage at $corner"
