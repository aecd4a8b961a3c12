Specification of stevia-cls
===========================

stevia-cls classifies IPv4 five-tuples against up to 8,192 rules and returns
the highest-priority match at a fixed latency, one lookup in every cycle at
1.06 GHz. The chip carries two instances, one per direction, and each serves
2x200GbE at minimum packet size (595 Mpps) with headroom for recirculation.
This document covers one instance. What is seen at the ports and at the
partition boundary, with the exact update algorithm, is in the interface
specification (Interface of stevia-cls).

Rules sit in eight relaxed-tuple hash tables, one per partition. A table's
mask is shorter than the prefixes of the rules that it holds, so one hash of
the masked key finds the only bucket that can hold a match. A lookup walks the
chain of the eight partitions. Each one hashes the masked key, reads the
512-bit bucket, compares its four 128-bit slots in parallel and passes the
best result so far to the next partition. A partition skips its read when the
best so far already beats its table's maximum priority.

Memory release
--------------

The memory release qualified for this product withdraws ``fakeram_256x128``.
Every bucket array is therefore built from two ``fakeram_256x64`` macros per
slot: bits 63:0 of slot ``s`` in one macro and bits 127:64 in the other. A
partition has eight macros and the block 64. Both macros of a bucket are read
and written in the same cycle, and the read still takes one cycle, so the
lookup latency and throughput of the 256x128 plan stand unchanged (see
Figures of the 256x128 plan). The release is applied at build time by a
script that lists the installed platform's macros without the withdrawn one,
and every flow step takes its macro views from that list. A check fails the
build if any netlist, DEF or database names ``fakeram_256x128``.

The kit's simulation model of ``fakeram_256x64`` ORs a write into the old
word. The macro overwrites all 64 bits, so simulation uses the project's own
model with the kit's ports, true overwrite and unknown read data in a cycle
without a read. The rebank note records the macro map and this difference.

Levels
------

=========== ================= ============================== =============
level       module            contents                       macros
=========== ================= ============================== =============
partition   ``cls_partition`` one table, pipeline P1 to P5   8 ``fakeram_256x64``
top         ``stevia_cls``    front end, queue, engine,      8 ``cls_partition``
                              directory, result formatting
=========== ================= ============================== =============

The partition is hardened once and placed eight times at the top, with the
north row mirrored about the x axis. Each partition learns its table number
from the static input ``table_id``.

Sizing
------

``SLOTS`` is the number of slots per bucket, planned at 4 with 3 to 5
accepted. Only 4 gives the 64 macros of the mission (two per slot, eight
partitions), so ``SLOTS`` = 4. Capacity is 256 buckets times 4 slots per
table, 8,192 rules in all. The handle has 22 bits: 3 for the table, 8 for the
bucket, 2 for the slot and 9 for the version.

The first synthesis with ``SLOTS`` = 4 (slow corner, 943 ps, before scan)
counted far fewer cells than the plan's estimates. The current RTL
(commit 0e290af) synthesizes with every register kept, for the
equivalence checks, and the ceilings locked at RTL freeze are twice the
corrected sizes.

=========== ======================== ========================= ======== ===============
level       first synthesis          current synthesis         plan     locked ceiling
=========== ======================== ========================= ======== ===============
partition   6,008 cells, 2,168 flops 7,012 cells, 2,165 flops  20,000   14,000
top, own    7,815 cells, 3,409 flops 7,981 cells, 3,438 flops  16,000   16,000
block       55,879 cells              64,077 cells              176,000
=========== ======================== ========================= ======== ===============

The partition is dominated by its read register, the four comparators and
the bucket update, and the top by the configuration queue and the launch and
result pipelines. ``SLOTS`` = 5 would add about a fifth to a partition and
16 macros, and ``SLOTS`` = 3 would remove 16 macros, so neither comes nearer
the mission of 64 macros. We keep ``SLOTS`` = 4 and correct the planned size
to about 56,000 cells before scan and about 65,000 placed, with 64 macros.
No function is padded or cut to reach the old figure. The macros still take
most of a partition's area, so the outline stays near the plan's.

Pipeline and latency
--------------------

A lookup transferred in cycle ``c`` leaves in cycle ``c + 48``.

============ ======= ============================================================
stage        cycles  work
============ ======= ============================================================
input        1       request register beside the west pins
decode       1       type code, lookup or configuration beat
schedule     1       lookup or booked token, queue write
launch       1       launch register driving partition 0
P1 to P5     5 x 8   per partition: input register, hash and macro access,
                     read register, slot compare, select and output register
