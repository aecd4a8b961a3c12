# stevia_cls clock tree

# tree cells and aims
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHL* DLL*}
# SLVT buffers take about a sixth off the trunk's stages, which set the
# insertion delay of the whole tree.
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx12_ASAP7_75t_SL
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_max_skew 20

# repair
set setup_margin 5
set hold_margin 5

# The partitions' clock pins are sinks of the same tree as the top's
# registers. Their timing views carry each partition's own insertion delay,
# which the tree builder balances against the top's registers, so nothing
# is taken off the clock net before the tree is built.
#
# The port register regions of the floorplan have served placement. Sign-off
# reads a region as a fence, while clock and hold buffers are placed inside
# them without joining their groups, so the regions go before the tree.
proc clock_tree_prepare {} {
    set block [ord::get_db_block]
    set count [llength [$block getRegions]]
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
    puts "clock: $count placement regions removed"
}
proc clock_tree_finish {} {}
