# Picture of a routed stage from its DEF: openroad -exit routed_picture.tcl,
# with FLOW_DEF and FLOW_PICTURE set
set platform $::env(FLOW_HOME)/platforms/asap7
source build/release/macros.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $release_lefs { read_lef $lef }
read_def $::env(FLOW_DEF)

# Signal and clock wires over the macros and cells. Fill, the rails and the
# supply straps would cover them.
set hidden {}
foreach layer {M1 M7 M8 M9 Pad V1 V6 V7 V8 V9} { lappend hidden [list Layers/$layer false] }
lappend hidden {Nets/Power false} {Nets/Ground false} {Misc/Instances/Names false} {{Instances/Physical/Fill cell} false}
set options [concat {*}[lmap entry $hidden { list -display_option $entry }]]
save_image -width 900 {*}$options $::env(FLOW_PICTURE)