tail         1       register beside partition 7
format       2       report or lookup result, version and handle
output       1       result register beside the notch pins
============ ======= ============================================================

That is 4 + 40 + 4 = 48 cycles, 11 under the bound of 59. The chain's token
returns leave the tail register for the update engine off the lookup path.

Figures of the 256x128 plan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 256x128 plan had the same pipeline, because a 256x128 macro also read in
one cycle. ``make plan-compare`` measures both organizations. It runs the
workload twice with the same seed, once on the built bucket memory (two
256x64 macros per slot) and once on a simulation model of the plan with one
128-bit word per slot, and compares the two result streams cycle by cycle.
All 12,046 results are equal, and both runs print the same figures
(``latency_cycles``, ``lookups_per_kcycle`` and ``split_lookups_per_kcycle``).

=================================== ======== ======== ==============
figure                              built    plan     specification
=================================== ======== ======== ==============
latency (cycles)                    48       48       59 at most
lookups per 1,000 idle cycles       1,000    1,000    1,000
lookups per 1,000 cycles of a split 867      867      750 at least
=================================== ======== ======== ==============

The split figure counts the lookups taken between the key beat of the
workload's first split and its report. The workload run fails below 800,
the bound that follows from the engine booking on average at most one launch
slot in five.

Clocking
--------

One clock, ``clk``, feeds everything, and there is no crossing in functional
operation.

====== ============= ============ ==================
mode   ``clk``       ``scan_en``  use
====== ============= ============ ==================
func   943 ps        0            lookup and update
shift  10 ns         1            scan shift
====== ============= ============ ==================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. Setup is
signed off at SS (0.63 V, 100 C) and hold at FF, with 5% on-chip variation on
cells and nets, early and late. The macros have a typical view only, so they
carry 10%.

``clk`` enters on the notch's south-facing edge at the inner corner, which
lies over the middle of the middle channel. A scripted trunk runs from there
down to the channel and along it, west and east, to one tap at each column
of partition pins, and the top's own registers get a tree of their own from
the pin. The two are balanced against each other at SS, so there a
partition's registers and the top's see the same mean arrival. From the west
edge the farthest partition pin was 700 um away, and from the inner corner it
is about 400 um.

Stage budgets at SS
~~~~~~~~~~~~~~~~~~~

After 28 ps of uncertainty, 915 ps of the period remain. The macro's view
gives 218 ps from clock to read data and 50 ps of setup and hold on every
input, which become 240 ps and 55 ps with the 10% derate.

A register beside a macro launches at 0 and, at FF, its output changes about
40 ps later. The macro needs stable inputs until 55 + 8 = 63 ps after its own
clock, so with equal clocks every address, enable and write-data pin would be
23 ps short of hold. We therefore clock the macros about 40 ps before the
registers that feed them, on a branch of their own. The hold margin becomes
about 17 ps before on-chip variation, and the logic of P2 (the hash and the
skip compare) adds to it. Clocking the macros later would make the miss
worse, 63 ps instead of 23.

============ ============================================================ ==========
stage        budget                                                       logic
============ ============================================================ ==========
P2           915 - 55 (macro setup) - 40 (macro clock early)              820 ps
P3           915 + 40 - 240 (read) - 30 (register setup)                  685 ps
P4, P5       915 - 50 (clock to output) - 30 (setup)                      835 ps
============ ============================================================ ==========

P2 holds the mask, an XOR tree of 13 bytes to 8 bits, the 9-bit skip compare
and the fan-out of address and chip enable to eight macros. P3 holds only the
wire from the macro pins to the read register beside them. P4 holds four
104-bit masked comparators or, for a writing token, the sorted insert or the
delete of one slot.

Ports
~~~~~

Requests have 425 ps of outside delay (the parser, west edge) and results
330 ps (the action stage, notch edge). ``rst_n`` is given 150 ps, because the
result register at the notch samples it directly, about 700 um from its pin,
so the chip's reset register must sit near the west edge. ``req_ready`` is given the request
channel's 425 ps, because the parser spends that share of the cycle on it.
Ports are driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, and every
port is registered next to its pins. Port budgets count from the mean clock
arrival at the registers, so the top's insertion delay costs the ports only
its 5% derate. The top's insertion delay is held to 300 ps at SS, and the
port registers of both channels stay within the sign-off window of the mean
arrival (5% of the period or 30 ps).

