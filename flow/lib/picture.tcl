# Layout picture from a stage's DEF: openroad -exit picture.tcl, with
# FLOW_DEF and FLOW_PICTURE set
set platform $::env(FLOW_HOME)/platforms/asap7
source build/release/macros.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $release_lefs { read_lef $lef }
read_def $::env(FLOW_DEF)

# Cells, macros and pins only; wires and straps would hide the placement.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 Pad V1 V2 V3 V4 V5 V6 V7 V8 V9} { lappend hidden [list Layers/$layer false] }
lappend hidden {Nets/Signal false} {Nets/Clock false} {Misc/Instances/Names false}
set options [concat {*}[lmap entry $hidden { list -display_option $entry }]]
save_image -width 640 {*}$options $::env(FLOW_PICTURE)
