# Technology, cells and macros of the release, slow corner
set platform $::env(FLOW_HOME)/platforms/asap7
source build/release/macros.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $release_lefs { read_lef $lef }

set nldm $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $nldm/asap7sc7p5t_[format $group $vt]
    }
}
foreach lib $release_libs { read_liberty $lib }
