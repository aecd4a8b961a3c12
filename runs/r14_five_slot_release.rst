Release 3.0: die-area goals, hold reading, hand-off and release bars
====================================================================

Release 3.0, the five-slot derivative at ``cls_partition_5slot`` and
``stevia_cls_5slot``, came to this record with its RTL frozen as of commit
b04d123 and two whole runs with SIGNOFF PASS at both levels (record r13).
This record takes its die-area goals into the limits, reads what the first
full pass left, adds the hand-off checks of its own pins, and follows the
record run and the release bars. No RTL, flow or constraint file changed:
``git diff 813cfd2`` over ``rtl``, ``tb``, ``five_slot``, ``flow``,
``constraints`` and ``designs`` is empty at the release commit.

Die-area goals
--------------

The locked limits of both levels now end with a goal on ``die_area_um2``
(commit 18a046b): at most 16,488 um2 for the partition and 261,200 um2 for
the top's bounding box. On the layouts of commit 370a218 (record r13's
second whole run, the same DEFs by MD5 as the first pass), from 22:03
to 22:12 on 2026-12-25::

    signoff run signoff/cls_partition_5slot.toml --only lock,placement,goals
    PASS  goals        1 of 1 items passed
            pass die_area_um2: 16486 (at most 16488)

    signoff run signoff/stevia_cls_5slot.toml --only lock,placement,bench,goals
    PASS  goals        5 of 5 items passed
            pass die_area_um2: 2.6112e+05 (at most 2.612e+05)

The top's first try left ``bench`` out, and its four bench goals then
failed as unmeasured; with ``bench`` in, all five goals passed (latency 48,
1,000 and 871 lookups per 1,000 cycles, 10,240 rules). The top's box is
722.79 x 361.26 um, 261,115 um2, so both goals hold with 2 and 85 um2 to
spare.

Hold at FF
----------

Hold met with +6.0 ps in the partition and +4.0 ps at the top in record
r13, after the 8 ps hold uncertainty. ``make hold-paths TOP_RELEASE=3.0``
(``scripts/hold_paths.py``) reads sign-off's ``timing/func/FF/hold.rpt``
of each level and the flat timing's FF report, and gives each path's clock
arrival at the launching and the capturing pin, their difference (skew),
the reconvergence credit (CRPR), the data delay from the launching clock
pin, the flow's hold buffers on the path with their delay, the hold time
and the slack, all in ps. The tables are from the record run's build
(below).

Partition, sign-off at FF::

    ==================== ==================== ========== =========== ===== ==== ==== ========= ========= ======= =====
    start                end                  launch clk capture clk skew  CRPR data hold bufs hold time uncert. slack
    ==================== ==================== ========== =========== ===== ==== ==== ========= ========= ======= =====
    dn_word[169]$_DFF_P_ dn_word[186]$_DFF_P_ 115.8      134.7       +18.9 14.9 25.1 0 (0.0)   7.1       8.0     +6.0
    dn_word[181]$_DFF_P_ dn_word[175]$_DFF_P_ 115.8      134.4       +18.6 14.9 24.9 0 (0.0)   7.1       8.0     +6.0
    dn_word[187]$_DFF_P_ dn_word[172]$_DFF_P_ 116.6      134.7       +18.1 17.8 22.5 0 (0.0)   7.1       8.0     +7.1
    dn_word[96]$_DFF_P_  dn_word[87]$_DFF_P_  116.7      134.9       +18.2 14.9 24.8 0 (0.0)   5.8       8.0     +7.8
    dn_word[183]$_DFF_P_ dn_word[169]$_DFF_P_ 116.2      133.7       +17.5 14.9 25.4 0 (0.0)   7.0       8.0     +7.9
    ==================== ==================== ========== =========== ===== ==== ==== ========= ========= ======= =====

All five are scan-chain neighbours: a ``dn_word`` register's QN drives the
next register's SI with no cell between them. The capturing register sits
on the next leaf of the same gated branch (``u_gate_p5``), about 18 ps
later, and the reconvergence credit gives back 15 to 18 ps of it, so about
4 ps of skew, 7 ps of hold time and the 8 ps uncertainty stand against 22
to 25 ps of clock-to-output. The flow repairs hold to a 5 ps margin over
the uncertainty, so paths at +6 to +8 ps get no buffer. Nothing here shows
a cause beyond that margin, and no change was made.