Between partitions a word leaves a ``dn_*`` register and enters the next
partition's ``up_*`` register, so the whole period serves the wire across a
channel. The partition's own constraints give each side of the boundary a
share of it.

Reset
~~~~~

``rst_n`` is synchronous. The port registers sample it directly, a reset
register and a short register tree carry it to the rest of the top, and each
partition registers it once more. The exact cycles are in the interface
specification (Reset). The minimum reset is 4 cycles, which covers the two
register stages between the pin and a partition's logic, and every pipeline
valid bit is cleared in that time.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Full scan uses ``SDFH`` flip-flops with ``scan_en``. Each partition has four
chains, and the top strings its own flip-flops and the four chains of
partition ``k`` into top-level chain ``k``, so the top has eight chains.
Clock gates are ``ICG`` cells behind a wrapper, with their test enable on
``scan_en``. The read-data, key and write-data registers are gated on their
valid bits.

Floorplan
---------

Partition
~~~~~~~~~

The partition is a rectangle of 109.08 x 122.85 um (aspect 1.13), routed on
M1 to M6 with its supply pins on M6. Its width is four macros and two 20 um
channels plus keep-outs, and its height gives exactly 52% starting
utilization for the first synthesis (cells and macros by their LEF size over
the core of 106.92 x 120.69 um). The plan's 110 x 140 um assumed 20,000
cells. The macros
(16.72 x 42.0 um, pins on M4 along one long edge) stand in two rows of four
along the south edge. In each row the two slots' macro pairs face each other
across a 20 um channel that holds that slot's read register and comparator,
and the two inner macros sit back to back. The hash, skip compare, select
and port registers fill the band along the north edge, with every ``up_*``
pin on the west half and every ``dn_*`` pin on the east half. The chip-enable
driver sits at the centre of that band, about equally far from the eight
macros.

Top
~~~

The top is an L: a 2:1 bounding box of 698.81 x 349.38 um with the
northeast quarter (x above 349.38 um, y above 174.69 um) notched for the
action stage. The die itself is the six-cornered polygon, with the rows cut
to it. Eight partitions and the top region sit in two rows, with channels of
7.99 um between columns and 11.88 um between the rows.

================================== ==================
south row, west to east            north row, west to east
================================== ==================
top region (front end, engine)     P0
P1                                 P2
P3                                 P4
P5, P6, P7, east of the inner      notch
corner
================================== ==================

