Core grid over the macro rows and the scan ports' budget
========================================================

The VSS drop of 10.9 mV sat on one row of rails at y = 87.48 um, just above
the upper macro row, over the 40 um of the inner macros. The macro grid's
halo of 2.16 um kept the core grid's M5 straps off that row, so its M1 and
M2 rails were fed from their ends. The macro grid now has a halo on its pin
edges only (west and east), and the core straps come down to the macros'
north and south edges. The worst drop fell to 3.8 mV on VSS (0.54%) and
3.5 mV on VDD (0.50%).

Sign-off refuses an outside delay of 0 as a port budget, which the
functional constraints gave the scan ports. In function the scan inputs
feed deselected scan pins and the scan outputs feed the next segment's, so
they now take the chain ports' 700 ps on each side, and their
``[[timing.port]]`` entries say the same.

A scripted ECO stage (``make eco``) was tried on the result. It read the
flow's own extraction, since sign-off's parasitics were older than the
layout, added 12 um2 of hold buffers and raised the flow's hold at FF from
8.2 to 10.1 ps with no router marker. Sign-off's hold at FF was already
10.3 ps, over the 4 to 6 ps that flat timing at the top takes away, so the
GDS and views stay on ``6_final``.

================================= =========== ===========
figure                            before      after
================================= =========== ===========
worst VSS drop                    1.56%       0.54%
sign-off setup at SS, ps          +15.4       +15.7
sign-off hold at FF, ps           +6.9        +10.3
macro clock ahead at SS / FF, ps  30.6 / 19.3 30.8 / 20.1
hold at the macro pins at FF, ps  --          +20.3
setup into the macros at SS, ps   --          +129
================================= =========== ===========

The macro branch is tuned on placement estimates, where it stands 37.6 ps
ahead at SS. Routing shortens the register tree more than the branch, so
the routed lead is 31 ps at SS and 20 ps at FF. Hold at the macro pins
still has 20 ps in hand, and setup into them 129 ps, so we left the aim at
40 ps.

The whole sign-off run on this layout (``6_final``, 9 minutes 52 seconds on
six cores) passed every check that applies::

    PASS  slack        36 of 36 items passed, 179 s
    PASS  sdc          20 of 20 items passed, 382 s
    PASS  ir           2 of 2 items passed, 452 s
    PASS  drc          3 of 3 items passed, 582 s
          note: 14418 markers lie in 11 rules that stock blocks break too, and are not judged
    figures: ... cell_area_um2=1455.4 wire_length_um=1.3531e+05 power_mw=61.318
             setup_slack_ns=0.015707 hold_slack_ns=0.010282
    SIGNOFF PASS cls_partition: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

DRC ran on 36 of the die's 143 windows, as sign-off does for a die of this
size, so the other windows went unchecked. Power and IR drop rest on the
macros' stated 4 mW each, since their Liberty gives no power of its own.