Top, sign-off at FF, with the partitions as their timing views::

    ===================================== ===================================== ========== =========== ===== ==== ==== ========= ========= ======= =====
    start                                 end                                   launch clk capture clk skew  CRPR data hold bufs hold time uncert. slack
    ===================================== ===================================== ========== =========== ===== ==== ==== ========= ========= ======= =====
    u_slot_launch.launch_data[74]$_DFF_P_ u_partition_0                         203.7      154.1       -49.6 -0.0 84.6 2 (30.2)  122.1     8.0     +4.0
    u_slot_launch.launch_data[89]$_DFF_P_ u_partition_0                         202.1      154.1       -48.0 -0.0 86.9 3 (41.5)  122.7     8.0     +4.2
    u_slot_launch.launch_data[76]$_DFF_P_ u_partition_0                         203.4      154.1       -49.3 -0.0 86.9 3 (41.4)  123.1     8.0     +5.0
    u_result_format.tail_data[61]$_DFF_P_ u_result_format.tail_data[44]$_DFF_P_ 195.6      223.4       +27.8 24.5 24.2 0 (0.0)   3.1       8.0     +9.9
    u_result_format.tail_data[56]$_DFF_P_ u_result_format.tail_data[46]$_DFF_P_ 195.3      223.8       +28.5 24.5 28.4 0 (0.0)   5.1       8.0     +11.4
    ===================================== ===================================== ========== =========== ===== ==== ==== ========= ========= ======= =====

The three worst run from the slot launch registers into ``u_partition_0``'s
``up_data`` pins. The capturing side is the view's hold arc at the
partition's clock pin (154.1 ps, at the end of the trunk): 122 to 123 ps,
the partition's own clock latency (122.3 ps mean at FF, from its views
session) less its short inside path to the first register. The launch
registers are clocked at 202 to 204 ps, 72 to 74 ps before the partition's
mean arrival of 276.4 ps, so the top's hold repair put two or three buffers
(30 to 42 ps) on each path. The other two are neighbours in the result
formatter's scan chain, like the partition's.

Flat timing at FF, both netlists with their own extraction::

    ===================================== ================================== ========== =========== ===== ==== ===== ========= ========= ======= =====
    start                                 end                                launch clk capture clk skew  CRPR data  hold bufs hold time uncert. slack
    ===================================== ================================== ========== =========== ===== ==== ===== ========= ========= ======= =====
    u_slot_launch.launch_data[89]$_DFF_P_ u_partition_0/p1_word[154]$_DFF_P_ 196.2      280.8       +84.6 -0.0 101.5 3 (41.9)  3.6       8.0     +5.2
    u_partition_0/dn_word[181]$_DFF_P_    u_partition_0/dn_word[175]$_DFF_P_ 245.0      280.5       +35.5 31.7 24.9  0 (0.0)   7.2       8.0     +6.0
    u_partition_3/dn_word[181]$_DFF_P_    u_partition_3/dn_word[175]$_DFF_P_ 250.4      287.1       +36.7 32.9 25.0  0 (0.0)   7.2       8.0     +6.0
    u_partition_4/dn_word[181]$_DFF_P_    u_partition_4/dn_word[175]$_DFF_P_ 250.3      287.0       +36.7 32.9 25.0  0 (0.0)   7.2       8.0     +6.0
    u_partition_5/dn_word[181]$_DFF_P_    u_partition_5/dn_word[175]$_DFF_P_ 234.4      268.7       +34.3 30.5 25.0  0 (0.0)   7.2       8.0     +6.0
    ===================================== ================================== ========== =========== ===== ==== ===== ========= ========= ======= =====

The flat session finds the same boundary path worst, at +5.2 ps, into the
register ``u_partition_0/p1_word[154]`` behind the partition's input
buffer, then the partitions' scan neighbours at +6.0 ps.

