Layout runs of stevia_cls
=========================

The top is taken from placement through the clock tree, global and detailed
routing, fill, an ECO round and GDS with the partition's own GDS merged in.
Each row below is a run of the top that decided something. Setup is the
worst slack at SS and hold the worst at FF, in ps, from the flow's own
extraction after detailed routing and then from sign-off on the same
layout. Insertion is the mean clock arrival at the top's registers at SS.
Overflow is what global routing leaves over its adjusted capacity after
repair, in tracks. DRC is the router's count after fill. Area is the flow's
design area with the eight partitions (107,204 um2 of it), and utilization
is over the L-shaped core.

=== ================================ ================ =============== ========= ======== === ================
run stage reached                    setup flow / s-o hold flow / s-o insertion overflow DRC area, util
=== ================================ ================ =============== ========= ======== === ================
t01 detailed route, placed views     +60 (1) / --     7.0 / --        538       7        114 109,492 um2, 46%
t02 detailed route, notch pins moved +23.7 / --       6.8 / --        520       5        57  109,961 um2, 46%
t03 GDS, routed views of 22:54       +33.3 / +40.7    6.3 / -2.0      553       4        0   109,968 um2, 46%
t04 GDS, routed views of 23:24       +119.4 / +124.2  3.5 / +1.3      470       4        0   109,623 um2, 46%
t05 ECO of t04, whole sign-off FAIL  +119.4 / --      6.4 / --        470       4        0   109,640 um2, 46%
t06 ECO, new scan order, whole FAIL  +51.2 / +62.6    9.7 / +9.2      486       4        0   109,688 um2, 46%
t07 grid cut pitch, port buffer      +30.3 / +40.1    7.5 / +7.4      488       4        0   109,917 um2, 46%
t08 whole sign-off of t07, stopped   +30.3 / --       7.5 / --        488       4        0   109,917 um2, 46%
t09 GDS, notch pin, scripted trunk   +27.1 / (2)      7.8 / (2)       294       17       0   110,018 um2, 46%
t10 release, top grid, whole PASS    +23.5 / +46.0    7.2 / +7.3      304       148      0   110,071 um2, 46%
t11 release 1.1, occupancy ECO       +7.4 / +25.8     7.2 / +7.3      304       --       0   110,085 um2, 46%
=== ================================ ================ =============== ========= ======== === ================

(1) After the clock tree, from placed wires; t01 stopped at detailed route.
(2) In the record of the closing runs.

t08 was stopped after 38 minutes. The move flag was taken out of the RTL
while it ran (commit 0e290af), so the bench no longer built against t07's
netlist and gatesim, power and ir stopped on ``Pin not found: 'dn_flag'``.
Lock, size, structure, design, equiv, bench, rtl, coverage, mutants, lvs,
crossings and placement had passed. t09 is the layout of the insertion
delay record (``r04_top_insertion.rst``): the clock pin at the notch, the
scripted trunk and the partition's shorter tree.
t10 is the release layout of commit  e58ee6b, with the top grid of record
r06 (``r06_top_grid.rst``); its whole sign-off is record r07
(``r07_release.rst``). Its global routing left 148 tracks over the adjusted
capacity on 144 gcell edges, each with free tracks, and detailed routing
ended with no violation.
t11 is release 1.1, the occupancy ECO on t10's database in a stage of its
own (``8_occupancy``, record ``r09_occupancy_eco.rst``). Its 124 new cells
were placed with every standing cell locked and their nets routed
incrementally, so global routing gave no new overflow figure; the binding
setup path now runs through the patch.

Clock tree
----------

In the release layout (t10, and t11 on top of it) ``clk`` enters on the
notch's south-facing edge, over the middle channel that every partition
pin faces. A scripted trunk of SLVT buffers, with nets of twice the width
and spacing on M6 and M7, reaches the eight partitions' clock pins, and
the top's own tree hangs from the port beside the trunk's root
(``flow/stevia_cls/clock.tcl``). The pins arrive 159 to 182 ps after
``clk`` at SS, and a partition clocks its registers about 159 ps behind
its pin, so the top's registers are balanced near 304 ps by the flow's
extraction and 311.6 ps by sign-off's, against the specification's 300 ps.
Their spread is 11.6 ps at SS and 15.2 ps at FF, and the port registers stay
inside their 30 ps window. Record r04 (``r04_top_insertion.rst``) gives the three
attempts that took the insertion from 551 ps to this layout.

The first tree, before t09, came from the tree builder alone, with the
clock pin on the west edge and the farthest partition pin about 700 um
away along the middle channel. With the placed partition's views (no tree
inside, so no insertion delay) the pins took a whole unbuffered clock net
each and the tree read 520 ps. On the routed views, trials on the placed
top gave:

