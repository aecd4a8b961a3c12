# stevia_cls power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 along the rows, M7 straps across them and over the
# partitions, M8 straps across those, and M9 straps across the M8 straps.
# The bumps of VDD sit at x = 20, 60, ... um and those of VSS half a pitch
# east, each over two M9 straps of its supply. Strap offsets count from the
# core's corner.
set core_box [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core_box xMin] / double($dbu)}]
set core_y [expr {[$core_box yMin] / double($dbu)}]
set half_pitch [expr {$bump_pitch / 2}]
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M7 straps come in pairs of the two supplies, a whole number of pairs to a
# column of partitions, with a pair on each partition's centre line. Sign-off's
# drop analysis draws a partition's current there, on its 0.29 um M6 straps,
# and the nearest M7 strap had been up to 3 um away.
set columns_x [lsort -integer -unique [lmap name $chain { [[$block findInst $name] getBBox] xMin }]]
set pair_pitch [expr {([lindex $columns_x 1] - [lindex $columns_x 0]) / double($dbu) / $m7_pairs_per_column}]
set centre_x [expr {([lindex $columns_x 0] + $partition_width / 2.0) / $dbu}]
set pair_offset [expr {fmod($centre_x - $m7_pair_gap / 2 - $upper_strap_width / 2 - $core_x, $pair_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $upper_strap_width -spacing $m7_pair_gap -pitch $pair_pitch -offset $pair_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch [expr {2 * ($strap_width + $strap_gap)}] -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing [expr {$m9_pitch / 2 - $strap_width}] -pitch $m9_pitch \
    -offset [expr {$half_pitch - $m9_pitch / 4 - $core_x}]
add_pdn_connect -grid core -layers {M1 M2}
# The rails reach the M7 straps through stacks whose V6 arrays break the
# deck's 45 nm spacing at the default cut pitch.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Without a wider cut pitch the M8 to M9 via arrays break the deck's spacing.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The partitions' M6 supply pins meet the M7 straps that cross them. The
# default V6 arrays stand too close for the deck.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078


pdngen
