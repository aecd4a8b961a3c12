# Technology, cells and macros of the release at the slow and fast corners,
# or at those of FLOW_CORNERS. Setup is repaired at SS and hold at FF, so
# the stages after placement carry both.
set platform $::env(FLOW_HOME)/platforms/asap7
source build/release/macros.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $release_lefs { read_lef $lef }

set flow_corners {SS FF}
if {[info exists ::env(FLOW_CORNERS)]} { set flow_corners $::env(FLOW_CORNERS) }
define_corners {*}$flow_corners
set nldm $platform/lib/NLDM
foreach corner $flow_corners {
    foreach vt {RVT LVT SLVT} {
        foreach group {INVBUF_%s_%s_nldm_220122.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                       SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_[format $group $vt $corner]
        }
    }
    foreach lib $release_libs { read_liberty -corner $corner $lib }
}
