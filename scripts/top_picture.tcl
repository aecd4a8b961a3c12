# Layout picture of the top from a stage's DEF: openroad -exit top_picture.tcl,
# with FLOW_DEF and FLOW_PICTURE set, FLOW_PICTURE_LAYERS for layers to show and
# FLOW_PICTURE_WIRES for signal and clock wires without supplies and fill,
# FLOW_PARTITION_LEF for the partition abstract of another release
set platform $::env(FLOW_HOME)/platforms/asap7
source build/release/macros.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $release_lefs { read_lef $lef }
read_lef [expr {[info exists ::env(FLOW_PARTITION_LEF)] ? $::env(FLOW_PARTITION_LEF) : "build/top_views/cls_partition.lef"}]
read_def $::env(FLOW_DEF)

# Cells, partitions and pins only, unless layers or wires are asked for.
set shown [expr {[info exists ::env(FLOW_PICTURE_LAYERS)] ? $::env(FLOW_PICTURE_LAYERS) : {}}]
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options -display_option [list Layers/$layer [expr {$layer in $shown}]]
}
if {[info exists ::env(FLOW_PICTURE_WIRES)]} {
    set hidden {Nets/Power Nets/Ground Misc/Instances/Names {Instances/Physical/Fill cell}}
} else {
    set hidden {Nets/Signal Nets/Clock Misc/Instances/Names}
}
foreach option $hidden {
    lappend options -display_option [list $option false]
}
set width [expr {[info exists ::env(FLOW_PICTURE_WIDTH)] ? $::env(FLOW_PICTURE_WIDTH) : 900}]
save_image -width $width {*}$options $::env(FLOW_PICTURE)
