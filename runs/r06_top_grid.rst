Top power grid for the partitions' current
==========================================

Once the partition's whole run covered the GDS that the top merges, the
top's drop analysis counted each partition with the 61.4 mW of its own run,
56 mW of it in its eight macros. The first such run, on the layout of the
insertion record (t09), failed::

    FAIL  ir           0 of 2 items passed, 1827 s
            fail drop/VDD: 4.9403 % (at most 1.5), 34.6 mV at u_partition_6 (524.988, 63.537)
            fail drop/VSS: 6.279 % (at most 1.5), 44 mV at u_partition_1 (173.772, 63.153)

The block draws 0.5 A, and a partition 87 mA over 109 x 123 um, about
4.6 W/mm2. The grid above the partitions was a single 1.6 um strap of each
supply every 20 um on M8 and every 40 um on M9, and a 0.544 um M7 strap of
each supply every 10.8 um. The deck allows M8 and M9 2 um wide at most
(M8.W.5 and M9.W.5), so wider straps were no way out.

The analysis draws a partition's current at the middle of each of its M6
supply straps, one node a strap on the partition's centre line, about
4 mA each. The drop at those nodes led every run, and the standard cells of
the top stayed below 0.5%. We changed the grid in three steps, each judged
by sign-off's power and ir checks alone (``--only power,ir``) on a routed
layout of the top. Each step took the whole flow of the top again (about
seven minutes), since the grid is built with the floorplan.

=================================================== ========== ========== ===========
grid                                                VDD        VSS        worst node
=================================================== ========== ========== ===========
single straps: M9 1.6 um / 40 um, M8 1.6 / 20, M7    4.94%      6.28%      partitions
0.544 / 10.8 (t09)
M9 two 2 um straps under each pad, M8 2 um straps    1.74%      --         partition 7
alternating 1 um apart, M7 every 5.4 um
the same with M7 at 0.64 um and a third M9 strap     1.66%      --         partition 7
M9 2 um straps alternating every 5 um, two under     1.59%      --         partition 7
each pad
M7 in pairs of the two supplies, 22 to a column,     (1)        (1)
one pair on each partition's centre line
=================================================== ========== ========== ===========

(1) In the record of the closing runs.

Each VSS analysis takes as long as the VDD one, so the middle steps were
stopped once VDD had failed. After the third step the drop at partition 7's
node was 11.2 mV, and the current into it came along the partition's own
0.29 um M6 strap from the nearest M7 via, 1.7 um away, 2.6 mA from one
side. Partition 0, whose centre line lay 0.5 um from an M7 strap, dropped
3.6 mV. The M7 straps now come in pairs of the two supplies, 0.72 um apart,
22 pairs to a column of partitions, so that a pair lies on each partition's
centre line. In a partition the current is drawn all along its straps, so
the analysis's nodes are the worst case of where it can enter.

The bump feed points are written again from the floorplan by ``make
top-bumps``, since the pads now cover two M9 straps of their supply.