Whether the top's boundary paths depend on the partition's ``up_*``
minimum: the partition's constraints take data on ``up_*`` as steady for
at least 35 ps after its mean clock arrival, which a partition's ``dn_*``
register honours (about 48 ps as routed). The top's slot launch registers
do not: in the flat session the data of ``launch_data[89]`` reaches the
partition's pin at about 284 ps, 8 ps after the partition's mean arrival of
276.4 ps, even with its three hold buffers. The top's result does not rest
on the budget, though. Sign-off at the top reads each partition through a
timing view written from its routed netlist and extraction, one corner a
session, whose hold arcs hold the inside path itself; and the flat session,
which reads no budget at all, gives +5.2 ps on the same path. So the margin
inside ``u_partition_0`` on these paths is the flat figure, not the
partition's own sign-off figure, which assumed the 35 ps. This is listed as
a weakness of the budget: the partition's figure for ``up_*`` hold holds
only for the chain links between partitions, and flat timing stands for the
top's launch registers. No change was made, since the path meets by both
readings and the plan asks for no larger margin.

North band
----------

The north row of partitions ends at y = 305.64 um, so a band of 55.62 um
runs above it across the L's west arm, x 0 to 361.37 um: 20,099 um2, 10% of
the L's 195,832 um2 and 7.7% of the box. Counted on the top's ``7_eco``
DEF, it holds 1,756 tap cells and filler and no other cell. The mission's
2:1 box and the 12 um channels fix it. The integration notes (Five-slot
derivative, Outline, notch and north band) say so.

Insertion delay and scan entry
------------------------------

The insertion delay stays listed, as the plan asks (321.2 ps at SS by
sign-off against the plan's 300 ps); no attempt was made. The scan entry's
``tool:`` row stays. It was tried a fourth time with sign-off 1.6d at 22:15
on the layouts of commit 370a218, with ``u_partition_*/scan_in*`` added to
the ``[[inserted]]`` ports in a copy of the top's configuration outside the
repository (``--only equiv,rtl``), and stopped both checks with the same
message::

    error run: [[inserted]] ports: u_partition_*/scan_in* matches no port of the final netlist

Hand-off views and pins
-----------------------

``make handoff TOP_RELEASE=3.0`` already wrote GDS, abstract, Liberty at
SS, TT and FF, netlist, SPEF and SDC of both levels under
``build/handoff_3.0``. It now says per view what it wrote, with its size
and source, and an empty view stops it like a missing one (commit
086e8f0); ``make test-handoff-checks`` shows the check refusing an empty
and an absent file.

The top abstract of release 3.0 is held to the integration notes' pin map
pin by pin. ``make handoff-pin-reference TOP_RELEASE=3.0`` writes the map's
pins, shape by shape and supplies included, as an abstract without
obstructions (``tests/reference/stevia_cls_3.0_pins.lef``), with the map's
own generator from the same DEF, and ``make handoff-pins
TOP_RELEASE=3.0``, now one of the release's own checks, compares the
hand-off abstract with it. On the hand-off of commit 370a218's build::

    compare_pins: build/handoff_3.0/pin_cases/req_valid_moved.lef differs from tests/reference/stevia_cls_3.0_pins.lef in 1 item:
      pin req_valid on M4: RECT 0 80.352 0.084 80.376, reference RECT 0 79.392 0.084 79.416
    compare_pins: build/handoff_3.0/pin_cases/res_valid_missing.lef differs from tests/reference/stevia_cls_3.0_pins.lef in 1 item:
      pin res_valid is missing
    compare_pins: stevia_cls: 200 pins, 374 shapes and SIZE 722.79 BY 361.26 equal to tests/reference/stevia_cls_3.0_pins.lef

Release 2.0's ``handoff-pins``, which gained the missing-pin case, still
passes on record r12's hand-off (198 pins and 198 shapes equal to release
1.1's, supplies by layer).

Record run
----------

``make THREADS=8 SIGNOFF_JOBS=10 signoff-5slot SIGNOFF_ARGS=--record`` ran
twice on a clean checkout of the release commit 086e8f0, each time in a
new build folder. The first, from 22:12:02 to 23:02:31 on 2026-12-25,
passed with the lines below; the top's release run that followed it was
cut off at about 23:10 when the machine shut down, and that build folder
was lost with it. The second, on whose build the release bars below ran,
ran on the same checkout in a new session, from 23:13:47 on 2026-12-25 to
00:48:29 on 2026-12-26. Its build took to 23:21:48; the partition's
sign-off ran from 23:21:48 to 23:34:01 beside the own checks, and the
top's from 23:34:01 to 00:48:04 (the first run's took 7 and 39 minutes).
Both built the layouts of record r13 again:
``cls_partition_5slot/6_final.def`` (23f4a03d...) and
``stevia_cls_5slot/7_eco.def`` (bc0b62ea...) have the MD5s of commit
370a218's build. The GDS files differ in their bytes only. The last lines,
the same in both runs::

    signoff: cls_partition_5slot    passed          SIGNOFF PASS cls_partition_5slot: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: stevia_cls_5slot       passed          SIGNOFF PASS stevia_cls_5slot: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: check-withdrawn        passed
    signoff: 18 passed, 1 failed and listed in signoff/pending, 0 failed; logs in build/checks_3.0/logs_record

