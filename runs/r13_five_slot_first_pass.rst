Release 3.0: the five-slot derivative's first full pass
=======================================================

Release 3.0 is release 1.1's block with five slots in a bucket, at the
levels ``cls_partition_5slot`` and ``stevia_cls_5slot`` and release 1.1's
clock of 943 ps. This record follows it from its locked limits to its first
full pass and its RTL freeze.

Sources, specification and bench
--------------------------------

The derivative's limits came in as locked files (commit 2154e2a), and
``make TOP_RELEASE=3.0`` builds its levels from ``build/five_slot/src``:
``rtl/`` with the occupancy patch and ``five_slot/rtl.patch``, and ``tb/``
with ``five_slot/model.patch`` and ``five_slot/bench.patch``. ``rtl/``,
``eco/occupancy/`` and ``tb/`` did not change. The specification's
derivative sections came first (commit 4c728d0), then the RTL patch
(cd7e5fb) and the model and bench patches (69aa8ca), which were written
from the specification without reading the RTL patch.

The RTL patch is ``SLOTS`` = 5 and what the wider bucket needs: two more
macros, the chain's version, location and slot widths from the package,
a read select held to the five slots, and the split and merge counting to
the last slot. Lint shows no width warning at either level. No long path
needed a change. By synthesis's estimate the five-slot bucket update costs
about 18 ps on a path met with margin.

``signoff run --only lock,design,bench`` passed at both levels with the
twelve runs of release 1.1, rescaled to five slots, and the two new runs in
two of the twelve lines (the design file allows twelve)::

    bench   15 of 15 items passed
    figures bench_latency_cycles=48 bench_lookups_per_kcycle=1000
            bench_split_lookups_per_kcycle=871 bench_rules_stored=10240

``make plan-compare TOP_RELEASE=3.0`` found 12,259 results equal cycle by
cycle on the built memory and on the 256x128 plan at five slots, with the
same three figures.

Partition
---------

The first synthesis counted 8,248 cells, so 52% starting utilization takes
a core of 15,932 um2. The outline is 113.08 x 145.80 um (aspect 1.29) with
slot channels of 22 um and three macro rows. Two orders of the rows were
routed:

