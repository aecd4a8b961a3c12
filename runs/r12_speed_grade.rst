Release 2.0: the 1.2 GHz speed grade
====================================

Release 2.0 is release 1.1's function, ports, outlines and pins,
implemented again from RTL at 833 ps, at the levels ``cls_partition_1g2``
and ``stevia_cls_1g2``. This record follows it from its sources to its
sign-off, a section a step.

Sources: the bench and the earlier releases
-------------------------------------------

The grade's limits (``signoff/cls_partition_1g2.limits.toml``,
``signoff/stevia_cls_1g2.limits.toml``) and its bench came in as locked
files. ``tb/`` is now release 1.1's whole bench: release 1.0's bench with
the three bench patches of ``eco/occupancy`` applied in order, byte for
byte the copy that ``make eco-sources`` wrote before.

- ``rtl/`` stays release 1.0's RTL and ``eco/occupancy/`` keeps release
  1.1's patches, so make still builds release 1.0's top and the ECO on it.
- Release 1.1 (``stevia_cls_eco``) reads ``tb/`` as it stands; its sources
  now take only the RTL patch.
- Release 1.0 (``cls_partition`` and ``stevia_cls``) reads
  ``build/bench_1.0/tb``, which ``make bench-1.0`` writes from ``tb/`` by
  reversing ``tb_tables_lengths.patch``, ``tb_tables.patch`` and
  ``tb.patch`` in that order. The rule compares both files with the
  SHA-256 sums of release 1.0's bench (commit e58ee6b) and fails on a
  difference; ``make bench-1.0-test-checks`` shows it refusing a copy with
  ``tb.patch`` left applied.

``signoff run signoff/NAME.toml --only lock,design,bench -j 4`` on the
working tree of the commit that adds this record, 05:56 to 05:59 on
2026-12-25, each with its
own ``--out``::

    cls_partition   PASS lock 3 of 3, design 14 of 14, bench 15 of 15 (48 cycles, 1000, 867)
    stevia_cls      PASS lock 3 of 3, design 14 of 14, bench 15 of 15
    stevia_cls_eco  PASS lock 2 of 2, design 14 of 14, bench 15 of 15

Each ended SIGNOFF PARTIAL (the other checks were not run) with exit 0.
The layouts of releases 1.0 and 1.1 do not read the bench, so no stage
input changed.

The grade's levels
------------------