The north row is mirrored, so both rows face each other across the middle
channel with their ``up_*`` and ``dn_*`` pins. The chain zigzags across that
channel from P0 to P4, wraps the inner corner from P4 to P5 and runs east
along the long arm. Requests enter on the west edge into the top region, and ``clk`` at the
inner corner.
Result formatting sits in the band between P7 and the notch, and ``res_*``
leaves on the notch's south-facing edge. The band above the north row is
89.6 um high, which the outline's 2:1 proportions force once the partition is
122.85 um tall (the plan's 58 um assumed 140 um).

Top signals use M1 to M7, and M7 runs over the partitions. The top's supply
grid is on M8 and M9 and meets the partitions' M6 pins through stacked vias.

Power and IR drop
-----------------

Static IR drop is held within 2.5% per rail, shared as 1.0% inside a
partition and 1.5% at the top, because the drops of the two levels add. At
the typical corner's 0.7 V that is 7 mV and 10.5 mV. Each ``fakeram_256x64``
is taken at 4 mW, reading every cycle.

A partition is estimated at about 50 mW, so the block draws about 0.43 W over
the L's 0.18 mm2, about 2.4 W/mm2. The top is fed from a bump array with the
VDD and VSS bumps each on a 40 um square grid, offset by half a pitch, with
pads 16 um wide over the M9 straps. At 1.6 W/mm2 and 50 um a rail's drop in
M9 was about 1.3% with the source spread over the pad, and the drop grows
with the current density and the square of the pitch, so 40 um at 2.4 W/mm2
gives about 1.2%, inside the top's 1.5%. Sign-off is given these bump
positions as the top's power sources.

The partition's own run came to 61.4 mW, 56 mW of it in the macros, so the
block draws about 0.5 A and a partition 87 mA over 13,400 um2, about
4.6 W/mm2. The deck allows M8 and M9 straps 2 um wide at most. The top's
M8 and M9 therefore alternate 2 um straps of the two supplies, 1 um apart on
M8 and 3 um apart on M9, so that each pad covers two M9 straps of its
supply. M7 straps of 0.64 um come in pairs of the two supplies, 22 pairs to
a column of partitions, with a pair on each partition's centre line, where
sign-off's analysis draws a partition's current from its M6 straps (run
record "Top power grid for the partitions' current").

SLVT cells stay under 25% of the cells at each level.

RTL freeze
----------

The RTL was frozen as of commit 08494fd, after the first layout and sign-off
runs of both levels asked for no RTL change. The partition outline is fixed
at that point at 109.08 x 122.85 um. A later change to the RTL needs a reason
from a sign-off report, a review or a failing test, named in its commit.

One change followed, in commit 0e290af. The move word's removed-from-source
flag was written by the partitions and read by nothing, so its chain wires
and registers were dead logic, and the mutants on it survived every test.
It was removed from the word, the partitions' ports and the launch.

Five-slot derivative (release 3.0)
----------------------------------

Release 3.0 serves a larger rule set. It is release 1.1's block with
``SLOTS`` = 5, the top of the accepted range, at the mission's clock
(943 ps) and every one of its targets. Each table holds 1,280 rules and the
block 10,240, on ten ``fakeram_256x64`` per partition and 80 in the block.
No other macro is used, and nothing else in the kit changes. The levels are
``cls_partition_5slot`` and ``stevia_cls_5slot``. The modules keep their
names ``cls_partition`` and ``stevia_cls``, and the hand-off folder names
the derivative. The interface specification (Five-slot derivative) gives
the handle, chain word, version and split at five slots, and the rebank
note gives the macro map.

Sizing and pipeline
~~~~~~~~~~~~~~~~~~~

The bucket is 640 bits. Slot ``s`` sits in macros ``2s`` and ``2s + 1``, and
every write is the whole bucket, all ten macros in one cycle. The partition
pipeline keeps its five stages, so the lookup still leaves 48 cycles after
its transfer. P2 drives address and chip enable to ten macros, P4 holds five
comparators, and P5 picks the first match of five. The handle keeps 22 bits
(version 8, table 3, bucket 8, slot 3), and the result keeps 48.

The first estimate was about 8,500 cells for a partition (release 1.1:
7,004) and 8,200 for the top's own logic (8,029), with ceilings of 17,000
and 16,400. The first synthesis counted 8,248 and 8,267 cells at 943 ps,
within 3% of the estimates, so the estimates stand. The fifth slot adds a read-register slice, a comparator and a
wider bucket update to each partition, and the wider location and the
split's fifth move add a little to the top's chain, launch and formatting
registers.

Throughput and capacity
~~~~~~~~~~~~~~~~~~~~~~~

One lookup a cycle, 48 cycles each. The booking rule of the interface
specification (Flow control) stands, so a split takes on average at most
one launch slot in five: at least 797 of every 1,000 cycles launch lookups,
and 800 on average, above the 750 required. The workload run measures
``split_lookups_per_kcycle`` at five slots. A ``capacity`` run fills every
bucket of the eight tables with five rules, finds each of the 10,240 by a
lookup with its handle, shows that a sixth rule for a full bucket starts a
split, and prints ``FIGURE rules_stored``.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

Ten macros do not fit release 1.1's two rows of four inside the 1.3:1
aspect at 52% starting utilization. Two rows of five need a third 20 um
channel and give a wide outline of about 154 x 119 um, and six of those
along the L's long arm make a box of about 970 x 485 um with more than
200 um of empty band above the north row. The partition therefore keeps the
column of two slot pairs in a row and stacks three rows: two rows of two
pairs, as in release 1.1, and a third with the fifth pair and, beside it,
part of the band logic (hash, skip compare, select and port registers).

The core needs the ten macros (10 x 16.72 x 42.0 um = 7,022 um2) and the
cells at 52% starting utilization. With about 1,780 um2 of cells the core
is about 16,900 um2, which with release 1.1's margin of 1.08 um a side gives
a portrait outline of roughly 116 x 151 um, aspect near 1.3. The slot
channels may widen to keep the aspect under 1.3. The chip-enable driver
stays central, at most about 75 um from any macro. Macros keep release
1.1's orientations (mirrored only, never rotated), their pins stay on M4
along the long edges facing the slot channels, and routing stays on M1 to
M6 with the supply pins on M6.

The first synthesis counted 8,248 cells (7,022 um2 of macros and
1,260 um2 of cells by their LEF sizes), so 52% starting utilization takes a
core of 15,932 um2. The outline is 113.08 x 145.80 um (aspect 1.29), a core
of 110.92 x 143.64 um with the 1.08 um margin. The slot channels are
22.0 um, since release 1.1's 20 um would give an aspect of 1.39. The rows
stand at y = 1.10, 43.25 and 85.39 um: slots 1 and 0 in the south row,
slots 2 and 3 in the middle, and slot 4 in the east column of the north
row, with the band logic west of it. Putting the fifth pair east, beside
the select logic and the ``dn_*`` registers, keeps each slot next to its
neighbour in the bucket update. The plan's order, with the fifth pair
west, left 871 tracks of overflow at the first global route against 354,
and +1.1 ps of routed setup against +25.5 ps. The chip-enable driver is
held in a small region at (48.3, 87.5) um, 65.8 um from the farthest
macro's enable pin.

Top floorplan
~~~~~~~~~~~~~

Release 1.1's outline cannot hold the portrait partition. Three partitions
of about 116 um and the west margin need about 350 um west of the inner
corner with no channel between them, against 349.38 um, and narrower
partitions break the 1.3:1 aspect at 52%. The derivative therefore has its
own, larger L of the same form: a 2:1 box with the northeast quarter
notched. With six columns of 116.4 um and 8 um channels the box is about
743 x 371 um (about 276,000 um2), with a band of about 53 um above the
north row and about 32 um between P7 and the notch. Built from the real
partition of 113.08 um, the box is 722.79 x 361.26 um with the notch's
corner at (361.37, 180.63) um. The column channels are 7.9 to 8.3 um, the
middle channel 11.88 um, and the bands 55.6 um above the north row and
32.7 um between the long arm's partitions and the notch.

Release 1.1's arrangement carries over: the top region and P1, P3, P5, P6,
P7 along the south row, P0, P2, P4 in the north row, mirrored, channels
under 12 um, the chain zigzagging across the middle channel and wrapping
the inner corner. Requests enter on the west edge, results leave on the
notch's south-facing edge, and ``clk`` enters at the inner corner, where
release 1.0 moved it for its insertion delay. Top signals use M1 to M7 and
the supplies M8 and M9.

The long top nets grow by about 6%: the return path from P7's tail to about
580 um, and ``rst_n`` to ``res_valid`` to about 760 um. The top's scripts
therefore start from release 2.0's at 943 ps, with repeaters on M6 and M7
for the return path and the reset net, the return register east, scan
chains stitched by location, port registers in regions of 12 pins, the ECO
stage's own repair of the scan-enable tree, and release 2.0's grid.

Power and IR drop
~~~~~~~~~~~~~~~~~

A partition draws about 77 mW (70 mW in its macros), about 110 mA, so the
block draws about 0.62 W. The budgets are those of release 1.1: 1.0% inside
a partition and 1.5% at the top, with each ``fakeram_256x64`` at 4 mW. The
top's grid starts from release 2.0's (M9 straps every 8 um, M7 pairs of the
two supplies 80 nm apart, a pair on each partition column's centre line),
which read 1.22% at 99 mA a partition, so about 1.35% is expected at
110 mA. If the first sign-off reads more than 1.4%, the M8 and M9 grid is
strengthened before closure. The bump feed points are written again for
the new outline.

Changes for the chip
~~~~~~~~~~~~~~~~~~~~

The derivative does not drop into release 1.1's slot. The chip's floorplan
gives it the larger L (outline and notch above, fixed at RTL freeze), with
its pins on the same edges as release 1.1's: requests on the west edge,
results on the notch's south-facing edge and ``clk`` at the inner corner.
The pin positions follow the new outline and are given in the integration
notes. The action stage must decode the derivative's handle (version
21:14, table 13:11, bucket 10:3, slot 2:0), and the control processor's
version arithmetic is modulo 256.

RTL freeze of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative's first full pass (record r13) built both levels from RTL
to GDS and gave SIGNOFF PASS at both, with no RTL change asked for. Its RTL
is frozen as of commit b04d123, whose RTL patch is that of commit cd7e5fb.
The outlines are fixed at that point: the partition at 113.08 x 145.80 um
(16,486.5 um2) and the top's L in a 722.79 x 361.26 um box (261,115 um2),
with the northeast quarter notched from (361.37, 180.63) um. The die-area
goals of both levels join the limits from these figures. A later change to
the derivative's RTL needs a reason from a sign-off report, a review or a
failing test, named in its commit.
