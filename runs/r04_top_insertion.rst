Top insertion delay: three attempts
===================================

The specification holds the top's insertion delay to 300 ps at SS. The last
layout of the old clock (t07) read 487 ps from the flow and 499 ps from
sign-off. The partitions' registers were clocked 170 to 225 ps behind their
pins, and the tree builder grew one tree from a west-edge pin to every
partition pin and the top's 3,438 registers, with the farthest pin about
700 um away along the middle channel. The top's registers are balanced
against the partitions' registers, so their insertion is the pins' arrival
plus a partition's own latency.

We made three attempts, each judged after the clock tree with placement
parasitics (``make top-clock``), on the RTL without the move flag, and
then routed the result. The
table gives the mean insertion over the top's registers, their spread, the
port registers' widest offset from the mean at either corner (the window
is 30 ps), the
arrival at the partitions' pins and the flow's worst setup at SS and hold
at FF after repair.

=================================== ================ =============== ============= ============ ===== =====
layout                              insertion SS/FF  spread SS/FF    port window   pins at SS   setup hold
=================================== ================ =============== ============= ============ ===== =====
before: west pin, stock tree        551.4 / 361.2    18.4 / 17.3     9.9           311 to 326   +49.8 +5.8
1: pin at the notch                 449.7 / 277.4    22.2 / 15.8     7.9           210 to 226   +47.1 +7.0
1: the same, tree cells x8 and up   389.5 / 259.3    16.4 / 22.8     7.7           156 to 173   +43.6 +5.9
2: scripted trunk                   357.8 / 238.0    15.1 / 11.4     7.6           151 to 164   +50.6 +5.0
3: partitions' own tree shortened   316.3 / 211.2    10.1 / 10.7     7.6           155 to 170   +42.1 +6.3
3: the top's tree up to x24         307.0 / 204.8    7.2 / 19.6      9.5           142 to 157   +54.8 +5.1
routed, after the ECO               293.9 / 197.7    21.4 / 30.0     5.1           152 to 186   +27.1 +7.8
release layout, new grid (e58ee6b)  303.8 / 215.4    11.6 / 15.2     --            159 to 182   +23.5 +7.2
=================================== ================ =============== ============= ============ ===== =====

Attempt 1: the clock pin
------------------------

``clk`` now enters on the notch's south-facing edge at its inner corner.
That corner lies over the middle of the middle channel, which runs straight
across the die and which every partition pin faces, so the farthest
partition pin is about 400 um from the entry instead of 700. With the same
tree settings the mean insertion fell by 102 ps at SS. The tree's leaves
were x4 buffers driving 18 registers at about 32 ps each and its stages
over long wires took 45 to 60 ps, so its cells are now SLVT x8, x12f and
x16f, which took another 60 ps.

Attempt 2: a scripted trunk
---------------------------

The trunk is built by ``flow/stevia_cls/clock.tcl`` after the tree builder
has grown the top's own registers, with the partitions' pins off the net
while it runs. A root buffer beside the pin drives a junction buffer in the
middle channel below it, which drives one branch buffer each way, placed at
the middle column of its side. Each branch drives a tap at each column of
partition pins, in the channel between the two rows. All are SLVT x24
buffers except the taps, which start at x16f and are sized down until the
earliest comes within 1 ps of the latest. The trunk's nets have a rule of
twice the width and spacing on M6 and M7. The top's tree then hangs from
the port beside the trunk's root, and whichever side comes earlier is
delayed at its root until the top's registers are within 5 ps of the
partitions' mean register arrival, which the partition's timing view gives
as the mean of its shortest and longest clock tree paths. Repair keeps the
trunk as built.

The partition pins came 6 ps earlier and the top's registers 32 ps earlier.
Two variants did worse and were dropped:

- The top's tree fed from the junction through a delay buffer, in place of
  the port. It adds three stages ahead of the tree's root, and with the
  shorter partition tree of attempt 3 the top's registers could not come
  down to the partitions' (394 against 306 ps).
- The top's registers in a west and an east group, each hung from its end
  tap and grown by the tree builder from that net alone (``-clk_nets``).
  The builder then grows the trees behind the 17 clock gates apart from
  the rest, and the registers lay 198 ps apart, also when the gates' trees
  were built in a pass of their own ahead of the groups.

Attempt 3: the partition's tree
-------------------------------

Inside a partition, 1,024 of its 2,165 registers sit behind the read and
write clock gates, whose branches were the longest. A probe of the routed
partition gave the path to one of them at SS as the pin's net (33 ps,
driven by the port's buffer into 14 fF of wire to the root in the middle),
the root (46 ps), a buffer that fed only the gate (33 ps), the gate
(17 ps) and three levels of LVT buffers below it at 35 to 41 ps each. The
tree's cells are now SLVT x8, x12f and x16f, the macro branch is SLVT too,
and a buffer beside the clock pin takes the wire to the root, which cuts
the pin's load for the top's tap from 13.2 to 2.7 fF.

=================================== ============ ============
partition, routed                   before       after
=================================== ============ ============
mean register arrival at SS / FF    240.0 / 139.6 179.8 / 118.6
register spread at SS / FF          26.2 / 20.7  17.7 / 17.1
macros ahead of the registers, SS   32.7         35.8
setup at SS / hold at FF, flow      +26.2 / 7.5  +14.2 / 8.9
view's clock latency at SS / FF     206.4 / 128.2 170.3 / 114.1
=================================== ============ ============

The partition's outline and pins are unchanged. The SLVT share rose by the
tree's 170 cells.

The top's tree itself had an x8 buffer at its first split, driving 26 fF
at 50 ps, so its cells now run up to x24. The top's registers then came
57 ps ahead of the partitions' and took two delay buffers at their root,
which also freed the port's net for the trunk. The last row is the routed
layout after the ECO, read by ``make top-clock-report`` with the flow's own
extraction: 293.9 ps at SS. The power grid of the release (record r06)
changed the routing, and the release layout reads 303.8 ps from the flow
and 311.6 ps from sign-off, so the target is missed.

What limits the figure
----------------------

The partitions' registers come about 159 ps behind their pins and the pins
150 to 185 ps behind ``clk``, through four trunk stages and the wire
between them. The routed pins lie 33 ps apart, because the taps were sized
on placement estimates and the branch wires came out unequal. The top's own
tree needs about 280 ps to reach its 3,438 registers, which lie in the top
region at the west end and beside the last partition at the east end,
600 um apart. The two are balanced against each other, so neither can come
earlier alone.

Where the release layout stands
-------------------------------

The clock stage's log of the release layout (commit e58ee6b, placement
parasitics, SS) gives the two sides before they were balanced:

- The top's own tree, grown from the port, reached its registers at a mean
  of 300.0 ps.
- The trunk reached the partition pins at 151.8 to 166.9 ps after the taps
  were sized, and the partition's SS view puts its registers 131.2 to
  184.9 ps behind the pin, 158.0 ps on the mean. The partitions' registers
  therefore sat at about 318 ps, 18.4 ps after the top's.
- One delay buffer ahead of the top's tree closed the gap to -1.0 ps and
  set the top's registers at 308.9 ps.

Both sides are over the target on their own, so neither a tap nor the
delay buffer can bring the mean under 300 ps by itself. Meeting it needs
the partitions' registers about 20 ps earlier (their own tree or the
trunk) and the top's own tree about 10 ps faster as well. This was read
from the logs and not tried.