``make TOP_RELEASE=2.0`` builds the grade. Its RTL is release 1.1's (``rtl/``
with the occupancy patch) in ``build/grade/src``, with any patch of the
grade's own from ``grade_1g2/`` applied after it; none was needed so far.
The levels have their own constraints (``constraints/*_1g2.*.sdc``), flow
settings (``flow/*_1g2/``), designs and sign-off configurations, and build
in ``build/cls_partition_1g2``, ``build/top_views_1g2`` and
``build/stevia_cls_1g2``. The stage scripts take the level's folder from
``FLOW_LEVEL`` and the module from ``FLOW_BLOCK``, so the modules keep
their names. The constraints are release 1.1's with the period at 833 ps;
the port budgets stay in picoseconds, and the partition's chain budget
keeps 215 ps inside each partition, so its ports see 590 ps outside (the
derivation is in the partition's port constraints).

First pass
----------

Both levels went from RTL to GDS with release 1.1's flow settings, on
commit c32cc31, with 4 to 6 threads, from 06:02 to 06:17 on 2026-12-25.
Slack is the flow's own, at SS with 5% OCV and 28 ps of setup
uncertainty, and hold at FF.

=========================== ================== ===================
figure                      partition          top
=========================== ================== ===================
cells after synthesis       7,027 (7,004 at    8,098 (8,029 own in
                            943 ps)            release 1.0)
setup at placement (ideal)  +56.9 ps           -25.8 ps (a scan
                                               hop to scan_out[5])
setup after the tree        +21.1 ps           +16.2 ps
setup at global route,      -57.5 / +28.3 ps   -22.6 / +31.6 ps
before and after repair
setup, hold, routed         +27.7, +10.1 ps    +30.2, -7.3 ps
                            (6_final)          (6_final)
after the ECO stage                            +30.2, +11.8 ps
                                               (7_eco)
router violations           0                  0
design area, utilization    7,090 um2, 55%     109,697 um2, 46%
clock arrival at SS         181.4 ps           306.4 ps (registers)
=========================== ================== ===================

The timing profile's misses at 833 ps (record r11) did not appear as such.
The partition's slot compare and macro address paths met after synthesis
at 833 ps, with no RTL change. At the top, the worst paths after the ECO
stage are the update engine's (``state[3]`` to ``source_table``, +30.2 ps),
and the occupancy logic, synthesized with the engine's next-state logic
rather than appended behind it, is no longer among them. The scan hops
across the die were the only failing group at placement; repair buffered
them after the tree.

Sign-off of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cls_partition_1g2.toml -j 8`` on that build, 06:20
to 06:29: 28 checks passed, ``record`` failed since ``runs/signoff.csv``
has no row for the new level yet; not applicable: frozen, antenna,
rebuilt, levels, faults::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed   (36 of the die's 143 windows)
    PASS  mutants      2 of 2 items passed   (survivor 17: moved_out stuck at 0)
    ERROR record       0 of 1 items passed
    figures: synth_cells=7019 die_area_um2=13400 power_mw=69.609 period_ns=0.833
             setup_slack_ns=0.035859 hold_slack_ns=0.010119
    SIGNOFF FAIL cls_partition_1g2 (not signed off): 28 passed; failed: record

Releases 1.1 and 1.0 still rebuild
----------------------------------

The stage scripts changed for the grade (the level's folder apart from the
module), so every stage of releases 1.0 and 1.1 is built again. In a fresh
clone of commit c32cc31 beside the project, with ``build/`` linked to an
empty folder, ``make TOP_RELEASE=1.1 THREADS=8 eco-layout finish`` built
the partition, release 1.0's top to ``7_eco``, the occupancy patch and
``8_occupancy`` from 06:31 to 06:36. The three DEFs equal record r10's::

    1b0019f5288a2bb1f77bacb7584a12d9  stevia_cls/8_occupancy.def
    f39f6783140b5bf368b7ecca270ca8c6  stevia_cls/7_eco.def
    6ccce4ecd2257200c327ea6ea36bf13e  cls_partition/6_final.def

Flat timing and the clock at the top
------------------------------------

``make TOP_RELEASE=2.0 top-flat-timing`` on the first pass (both levels'
final netlists, each partition copy with its own parasitics), 06:21 to
06:41, beside the partition's sign-off and the rebuild of release 1.1::

    flat: func SS setup 41.9 ps (TNS 0.0), hold 29.3 ps; between registers setup 41.9 ps, hold 29.3 ps
    flat: func FF setup 221.0 ps (TNS 0.0), hold 10.1 ps; between registers setup 364.2 ps, hold 10.1 ps
    flat: shift SS setup 6440.6 ps (TNS 0.0), hold 32.1 ps; between registers setup 9208.9 ps, hold 32.1 ps
    flat: shift FF setup 6521.6 ps (TNS 0.0), hold 11.8 ps; between registers setup 9538.3 ps, hold 11.8 ps
    flat: setup met at SS and hold at FF in 4 cases

The reset net, the design review's case S2, now has its own report in
the flat session. ``rst_n`` to ``u_result_format.res_valid`` meets by
+88.3 ps at SS: the port buffer and ten LVT ``BUFx6f`` repeaters carry it
across the die in 404 ps, where release 1.1's layout missed by 105 ps at
833 ps. The result register is clocked 100 ps before the flat session's
mean arrival, so no late clock was needed.

``make TOP_RELEASE=2.0 top-clock-report`` gives the insertion delay by the
flow's extraction (design review, case S4)::

    clock_report: 7_eco SS insertion 291.7 to 312.7 ps, mean 306.4 ps over 3438 registers
    clock_report: mean insertion 306.4 ps at SS is over the 300.0 ps target
    clock_report: 7_eco SS 49 result registers from -12.7 to -11.3 ps of the mean
    clock_report: 7_eco FF insertion 189.6 to 218.4 ps, mean 206.4 ps over 3438 registers

The mean at SS is 306.4 ps, against release 1.1's 303.9 ps by the same
extraction, so the grade misses the plan's 300 ps by about as much as
release 1.1 did. No new attempt was made, and the miss stays listed.

Sign-off of the top, first pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/stevia_cls_1g2.toml -j 10`` on the first pass's
``7_eco`` (commit c32cc31's chains), 06:37 to 08:05, beside the own checks
above, CI and two other layout runs: 28 checks passed, and the two that
failed need the grade's rows in ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed   (490 of the die's 2450 windows)
    FAIL  levels       0 of 1 items passed   (the partition's report says FAIL, for its record row)
    ERROR record       0 of 1 items passed
    figures: synth_cells=8090 die_area_um2=2.4415e+05 power_mw=562.24 period_ns=0.833
             setup_slack_ns=0.046391 hold_slack_ns=0.006439
    SIGNOFF FAIL stevia_cls_1g2 (not signed off): 28 passed; failed: levels, record

The static drop passed its 1.5% share, but only just: 1.48% on VDD and
1.43% on VSS (``ir/VDD.log``, ``ir/VSS.log``), against release 1.1's 1.30%
and 1.26%. The worst nodes are the partitions' own, on their centre lines
(``u_partition_6`` at 0.68966 V), as in release 1.1 (record r06), and
each partition now draws 99 mA instead of 87. The top's power rose from
497 to 562 mW.

Scan chains stitched by location
--------------------------------

At placement the first pass had one failing group, the scan hops
(``u_update_engine.table_mask[3][2]`` to ``scan_out[5]`` through 15
buffers across the die, -25.8 ps with ideal clocks), and release 1.1's
profile had found such hops 60 to 78 ps short after routing. The top's
chains are now stitched after the first global placement, from the
database's locations (``flow/stevia_cls_1g2/scan.tcl``). Release 1.x keeps
its own stitching.

The first version (commit 7ddac82) also led each chain into its partition
from a top flop beside the partition's ``scan_in`` pin, as the plan asks.
The first record run (commit 2058f87) then failed sign-off's ``equiv`` and
``rtl`` on exactly those eight pins::

    FAIL  equiv        5 of 6 items passed
            fail macros: 8 of 1648 macro inputs differ from the synthesised netlist: u_partition_7/scan_in[0], ...
    FAIL  rtl          5 of 6 items passed
            fail macros: 8 of 1648 macro inputs differ from the RTL: u_partition_7/scan_in[0], ...

Sign-off compares every input of a hardened block, scan inputs included,
and its ``[[inserted]]`` entry takes top ports only: a trial with
``u_partition_*/scan_in*`` added stopped with "matches no port of the final
netlist". So ``scan_in[k]`` keeps the RTL's wire into partition k (commit
f32e5f9), and the pending list carries the plan's entry from a flop as a
``tool:`` row. Chain k now runs from ``scan_in[k]`` into partition k, from
an exit flop beside the partition's ``scan_out`` pin through the top's
flops, and ends on a flop beside ``scan_out[k]``; the flops beside the
``scan_out`` pins are picked first, since that port's 425 ps budget is the
tightest. A first try of this order let chains 2 to 5 end 500 um from
their pins (-34.1 ps at placement), and the last flop now always ends the
chain (commit 06696a8). Hops of the first placement:

======= ============ ============= ============= ============= ==============
chain   top flops    ``scan_in``   out of the    to            longest hop
                     to the        partition     ``scan_out``  between flops
                     partition
======= ============ ============= ============= ============= ==============
0 to 2  430          137 to 252 um 12 to 56 um   108 to 227 um 74 to 389 um
3 to 5  430          356 to 472 um 28 to 56 um   56 to 92 um   470 to 501 um
6, 7    429          588, 704 um   45, 19 um     208, 54 um    620, 771 um
======= ============ ============= ============= ============= ==============

The hop from ``scan_in[k]`` into the partition is the RTL's wire, as in
release 1.1, and is timed like any input with its 150 ps budget; at
placement ``scan_in[7]`` to ``u_partition_7`` is the worst path of the top
at +32.6 ps with ideal clocks. The long hops between flops have a whole
cycle. Every chain is 2,594 or 2,595 flops long.

Setup repair at the clock stage then took 477 buffers out, half of them in
the scan enable tree, which left nets of 45 loads, against the top check's
fan-out limit of 24 (release 1.1's widest net had 20). The grade's clock
stage now holds the tree's 239 buffers through repair (commit 716fe98),
and ``top-check`` passes with at most 24 loads a net. The top check walks
chains with flops ahead of the partition too, and refuses a chain cut at
its partition (``top-test-checks``, at both releases).

The upper grid
--------------

The first sign-off read 1.48% of static drop on VDD, over the 1.4% at
which the plan strengthens the top's M8 and M9 grid before closure. M8 is
at its densest already (2 um straps, 1 um apart, the widest the deck
allows), so the grade's M9 straps of each supply stand every 8 um instead
of 10 (commit 64d1a36), a quarter more metal on M9 and more M8 to M9 via
arrays. A bump's 16 um pad still covers two M9 straps of its supply. The
feed points were written again (``make top-bumps``).

The top with both changes, in a development build at 8 threads (commit
64d1a36, 08:09 to 08:20)::

    7_eco: 0 router violations, 0 wiring faults
    7_eco: setup 90.1 ps (TNS 0.0) at SS, hold 9.0 ps at FF and 23.8 at SS; Design area 109782 um^2 46% utilization.
    7_eco: registers at 311.5 ps (SS), 8 macros at 159.2 to 195.1 ps, mean offset -131.7 ps
    7_eco shift: setup slack 6407.7 ps at SS, hold slack 9.0 ps at FF and 23.8 at SS

The scan enable tree's slew
---------------------------

The first record run's sign-off also failed ``electrical``: the return
gate's enable (``u_result_format.u_return_gate.u_cell/SE``) at 1.52 ns of
slew against 0.32 ns, driven from ``rebuffer57`` 470 um away. The clock
stage had held the scan enable tree against removal, and with it against
the later repairs. The ECO stage now releases the tree and repairs its
slew and load with every other net held (70 buffers on 64 of its nets,
commit 0631b6e); without the hold, the repair had also buffered 500 routed
nets over the partitions and taken 49 ps of setup. The first record run
was stopped at 09:28, once its top had failed these three checks; its
partition had passed (SIGNOFF PASS, 28 checks) and its own checks had
failed only ``handoff-pins``, which read release 1.1's hand-off abstract
from the build folder and now reads a committed copy
(``tests/reference/stevia_cls_1.1_pins.lef``, commit 864f376).

The first record run
--------------------

``make THREADS=8 SIGNOFF_JOBS=10 signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit 06696a8 beside the project, with ``build/`` linked to an
empty folder, from 09:35 on 2026-12-25. The build took 8 minutes, from RTL
to both levels' GDS and the hand-off. Its top equals the development
build's ``7_eco.def`` (MD5 9f6c9f1e...), and the routed picture in
``doc/images`` is of that file. Sign-off of the partition ran from 09:43
to 09:53 and the top's from 09:53, beside the own checks and a local CI
run::

    SIGNOFF PASS cls_partition_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: synth_cells=7019 die_area_um2=13400 power_mw=69.609 period_ns=0.833
             setup_slack_ns=0.035859 hold_slack_ns=0.010119 (ir_drop_pct=0.54)

The own checks, in the order they ran::

    check-floorplan passed     test-checks passed      test-place-checks passed
    test-late-checks passed    top-check passed        top-test-checks passed
    top-clock-report listed    top-flat-timing passed  scan-shift passed
    scan-test-checks passed    xcheck passed           xcheck-test-checks passed
    plan-compare passed        slvt-share passed       handoff-pins passed

From their logs::

    top_check: scan_en reaches 3455 scan enables, at most 24 loads a net
    clock_report: 7_eco SS insertion 297.2 to 312.2 ps, mean 307.3 ps over 3438 registers
    clock_report: 7_eco FF insertion 204.4 to 215.4 ps, mean 210.9 ps over 3438 registers
    flat: func SS setup 29.5 ps (TNS 0.0), hold 24.7 ps; between registers setup 29.5 ps, hold 24.7 ps
    flat: func FF setup 222.4 ps (TNS 0.0), hold 7.1 ps; between registers setup 371.3 ps, hold 7.1 ps
    flat: shift SS setup 6432.7 ps (TNS 0.0), hold 33.9 ps
    flat: shift FF setup 6533.8 ps (TNS 0.0), hold 13.1 ps
    scan_shift: all 4 chains passed (partition); all 8 chains passed (top), 256 bits each
    slvt_share: cls_partition_1g2: 989 SLVT of 9040 standard cells, 10.9%
    slvt_share: stevia_cls_1g2: 1825 SLVT of 13420 standard cells, 13.6%
    plan-compare: all 12 runs passed on release_1.1 and grade, no lookup result moved
    compare_pins: stevia_cls: 198 pins, 198 shapes and SIZE 698.814 BY 349.38 equal to tests/reference/stevia_cls_1.1_pins.lef

``rst_n`` to ``res_valid`` meets by +163.4 ps in the flat session at SS.
The flow's own extraction gives +24.0 ps of setup at SS and +7.1 ps of
hold at FF on ``7_eco``, and the clock report's only miss is the listed
insertion delay (307.3 ps against the plan's 300 ps).

The top's sign-off ran from 09:53. Every check passed but ``ir``::

    FAIL  ir           1 of 2 items passed, 4532 s
            fail drop/VDD: 1.5379 % (at most 1.5), 10.8 mV at u_partition_7 (642.06, 63.537)
            note: static, with ideal supplies: VDD at the 1112 points of power.sources; VSS at the 1000 points of power.sources

``ir/VSS.log`` gives 1.32%. Against the first pass, whose M9 straps stood
every 10 um, VSS fell from 1.43% and VDD rose from 1.48%, and the worst node
moved from ``u_partition_6`` (0.68966 V) to ``u_partition_7`` (0.68924 V),
the partition at the east end of the south row. So the denser M9 straps
did not cure the drop, which lies between M9 and the partitions' supply
nodes (record r06 found it in the M7 straps and the partitions' own M6
straps), and they moved VDD's straps against the M7 pairs and the east
edge. The top is not signed off on this run, and its rows in
``runs/signoff.csv`` came from it until the record run below.

The run ended at 11:23 with ``check-withdrawn`` passed last::

    SIGNOFF FAIL stevia_cls_1g2 (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults, record
    figures: synth_cells=8090 die_area_um2=2.4415e+05 power_mw=562.32 period_ns=0.833
             setup_slack_ns=0.04172 hold_slack_ns=0.006664 timed_endpoints=17114
    signoff: 17 passed, 1 failed and listed in signoff/pending, 1 failed; logs in build/checks_2.0/logs_record

Sign-off's clock arrival is 317.9 ps at SS and 220.3 ps at FF, port skew
7.7 ps; coverage 98.9% of lines and 96.9% of branches, mutants 28 of 30
and 20 of 20. ``runs/signoff.csv`` holds both levels' rows from this run.

The drop at the partitions' centre lines
----------------------------------------

Sign-off's ``ir`` check writes the current it draws at every node. It
models a hardened partition by its supply pins: each partition's current
(99.4 mA at 833 ps) enters at the middle node, on the partition's centre
line, of each of its 23 M6 pin stripes, 0.288 um wide, and it takes
0.38 ohm a square on M6 and 0.401 on M7 to M9. Summed over the wires in
``u_partition_7``'s window of the failing run, the loss is 0.50 mW in the
M6 pins, 0.42 mW in M8, 0.07 mW in M7 and 0.05 mW in M9, so the thin M6
pins and M8 carry nearly all of it, and M8 is at its densest already
(straps of 1 um or more stand 1.0 um apart, the technology LEF's spacing
for them).

The drop grows from west to east because the partitions' centre lines fall
ever farther from a VDD bump column (x = 22 + 40i um): ``u_partition_7``'s
centre line (x = 642.06 um) lies halfway between the columns at 622 and
662 um, while a VSS column (42 + 40i) stands on it. In each M6 stripe the
current walks along the pin from the centre line to the nearest VDD M7
strap's vias. With the M7 straps of each VDD/VSS pair 0.72 um apart, that
was 0.6 um of 0.29 um M6, and about 3 mV of VDD's 10.8 mV fell there.

The grade's pairs now stand 80 nm apart (commit c8c7e03), just over the
72 nm that the technology LEF asks between wide M7 shapes, so both straps
of a pair lie 0.32 um nearer the pair's middle and a partition's centre
line. Nothing else in the grid moved, and the feed points are the same.
``signoff run signoff/stevia_cls_1g2.toml --only power,ir`` on a
development build of that commit read 1.22% (8.56 mV) on VDD; the machine
stopped before its VSS result was read, so the record run below is the
first whole reading of the change. The ECO stage of that build met setup
by +63.3 ps at SS and hold by +5.1 ps at FF.

Port registers at the result pins
---------------------------------

The first record run of commit c8c7e03 (12:53 on 2026-12-25) stopped at
its top check::

    CHECK FAILED: res_valid is registered 31.6 um from its pin

The floorplan holds port registers in one region for each group of
neighbouring pins, as wide as the group's pins and half a strip either side
and a 10 um strip deep. With 16 pins a group's far corner lies 31.6 um from
its first pin, past the top check's 30 um, and the placement of the new
grid put ``res_valid``'s register there. Groups are now 12 pins (commit
79c2c0b), whose far corner lies about 28 um away, and the port registers
then lie at most 17.8 um from their pins. The nearer request registers
took up to six hold buffers on their inputs at FF, which the check's
search for a port register (at most six gates deep) had counted as gates;
it now follows buffers without counting them. ``top-test-checks`` gained
two refused inputs: ``res_valid``'s pin moved 80 um west ("res_valid is
registered 88.1 um from its pin") and ``req_valid`` cut from its input
buffer ("req_valid reaches no register"). That run was stopped at 13:04,
after its partition had passed (SIGNOFF PASS, 28 checks).

A development build of commit 79c2c0b::

    7_eco: 0 router violations, 0 wiring faults
    7_eco: setup 7.2 ps (TNS 0.0) at SS, hold 5.8 ps at FF and 31.6 at SS
    7_eco: registers at 313.7 ps (SS), 8 macros at 166.2 to 210.6 ps, mean offset -119.7 ps
    7_eco shift: setup slack 6122.9 ps at SS, hold slack 5.8 ps at FF and 31.6 at SS

The worst setup path runs inside the update engine, from
``u_config_queue.read_pointer[2]`` to ``u_update_engine.result_loc[2]``,
through 19 cells with its launch clock 46 ps later than its capture
clock; it is met, and no new attempt was made on it.


The record run
--------------

``make THREADS=8 SIGNOFF_JOBS=10 signoff SIGNOFF_ARGS=--record`` in a fresh
clone of commit 79c2c0b beside the project, with ``build/`` linked to an
empty folder, from 13:13 to 14:25 on 2026-12-25. The build took 5 minutes,
and its partition and top equal the development build's (``6_final.def``
MD5 556f531b..., ``7_eco.def`` c63a4028...); the routed picture in
``doc/images`` is of that ``7_eco.def``. Sign-off of the partition ran
from 13:19 to 13:24 and the top's from 13:24 to 14:25, beside the own
checks and a local CI run (20 steps passed, 13:27 to 13:42)::

    SIGNOFF PASS cls_partition_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stevia_cls_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 18 passed, 1 failed and listed in signoff/pending, 0 failed; logs in build/checks_2.0/logs_record

The partition's layout and figures are the first record run's. From the
top's report::

    PASS  slack        36 of 36 items passed
            setup/func/SS: 0.021755 ns, u_config_queue.read_pointer[2]$_DFFE_PP_/QN to u_update_engine.result_loc[8]$_DFFE_PP_/D
    PASS  ir           2 of 2 items passed, 3088 s
            drop/VDD: 1.2236 % (at most 1.5), 8.56 mV at u_partition_7 (642.06, 63.537)
            drop/VSS: 1.1146 % (at most 1.5), 7.8 mV at u_partition_1 (173.772, 63.153)
    PASS  clocks       10 of 10 items passed
            port_skew/func/SS/clk: 0.013585 ns (at most 0.04165); 0 of 187 port registers over
    PASS  drc          3 of 3 items passed   (490 of the die's 2450 windows)
    figures: synth_cells=8090 die_area_um2=2.4415e+05 power_mw=562.37 period_ns=0.833
             setup_slack_ns=0.021755 hold_slack_ns=0.006035 timed_endpoints=17114

The drop fell from 1.54% to 1.22% on VDD and from 1.32% to 1.11% on VSS,
below the plan's 1.4% as well as the top's 1.5% share. Sign-off's clock
arrival is 320.9 ps at SS and 219.9 ps at FF, coverage 98.9% of lines and
96.9% of branches, and mutants 28 of 30 and 20 of 20 (the same two
survivors as before). The own checks, from their logs::

    top_check: port registers at most 17.8 um from their pins
    clock_report: 7_eco SS insertion 297.7 to 320.3 ps, mean 313.7 ps over 3438 registers
    clock_report: 7_eco SS 49 result registers from -12.6 to -10.0 ps of the mean
    clock_report: 7_eco FF insertion 202.6 to 221.3 ps, mean 213.5 ps over 3438 registers
    flat: func SS setup 8.9 ps (TNS 0.0), hold 31.5 ps; between registers setup 8.9 ps, hold 31.5 ps
    flat: func FF setup 189.9 ps (TNS 0.0), hold 5.7 ps; between registers setup 366.8 ps, hold 5.7 ps
    flat: shift SS setup 6457.0 ps (TNS 0.0), hold 39.1 ps
    flat: shift FF setup 6570.0 ps (TNS 0.0), hold 14.1 ps
    scan_shift: all 4 chains passed (partition); all 8 chains passed (top), 256 bits each
    slvt_share: cls_partition_1g2: 989 SLVT of 9040 standard cells, 10.9%
    slvt_share: stevia_cls_1g2: 898 SLVT of 13086 standard cells, 6.9%
    plan-compare: all 12 runs passed on release_1.1 and grade, no lookup result moved
    check_withdrawn: 776 files read, none names: fakeram_256x128

``rst_n`` to ``res_valid`` meets by +125.2 ps in the flat session at SS.
The flow's own extraction gives +7.2 ps of setup at SS and +5.8 ps of hold
at FF on ``7_eco``, against sign-off's +21.8 ps and +6.0 ps. The clock
report's only miss is the listed insertion delay, now 313.7 ps against the
plan's 300 ps. ``runs/signoff.csv`` holds both levels' rows from this run.

The release runs
----------------

On the record run's build, in the same clone of commit 79c2c0b, the top's
``signoff run signoff/stevia_cls_1g2.toml -j 10 --release`` ran alone on
the machine from 14:35 to 15:43::

    PASS  ir           2 of 2 items passed, 3747 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stevia_cls_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its figures equal the record run's (the ``record`` check compares all 17
with ``runs/signoff.csv``): the same drop, clock arrivals, coverage and
mutants. It did not open this session, which had built and signed off
the record run before it, but it ran with nothing else on the machine.

Then the partition's ``signoff run signoff/cls_partition_1g2.toml -j 10
--release`` from 15:58 to 16:05::

    SIGNOFF PASS cls_partition_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

and ``make THREADS=8 check-withdrawn`` at 16:08, which rebuilt nothing::

    check-withdrawn: refused 9 bad files, a missing file and an empty folder
    check_withdrawn: 776 files read, none names: fakeram_256x128

Release 2.0 thus passes the release bars at both levels. What stays open:
the top's insertion delay (313.7 ps at SS by the flow, 320.9 ps by
sign-off, against the plan's 300 ps), listed; the plan's scan entry into
each partition from a top flop, listed as a ``tool:`` row; and a top setup
margin of +7.2 ps by the flow's extraction, met but a third of the first
record run's.