=========================== ======================= ========= ============
fifth pair                  first overflow, tracks  wire      routed setup
=========================== ======================= ========= ============
west column (plan's order)  871                     211 mm    +1.1 ps
east column (kept)          354                     187 mm    +25.5 ps
=========================== ======================= ========= ============

In the east column the fifth pair sits beside the select logic and the
``dn_*`` registers, and every slot keeps its neighbour of the bucket update
next to it. The placer first put the chip-enable gate up to 109 um from a
south-row macro, so the floorplan holds it in a small region at the centre
(65.8 um to the farthest enable pin). The chain budget stays at 700 ps
outside, since the facing pins of two partitions lie at most 76.5 um apart
(74.5 um in release 1.1). The derivation is in the partition's port
constraints.

Top
---

The top takes release 2.0's scripts at 943 ps and derives its outline from
the real partition: a 722.79 x 361.26 um box with the northeast quarter
notched at (361.37, 180.63) um, column channels of 7.9 to 8.3 um, a middle
channel of 11.88 um, and bands of 55.6 um above the north row and 32.7 um
below the notch. It is about 3% smaller than the plan's 743 x 371 um, which
assumed a 116.4 um partition. The top check now holds the notch, the
channels, the clock pin's corner and the scan outputs' side, and refuses
nine bad inputs. Placed setup at SS was +50.3 ps with the routed
partition's views.

First full pass
---------------

``make THREADS=8 SIGNOFF_JOBS=10 signoff-5slot SIGNOFF_ARGS=--record`` on a
clean checkout of commit b04d123, 18:53 to 19:54 on 2026-12-25, built both
levels to GDS in 5 minutes, signed off both and ran every own check::

    signoff: cls_partition_5slot    passed  SIGNOFF PASS cls_partition_5slot: 27 passed
    signoff: stevia_cls_5slot       passed  SIGNOFF PASS stevia_cls_5slot: 29 passed
    signoff: top-clock-report       failed, listed  listed in signoff/pending as top_insertion_delay
    signoff: scan-shift             FAILED
    signoff: scan-test-checks       FAILED
    signoff: check-withdrawn        FAILED
    signoff: 14 passed, 1 failed and listed in signoff/pending, 3 failed

The scan shift stopped before it ran::

    tests/scan/scan_shift_tb.sv:50: error: the implicit connection of port up_version would cut or pad

Its testbench declared the partition's chain word with four-slot widths.
It now takes them from the release's own package (commit 056945a), and
release 2.0's build still passes its twelve chains and three broken-chain
cases with it. ``scan-test-checks`` needs the shift, and
``check-withdrawn`` missed the top's netlist copy that the shift writes, so
both failed with it. On the same build, from commit 813cfd2 (no stage input
changed), all three then passed::

    scan_shift: all 4 chains passed        (609 flops a chain, inverted)
    scan_shift: all 8 chains passed        (2,867 and 2,866 cycles)
    scan-test-checks: the tracer and the shift refused all three broken chains
    check_withdrawn: 832 files read, none names: fakeram_256x128

=================================== ================ =================== ===================
figure                              limit            partition           top
=================================== ================ =================== ===================
sign-off                            SIGNOFF PASS     PASS, 27 checks     PASS, 29 checks
setup at SS, sign-off (flow)        at least 0       +43.3 ps (+25.5)    +96.3 ps (+83.5)
hold at FF, sign-off (flow)         at least 0       +6.0 ps (+6.0)      +4.0 ps (+5.3)
static IR drop, VDD and VSS         1.0% / 1.5%      0.40%, 0.36%        0.98%, 1.15%
power, workload                                      76.3 mW             615.1 mW
cells after synthesis               17,000 / 16,400  8,248               8,267 own
SLVT share, final layout            at most 25%      8.3%                9.4%
coverage, lines and branches        90%              100%, 100%          98.9%, 96.9%
mutants, all and control            85% and 70%      29/30, 20/20        28/30, 20/20
insertion at SS and FF, sign-off    300 ps at SS     178.6 ps at SS      321.2 ps, 217.7 ps
                                                     (views)             (314.0, 211.6): listed
flat timing, func                   at least 0                           SS +84.0 ps, FF hold +5.2 ps
``rst_n`` to ``res_valid``, flat    at least 0                           +188.9 ps at SS
DRC, judged rules                   none             passed              passed, 541 of 2,701 windows
=================================== ================ =================== ===================

The top's drop stays under the 1.4% at which the plan would strengthen the
upper grid before closure. The return path from P7's tail and the reset net
meet with wide margins (+213.5 ps and +188.9 ps flat), so the plan's worry
(D2) did not arise at 943 ps. Release 2.0's scripts hold no explicit
repeater step on M6 and M7 and keep the return registers in the top
region's northeast corner; timing repair puts the repeaters on these nets,
and no other step was added.

Second whole run
----------------

``make THREADS=8 SIGNOFF_JOBS=10 signoff-5slot`` on a clean checkout of
commit 370a218 (the scan shift's fix and CI's, no stage input changed),
20:23 to 21:18, built the same layouts (``7_eco.def`` and the partition's
``6_final.def`` equal to the first pass's by MD5), and its ``record`` check
found sign-off's figures equal to the first pass's rows in
``runs/signoff.csv``::

    signoff: top-clock-report       failed, listed  listed in signoff/pending as top_insertion_delay
    signoff: scan-shift             passed
    signoff: cls_partition_5slot    passed  SIGNOFF PASS cls_partition_5slot: 28 passed
    signoff: stevia_cls_5slot       passed  SIGNOFF PASS stevia_cls_5slot: 30 passed
    signoff: check-withdrawn        passed
    signoff: 17 passed, 1 failed and listed in signoff/pending, 0 failed

So one whole run gives SIGNOFF PASS at both levels with every own check
passing but the listed insertion delay.

What stays open or unchecked
----------------------------

- The insertion delay, 321.2 ps at SS by sign-off (314.0 ps by the flow),
  misses the plan's 300 ps and is listed in ``signoff/pending``, as the plan
  asks. No attempt was made.
- Hold is thin at both levels: +6.0 ps in the partition and +4.0 ps at the
  top (``u_slot_launch.launch_data[74]`` into ``u_partition_0``), both met.
- The surviving mutants are the move token's hit flag, which the engine
  never reads, at both levels, and the empty-slot constant 32 changed to
  36 at the top, since no slot holds a source length of 33 to 36. The top's
  draw set one mutant aside.
- The top's DRC deck ran on 541 of its 2,701 windows, as sign-off draws
  them, and left 973,206 markers in 15 rules that stock blocks break too,
  which sign-off does not judge.
- The plan's scan entry into each partition from a top flop stays a
  ``tool:`` row. On the first full pass's layout, sign-off 1.6d with
  ``u_partition_*/scan_in*`` added to the inserted ports stopped ``equiv``
  and ``rtl`` with the same message as before::

      [[inserted]] ports: u_partition_*/scan_in* matches no port of the final netlist

- The ``--release`` runs were not made. Closure and release are the next
  job.

Earlier releases
----------------

No shared flow script changed for the derivative. A clean build folder
from commit 813cfd2 rebuilt release 2.0 (``make THREADS=8 TOP_RELEASE=2.0
top-eco gds``, 19:57 to 19:59) and release 1.1 (``make THREADS=8
TOP_RELEASE=1.1 eco-gds``, to 20:05) equal to their records, by MD5::

    c63a40282be6e7a73bc3b713bcf80e8c  stevia_cls_1g2/7_eco.def       (record r12's build)
    556f531ba6c6f16720786d365db84073  cls_partition_1g2/6_final.def  (record r12's build)
    1b0019f5288a2bb1f77bacb7584a12d9  stevia_cls/8_occupancy.def     (record r10)
    f39f6783140b5bf368b7ecca270ca8c6  stevia_cls/7_eco.def           (record r10)
    6ccce4ecd2257200c327ea6ea36bf13e  cls_partition/6_final.def      (record r10)

CI (``make ci``) now runs the derivative beside releases 1.0 to 2.0, seven
groups side by side, and passed all 23 steps on a clean checkout of commit
813cfd2 with an empty HOME in 17 minutes.

RTL freeze
----------

The first full pass asked for no RTL change, so the derivative's RTL is
frozen as of commit b04d123 (the RTL patch of commit cd7e5fb). The outlines
are fixed there: the partition at 113.08 x 145.80 um (16,486.5 um2) and the
top's L in a 722.79 x 361.26 um box (261,115 um2 by sign-off's bounding
box, 195,832 um2 in the L itself).