The listed miss is ``top-clock-report``'s insertion delay. ``goals`` passed
at both levels with the die areas (16,486 and 261,115 um2). ``--record``
wrote ``runs/signoff.csv`` equal to the committed rows of record r13, so
the file did not change. ``handoff-pins`` passed as an own check of the
release for the first time (200 pins, 374 shapes).

=================================== ================ =================== ===========================
figure                              limit            cls_partition_5slot stevia_cls_5slot
=================================== ================ =================== ===========================
sign-off                            SIGNOFF PASS     PASS, 28 checks     PASS, 29 checks
die area                            16,488; 261,200  16,486 um2          261,115 um2 (box)
cells after synthesis               17,000; 16,400   8,238 (8,248)       8,259 (8,267)
setup at SS, sign-off               0 ps or more     +43.3 ps            +96.3 ps
hold at FF, sign-off                0 ps or more     +6.0 ps             +4.0 ps
flat, func                          0 ps or more                         SS setup +84.0 ps, FF hold +5.2 ps
flat, shift                         met                                  SS setup +6,350.9 ps, FF hold +14.3 ps
static IR drop, VDD and VSS         1.0%; 1.5%       0.40%, 0.36%        0.98%, 1.15%
power, workload at TT               given            76.3 mW             615.1 mW
insertion delay, SS and FF          300 ps (plan)                        321.2 and 217.7 ps (314.0 and 211.6 by the flow), listed
SLVT share                          at most 25%      8.3% of 10,809      9.4% of 14,255
lookups                             48 (59); 750     48, 1,000, 871      48, 1,000, 871
rules stored and found              10,240           10,240              10,240
coverage, lines and branches        90%              100%, 100%          98.9%, 96.9%
mutants, all and control            85%; 70%         29/30, 20/20        28/30 (1 set aside), 20/20
DRC, LVS                            clean            passed              passed
=================================== ================ =================== ===========================

Cells after synthesis are sign-off's count of standard cells, and in
brackets the synthesis report's, which adds the partition's 10 macros and
the top's 8 partitions. Sign-off's insertion delays are its ``clocks`` check's mean arrivals at
the 187 port registers (0.3212 ns at SS, 0.2177 ns at FF); the flow's are
the clock report's means over 3,444 registers. Scan shift flushed all
eight chains (2,867 and 2,866 flops), and ``check-withdrawn`` read 832
files with no mention of ``fakeram_256x128``. CI (``make ci``) passed all
23 steps on a clean checkout of commit 086e8f0 with an empty HOME from
22:30:37 to 22:46:34, beside the first run. Every figure in the table is
the same in both runs.

Release runs
------------

The release bars ran on the second record run's build, in the checkout of
commit 086e8f0, one at a time and with nothing else on the machine. The
top's was not the first run of its session, as the plan asks: the first
try (23:03:03, after the first record run) was cut off when the machine
shut down, and nothing of it was read, so this session had to build and
record again before it.

