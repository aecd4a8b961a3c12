Release 1.1 from a clean checkout
=================================

Release 1.0 was reproduced from a clean checkout earlier (record r07), and
that reproduction showed four faults in the build. They are fixed here, at
their causes, and release 1.1 (the occupancy ECO of record r09) is then
built and signed off from a clean checkout in one ``make signoff``, with
the release bars run on the same build.

The build faults
----------------

**make signoff stopped at the first failing check.** In the reproduction it
exited at ``top-clock-report``, the listed insertion miss, so flat timing,
the scan flush, the four-state run, the 256x128 comparison and the
withdrawn-macro check never ran. ``make signoff`` is now a script
(``scripts/signoff_all.sh``) that runs the build, both sign-off levels and
every own check whatever failed before, and ends with one line a step. A
failed step is "listed" when ``signoff/pending`` has its row and its log
shows that miss and no other. Only ``top-clock-report`` has such a row
(``top_insertion_delay``), and it counts as listed only when the report's
one failure is the mean insertion at SS. ``make signoff`` exits 1 when a
step failed that is not listed, and 0 when every failure is listed. The
sign-off levels run one after the other, beside the own checks, once the
build is whole; the withdrawn-macro check reads sign-off's output, so it
runs last. ``make signoff SIGNOFF_CONFIGS=`` (no sign-off level) on the
clean build of commit e4b97cb described below, from 21:59 to 22:19, went on
past the listed miss and ended::

    signoff: top-clock-report       failed, listed  listed in signoff/pending as top_insertion_delay
    signoff: check-withdrawn        FAILED          see build/checks_1.1/logs/check-withdrawn.log
    signoff: 14 passed, 1 failed and listed in signoff/pending, 1 failed; logs in build/checks_1.1/logs
    make: *** [mk/signoff.mk:18: signoff] Error 1

``check-withdrawn`` failed there because the two sign-off folders it must
read did not exist.

**A stage's inputs depended on the path by which make reached it.** The
top's clock, route, finish and ECO stamps added the partition's views to
their inputs by target-specific ``+=``. Make passes a target's own value of
a variable to everything the target depends on, so each later stamp's
additions reached the earlier stamps too. With the Makefile of commit
44939c1 in an empty build folder, ``make -n`` gives the clock stamp these
inputs, counting the views' LEF:

=================================== ============================
goal                                ``cls_partition.lef`` listed
=================================== ============================
``build/stevia_cls/3_clock.odb``    once
``top-test-checks``                 once
``build/stevia_cls/7_eco.odb``      four times
=================================== ============================

A stamp written on one path therefore changed on the other, and the stage
was built again. This happened in the release build itself. After the
release run (06:19 to 08:18), the own checks were run again, and
``top-test-checks`` rewrote ``clock.stamp`` at 08:42:47 and rebuilt
``3_clock`` at 08:43:09. The stamp in that build is the one computed on
``top-test-checks``' path (``9cf8f95b...``); on ``7_eco``'s path the same
files give ``166b8db5...``.

This is the fault that the first ``make eco-layout`` of record r09 ran
into. That build folder was a copy of the release build, and at the time
the ECO's targets went through ``7_eco.odb``. The log shows no changed
stamp for synthesis, the floorplan or placement, so those three were run
again on file dates, most likely because the copy had not kept them; the
first stamp that changed was ``clock.stamp``, which is this fault. The
dates are no longer there to confirm the first part.

Each level's extra stage inputs are now a variable of the level
(``STAGE_INPUTS_stevia_cls``), and no stamp is set on a target. The top's
synthesis arguments became a plain variable too, and its stamp now hashes
the partition's slow view, which synthesis reads. The ECO's targets depend
on release 1.0's ``7_eco`` again, so ``make eco-gds`` builds from a clean
checkout by itself.