======================================= ======================= =====================
tree before t09 (placed top)            partition pins at SS    top registers at SS
======================================= ======================= =====================
BUFx4 to x12 LVT, clock nets on M5-M7   406 to 414 ps           629 ps
the same on M6 and M7                   303 to 322 ps           532 ps
SLVT buffers, clock nets on M5-M7       377 to 399 ps           613 ps
SLVT buffers, clock nets on M6 and M7   303 to 322 ps           532 ps
======================================= ======================= =====================

Those trials moved the clock nets to M6 and M7 and the buffers to SLVT,
which took about 90 ps off, and the release layout keeps both.

Notch pins
----------

The first detailed route left 114 markers, all on the result and scan_out
pins at the notch. The router treats the notch as an obstruction and the
pins ended on its edge::

    violation type: Short
        srcs: net:scan_out[0] obstruction:
        bbox = (355.3920, 174.6890) - (355.4160, 174.6910) on Layer M5

Ending them one M5 track below the edge left 57 spacing markers, because an
obstruction counts as wide metal. Two tracks (96 nm) cleared all of them.

Scan chains and the equivalence checks
--------------------------------------

The first whole sign-off failed equiv and rtl on eight partition inputs::

    fail macros: 8 of 1656 macro inputs differ from the synthesised netlist:
    u_partition_7/scan_in[0], u_partition_6/scan_in[0], ...

The chains ran from scan_in[k] through the top's flops into partition k, so
each partition's first scan input was rewired, and [[inserted]] can list
only ports. The chains now run from scan_in[k] into partition k as in the
RTL and from its last scan output through the top's flops to scan_out[k],
so only the scan_out ports are rewired. In function scan_in then crosses
the die to the far partitions, and the request channel's 425 ps outside
left -105 ps at placement, so scan_in now has the reset's 150 ps there.

Sign-off
--------

The whole run on t06 passed 25 checks and failed five::

    FAIL  electrical  fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  sdc         fail input_delay/shift: req_data[0], ... no [[timing.port]] gives input_ns
    FAIL  drc         fail rule/V6.S.1-2-3: 45914 of 'Min. spacing between V6 : 45nm' at (51.69, 124.74)
    FAIL  levels      fail cls_partition: no run of its own has judged this GDS
    ERROR record      runs/signoff.csv has no row for stevia_cls
    SIGNOFF FAIL stevia_cls (not signed off): 25 passed; failed: drc, electrical, sdc, levels, record

Setup repair at placement had taken the port buffer off rst_n, and the ECO
now puts one back on any input that meets logic. The channel ports had no
budget for shift mode, and now have the function mode's. The core grid's
stacks from the M2 rails to the M7 straps put their V6 cuts 34 nm apart, and
now use a 78 nm pitch. On t07, electrical, sdc, slack and clocks passed
again with --only, and drc passed with no V6.S.1-2-3 marker. During t06 the
partition's own whole run had been replaced by a later --only run of it. Its
next whole run passed at 01:57 on the GDS that t07 merges, so levels and
record wait only for a whole run of the top, made with --record.

========================= ============ ==========
figure                    t07, --only  t06, whole
========================= ============ ==========
setup slack at SS         +40.1 ps     +62.6 ps
hold slack at FF          +7.4 ps      +9.2 ps
hold slack at TT          +12.3 ps     --
clock latency at SS       499 ps       496 ps (1)
clock skew                39.5 ps      20.9 ps (1)
port skew                 17.3 ps      12.0 ps (1)
cell area (top only)      --           2,139.7 um2
power (partitions aside)  --           4.57 mW
========================= ============ ==========

(1) From the between-layout check of t04.

Flat timing
-----------

``make top-flat-timing`` reads the ECO's netlist of the top and the
partition's final netlist, the top's parasitics and the partition's for
each of the eight copies, one mode and corner a session:

===== ====== ================= ================= ========================
mode  corner setup, all paths  hold, all paths   hold between registers
===== ====== ================= ================= ========================
func  SS     +30.4 ps          +22.7 ps          +22.7 ps
func  FF     +255.3 ps         +7.5 ps           +7.5 ps
shift SS     +6284.0 ps        +23.2 ps          +23.2 ps
shift FF     +6445.6 ps        +7.5 ps           +7.5 ps
===== ====== ================= ================= ========================

These are for t07. Flat setup and hold come within 0.1 ps of the flow's
own figures for the top (+30.3 and +7.5 ps), so neither binds inside a
partition or across its edge. In a flat session the port
budgets count from a mean arrival that takes in the partitions' 17,000
registers, which are clocked about 40 ps earlier than the top's at FF, so
port paths read worse there than at sign-off. On t03 that showed as -12.2
ps on scan_in at FF, which sign-off read as -2.0 ps; paths between
registers are therefore reported apart.

Open on the release layout
--------------------------

On t07 the specification's 300 ps insertion delay at SS was missed by about
200 ps. On t10 it is missed by 3.8 ps by the flow and 11.6 ps by sign-off
(record r04), and ``make top-clock-report`` fails on it. The flat timing
table above is for t07; on t10 the same check gave func SS setup +5.8 ps
(+23.3 ps between registers) and func FF hold +7.2 ps (record r07).