``signoff run signoff/stevia_cls_5slot.toml -j 10 --release --out
build/signoff_release/stevia_cls_5slot`` ran from 00:48:59 to 02:21:35
on 2026-12-26 (DRC took the last 15 minutes, on 541 of the die's 2,701
windows)::

    PASS  drc          3 of 3 items passed, 5553 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS stevia_cls_5slot: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff run signoff/cls_partition_5slot.toml -j 10 --release --out
build/signoff_release/cls_partition_5slot`` ran from 02:22:00 to
02:34:14 (DRC on 36 of 180 windows)::

    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cls_partition_5slot: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of both release runs equals the record run's (the table
above) but the RTL simulation's run time; ``record`` held the 18 figures
of each level to ``runs/signoff.csv``. The mutant survivors left are
survivors 4 and 23 at the top (a constant bit in the source
length compare of ``u_partition_1``'s slot 0, and ``moved_out``'s
``KIND_MOVE`` term), survivor 16 in the partition (``moved_out`` stuck at
0 in ``token_hit``), within the bars of 85% and 70%.

``make THREADS=8 check-withdrawn TOP_RELEASE=3.0`` ran after them, from
02:34:23 to 02:34:48, and passed: it refused its bad cases, a missing file
and an empty folder, and read 832 files of the build, the record run's
sign-off folders, the own checks and the hand-off with no mention of
``fakeram_256x128``. The release runs' own folders are not among those it
reads; ``scripts/check_withdrawn.sh`` run by hand on
``build/signoff_release`` read 660 more files with none.

Release 3.0 is released from commit 086e8f0 with these runs. Later commits
change only records, notes and ``signoff/pending``'s wording. CI passed all
23 steps on a clean checkout of commit 6afd8b2, which records these runs,
with an empty HOME from 02:42:37 to 03:06:34: 24 minutes, over the aim of
about 20, of which the five-slot top's function step took 17 (1,039 s).

Scan entry, fifth trial
-----------------------

After the release runs, at 02:35 to 02:42, the scan entry was tried a
fifth time with sign-off 1.6d on the release build, by ``--only
equiv,rtl`` runs with copies of the top's configuration outside the
repository, each with its own ``--out``:

- ``u_partition_*/scan_in*`` added to ``[[inserted]]`` ``ports``, as in
  the earlier trials: the same message, ``[[inserted]] ports:
  u_partition_*/scan_in* matches no port of the final netlist``.
- ``"u_partition_*/scan_in*" = 0`` added to ``[[inserted]]`` ``hold``,
  whose entries may name an instance's pin: equiv and rtl passed on the
  release layout (6 and 6 items, "compared only with scan_en = 0,
  u_partition_*/scan_in* = 0").
- The same ``hold`` configuration on a scratch copy of the top's DEF (``-D
  stage=try_rewire``, deleted afterwards) in which ``u_partition_1``'s
  ``scan_in[0]`` was moved from its scan-in buffer to the QN of the top
  scan flop ``u_slot_launch.launch_tag[7]``, as the plan's entry would:
  equiv and rtl passed.
- The release configuration on that scratch DEF: both failed, "1 of 1656
  macro inputs differ from the synthesised netlist:
  u_partition_1/scan_in[0]", so the rewiring is seen and the ``hold``
  entry is what accepts it.

So sign-off can serve the plan's scan entry through ``[[inserted]]
hold`` on the partitions' scan inputs, which the functional comparison
may take as 0 since each partition shifts only with ``scan_en`` high. The
row in ``signoff/pending`` therefore no longer starts with ``tool:``: the
scan entry stays open as unbuilt work, since releases 2.0 and 3.0 are
frozen with ``scan_in[k]``'s wire from the west edge, and building it
means a new top layout and a new record and release run. A scratch DEF is
no proof for a real stitch: the trial shows what the configuration
accepts, not a layout.

Earlier releases
----------------

Since commit 813cfd2, from which releases 2.0 and 1.1 rebuilt equal to
their records (record r13), no flow, constraint, RTL, bench or design file
changed; the changes are to the hand-off and test targets, two report
scripts and release 3.0's limits. The layouts of releases 1.0 to 2.0 are
therefore unchanged, and ``make signoff``, ``signoff-1.1`` and
``signoff-1.0`` were not touched.