**The ECO stage read sign-off's parasitics by file date.** ``eco.stamp``
listed ``build/signoff/stevia_cls/parasitics/*.spef``, and the stage read
sign-off's extraction and hold reports from ``build/signoff/stevia_cls_slack``
when they were newer than the layout. After the release run had written
sign-off's parasitics, ``eco.stamp`` changed (08:43:34) and ``7_eco`` was
built again (08:44:14). The stage now reads only its source stage's own
extraction (``6_final.spef``), and the hold-report edits are gone. In the
clean release run the sign-off folder did not exist when ``7_eco`` was
built, so the stage had read ``6_final.spef`` and found no hold pins, and
the fix leaves that build unchanged. A clean build of commit e4b97cb
(21:44 to 21:56 on 2026-12-24, ``make signoff-build``) gave a ``7_eco.def``
identical to the release build's byte for byte, and an ``8_occupancy.def``
whose components and nets equal record r09's. The ``7_eco`` rebuilt at 08:44
is that same file, so records r08 and r09 read the layout that record r07
signed off.

**The scan flush and the four-state run read the top's 6_final netlist**,
the last of ``[2-6]_*.v``, while sign-off judged ``7_eco``. Every own check
now reads its level's last stage: ``FINAL_STAGE`` (``6_final``) for the
partition, and ``7_eco`` or ``8_occupancy`` for the top by release
(``TOP_RELEASE``, 1.1 by default). The scan flush, the four-state run, the
top check, the clock report and flat timing read them, and the 256x128
comparison and the four-state run on RTL use the patched RTL and bench for
release 1.1. Each release keeps its checks under ``build/checks_RELEASE``
and its hand-off under ``build/handoff_RELEASE``. For example::

    scan: cls_partition from build/cls_partition/6_final.v
    scan: stevia_cls from build/stevia_cls/8_occupancy.v
    xcheck: stevia_cls.v from build/stevia_cls_eco/synth.v
    xcheck: stevia_cls.v from build/stevia_cls/8_occupancy.v

Flat timing now also fails on a setup miss at SS or a hold miss at FF
(``scripts/flat_verdict.sh``), and ``make top-test-checks`` shows it
refusing both and an unparsed line.

Mutant survivors of the second draw
-----------------------------------

The second draw of record r09 (``--seed 2``) left two survivors in the
prefix-length compare and three in control logic. A new bench run,
``prefix_compare`` (``eco/occupancy/tb_tables_lengths.patch``, on the line
of ``prefix_lengths``), opens tables 0 to 3 with source lengths 28, 24, 20
and 8 and table 2 with a destination length of 14. Slot 2 of two full
buckets in table 3 holds rules of source length 10 and 14, and each probe
differs from its rule in source bit 18 alone, so it must hit the first and
miss the second. Table 2 holds a rule with destination bit 18 set and one
with it clear. The first bucket then overflows, and the split moves its
rules to table 4 past table 0. Both prefix faults sit in the compare for
bit index 13, which masks address bit 18.

======== ========================================================== ============================================================
survivor fault                                                      result on a copy of the patched RTL with the fault
======== ========================================================== ============================================================
29       ``u_partition_3.read_data[276]`` inverted (slot 2's source  ``MISMATCH cycle 5982: lookup 92ba ...: hit 0 priority 0 at
         length, bit 2) in ``bit_index < length``                   0/0/0, expected hit 1 priority 120 at 3/58/2``
30       bit 1 of the constant inverted in ``bit_index < length``,  ``MISMATCH cycle 4190: lookup 8cff ...: hit 1 priority 12 at
         ``u_partition_2.destination_prefix``                       2/18/0, expected hit 1 priority 12 at 2/16/0``
103      ``u_partition_0.own_dest`` stuck at 1                      ``MISMATCH cycle 7917: lookup 9923 ...: hit 1 priority 120 at
                                                                    0/36/2, expected hit 1 priority 120 at 4/62/2``
======== ========================================================== ============================================================

Each run fails there and passes (``BENCH PASS``) on the patched RTL, for
simulator seeds 1 to 6. ``signoff run ... --only
lock,design,bench,coverage,mutants --seed 2`` then caught 30 of 30 and 18 of
20 in control logic (before: 28 of 30 and 17 of 20), and at the default
draw 28 of 30 and 20 of 20, the two survivors there being release 1.0's
(the empty-slot constant and a move token's hit).

Two survivors of the second draw remain, both in the update engine:

- Survivor 101, the case match for ``SPLIT_START`` stuck at 0 in the logic
  of ``set_priority``, cannot be seen at the ports by our reasoning, which
  no tool has proved (sign-off's proof starts from zero memory contents
  and does not settle it). ``set_priority`` feeds
  only the maximum priority of the split's new table. With the fault that
  maximum is taken from a stale value and the moved rules' priorities, not
  the inserted rule's, but every later insert and move raises the
  partition's own copy, so the maximum is never below a priority the table
  holds. It is read only to skip a table when the hit so far is at least
  as high, and such a table could not win, since a match must be strictly
  higher. No result, report or query carries it.
- Survivor 98, the token gate's enable inverted on the way to
  ``DEST_WAIT``, delays each destination read of a split or merge by one
  cycle and changes nothing else. The read is always granted in its first
  cycle, because ``DEST_READ`` is entered at least one read latency after
  the last grant, so the faulted engine books the same read and leaves a
  cycle later. The specification gives no exact split or merge time and the
  bench judges no report's cycle, so it stays a listed survivor; a
  cycle-exact check of a split's report would catch it.

The release run
---------------

``make THREADS=8 SIGNOFF_JOBS=10 signoff SIGNOFF_ARGS=--record`` ran in a
fresh clone of commit 1208a79, with ``build/`` linked to an empty folder
under /var/cache, from 22:46 on 2026-12-24 to 01:08 on 2026-12-25 (142
minutes). The build took 13 minutes, from RTL to both levels' GDS, release
1.0's ``7_eco``, the occupancy patch and ``8_occupancy``, and the hand-off
views. Its ``7_eco.def`` and the partition's ``6_final.def`` are the release
build's byte for byte, and ``8_occupancy.def`` is the one of the clean build
above. The partition's sign-off ran from 22:59 to 23:10 and the top's from
23:10 to 01:07, with the own checks beside them, and the withdrawn-macro
check last. It ended::

    signoff: top-clock-report       failed, listed  listed in signoff/pending as top_insertion_delay
    signoff: cls_partition          passed          SIGNOFF PASS cls_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff: stevia_cls_eco         passed          SIGNOFF PASS stevia_cls_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    signoff: check-withdrawn        passed
    signoff: 17 passed, 1 failed and listed in signoff/pending, 0 failed; logs in build/checks_1.1/logs
    exit 0

The 14 other own checks passed: the floorplan check and the test cases of
the placement, late-stage, hand-off and withdrawn-macro checks, the top
check on ``8_occupancy.def`` (7 chain links), the top's test cases, flat
timing, the scan flush and its broken chains, the four-state run and its
runs without reset, the 256x128 comparison on the patched RTL and the
patch's check. ``runs/signoff.csv`` was written again by this run, and its
figures equal the committed file's, so the file did not change. An earlier
clone of the same commit under /var/cache was stopped after its
partition sign-off, because sign-off's ``lock`` check was not applicable
there (it looks for the locked limits beside the checkout); in the clone
that ran, ``lock`` passed at both levels.

Nothing was built again afterwards. Each alone on the same build,
``make eco-layout`` printed nothing, and ``make handoff`` and
``make top-test-checks`` ran no stage and changed no stamp (their logs hold
no ``stamp: ... changed`` line and no layout or synthesis command).
``make top-flat-timing CHECKS=build/checks_idem`` (its own output folder,
beside the release run below) ran no stage either and gave::

    flat: func SS setup 5.5 ps (TNS 0.0), hold 21.4 ps; between registers setup 7.9 ps, hold 21.4 ps
    flat: func FF setup 264.6 ps (TNS 0.0), hold 7.2 ps; between registers setup 413.5 ps, hold 7.2 ps
    flat: shift SS setup 6256.5 ps (TNS 0.0), hold 21.7 ps; between registers setup 9064.9 ps, hold 21.7 ps
    flat: shift FF setup 6444.6 ps (TNS 0.0), hold 7.2 ps; between registers setup 9499.2 ps, hold 7.2 ps
    flat: setup met at SS and hold at FF in 4 cases

``make eco-gds`` alone, in a fresh clone of commit a107ec9 with an empty
build folder and four threads, built everything it needs and ended with
exit 0 in 18 minutes; its ``8_occupancy.def`` equals the release run's.

The release bars
----------------

``make THREADS=8 SIGNOFF_JOBS=10 signoff SIGNOFF_ARGS=--release`` then ran
on the same build from 01:17. Its build step took 16 seconds and ran no
stage: its log holds the hand-off manifest alone, with no changed stamp.
The partition's release run passed from 01:17 to 01:32::

    SIGNOFF PASS cls_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run started at 01:32 and had not finished when the
session's time ran out. It was stopped at 03:18, after 106 minutes,
with these checks done and none failed::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 644 s
    PASS  frozen       6 of 6 items passed, 680 s
    PASS  drc          3 of 3 items passed, 4722 s
    PASS  ir           2 of 2 items passed, 5423 s
    PASS  slack        36 of 36 items passed, 5827 s
    PASS  corners      11 of 11 items passed, 5827 s

23 checks passed in all (size, structure, design, equiv, bench, rtl,
coverage, gatesim, crossings, placement, grid, macros, lvs, power,
parasitics and electrical besides those above), and antenna and rebuilt
were not applicable.

Beside it, the 14 own checks ran again on the same build and gave the
record run's verdicts (13 passed, ``top-clock-report`` failed and listed).
``check-withdrawn``, which waits for sign-off, did not run. Still running
or not started in the top's sign-off were routing, clocks, sdc, constrained, exceptions, levels, goals and record. In the record run the same
checks had all passed on the same files, and the top's sign-off took 117
minutes there. This run was slower, first beside the mistaken run below
and then beside a local CI run. So release 1.1's top has no passed
``--release`` run yet. The next step is ``signoff run
signoff/stevia_cls_eco.toml -j 10 --release`` on this build, which is kept
under /var/cache.

From 01:21 to 01:56 a second ``make signoff`` ran by mistake in another
build folder (a dry run of the Makefile that make executes because the
rule calls make). It read and wrote only that folder and was stopped, but
for those 35 minutes the release run shared the machine with a second
sign-off.

The top's release run, repeated
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/stevia_cls_eco.toml -j 10 --release`` ran on the same
build, in a clone of commit 7c11499 beside the project (so that ``lock``
applies), from 03:36 to 05:06 on 2026-12-25, with no other sign-off, layout
or CI run on the machine; timing reports of another build folder, one
thread each and at most four at once, ran beside it for record r11. The
commits after 1208a79 change no stage input, and no stage was built: the
top's ``8_occupancy.def`` (MD5 ``1b0019f5...``), ``7_eco.def``
(``f39f6783...``) and the partition's ``6_final.def`` (``6ccce4ec...``) are
the files that the record run's build step wrote, from 22:47 to 22:54 on
2026-12-24. It passed::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  size         2 of 2 items passed, 95 s
    PASS  structure    6 of 6 items passed, 96 s
    PASS  design       14 of 14 items passed, 124 s
    PASS  equiv        6 of 6 items passed, 153 s
    PASS  rtl          6 of 6 items passed, 154 s
    PASS  bench        15 of 15 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 222 s
    N/A   antenna      the kit has no antenna rules
    PASS  gatesim      24 of 24 items passed, 274 s
    PASS  mutants      2 of 2 items passed, 442 s
    PASS  frozen       6 of 6 items passed, 447 s
    PASS  lvs          7 of 7 items passed, 1321 s
    PASS  grid         7 of 7 items passed, 1620 s
    PASS  placement    4 of 4 items passed, 1646 s
    PASS  macros       7 of 7 items passed, 2108 s
    PASS  crossings    2 of 2 items passed, 2256 s
    PASS  parasitics   3 of 3 items passed, 3051 s
    PASS  electrical   13 of 13 items passed, 3051 s
    PASS  slack        36 of 36 items passed, 3052 s
    PASS  corners      11 of 11 items passed, 3054 s
    PASS  drc          3 of 3 items passed, 3066 s
    PASS  power        3 of 3 items passed, 3613 s
    PASS  exceptions   3 of 3 items passed, 3798 s
    PASS  constrained  19 of 19 items passed, 3798 s
    PASS  clocks       10 of 10 items passed, 3798 s
    PASS  sdc          20 of 20 items passed, 3798 s
    PASS  ir           2 of 2 items passed, 4973 s
    PASS  routing      6 of 6 items passed, 5348 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS stevia_cls_eco: 31 passed; not applicable: antenna, rebuilt, faults

Every check ran; none failed and none was left out. Its figures: setup
+25.8 ps at SS and hold +7.3 ps at FF in func, static IR drop 1.30% on VDD
and 1.26% on VSS (limit 1.5%), power 497.2 mW on the workload, clock skew
20.0 ps, port skew 6.0 ps at SS (9.0 ps at FF, window 47.2 ps), clock slew
20.9 ps, mean clock arrival 311.6 ps at SS, lines 98.9% and branches 96.9%
covered, mutants 28 of 30 and control mutants 20 of 20, no DRC marker on
the 490 of 2,450 windows drawn, and ``record`` found every figure equal to
``runs/signoff.csv``. With the partition's release run of 01:17 to 01:32
above (29 passed), release 1.1 has passed the release bars at both levels
on one build.

``make check-withdrawn`` then ran on that build, alone, in 29 seconds. It
ran no stage and changed no stamp (its hand-off step found every view up to
date), refused its bad cases and ended::

    check_withdrawn: 816 files read, none names: fakeram_256x128

It read sign-off's two folders of this build (the partition's release run
and this one), the own checks' folders and both hand-off levels.
