# stevia_cls_5slot (the five-slot derivative) settings by stage

# partition views
# The stage scripts read the kit and the release only, so the top reads the
# partition's abstract and timing views here, each corner's own view where
# the stage carries several corners.
set partition_master cls_partition
set partition_views build/top_views_5slot
read_lef $partition_views/cls_partition.lef
if {[info exists flow_corners]} {
    foreach corner $flow_corners {
        read_liberty -corner $corner $partition_views/cls_partition_[string tolower $corner].lib
    }
} else {
    read_liberty $partition_views/cls_partition_ss.lib
}

# constraints
set sdc_func constraints/stevia_cls_5slot.func.sdc
set sdc_shift constraints/stevia_cls_5slot.shift.sdc

# floorplan
# Six columns of partition width in the south row, three in the north row,
# and a die twice as wide as it is high. The margin holds the pins. The
# portrait partition of 113.08 x 145.80 um gives a box of 722.79 x 361.26 um.
set core_margin 2.16
set column_channel 8.0
set middle_channel 12.0
set macro_halo 2.16
set west_pin_layer M4
set notch_pin_layer M5
set pin_pitch 0.96
# Port registers are held in regions of port_group neighbouring pins, the
# pins' span and half a strip either side by a strip deep. With 16 pins a
# register could lie 31.6 um from its pin, past the top check's 30 um, and
# res_valid's did; with 12 a corner of the region lies about 28 um away.
set port_strip 10.0
set port_group 12

# power grid
# The bumps sit on a 40 um grid for each supply, VSS half a pitch off VDD in
# both directions. At 943 ps each partition draws about 110 mA (77 mW, 70 of
# it in its ten macros), against the 99 mA at which release 2.0's grid read
# 1.22% on VDD. The grid is release 2.0's. The deck allows M8 and M9 2 um wide
# at most. M8 and M9 alternate 2 um straps of the two supplies, 1 um apart on
# M8 and 2 um apart on M9, a pitch of 8 um for each supply, so a bump's 16 um
# pad covers two M9 straps of its supply. M7 straps of 0.64 um, its widest,
# come in pairs of the two supplies, 22 pairs to a column of partitions.
# Sign-off's drop analysis draws a partition's current on its centre line, on
# thin M6 pins, so a pair stands on that line, its straps 80 nm apart, just
# over the 72 nm that the technology LEF asks of wide M7.
set bump_pitch 40.0
set bump_pad 16.0
set strap_width 2.0
set strap_gap 1.0
set m9_pitch 8.0
set upper_strap_width 0.64
set m7_pairs_per_column 22
set m7_pair_gap 0.08

# The kit gives M8 and M9 no resistance, which stops the grid analysis. These
# are the values of its extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# routing
# The clock trunk runs about 360 um each way from the inner corner, so clock
# nets keep to M6 and M7, which have about 60% of M5's resistance.
set signal_layers M2-M7
set clock_layers M6-M7

# scan
# Chain k runs from scan_in[k] into partition k, as the RTL wires it, through
# the partition's four chains, which the RTL strings together, and on through
# a run of the top's flops to scan_out[k]. The flops are picked by location
# after the first placement, those beside scan_out first.
set scan_chains 8
source flow/stevia_cls_5slot/scan.tcl

# placement
set place_density 0.65
