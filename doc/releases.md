# Releases 1.0 to 2.0 of stevia-cls

This document keeps the sign-off history and figures of the signed-off
releases, as the README gave them when each was current. Paths are from the
repository's root. Release 3.0, the five-slot derivative, is in the README.

**Release 2.0 (commit 79c2c0b): the 1.2 GHz speed grade, levels `cls_partition_1g2` and `stevia_cls_1g2`. Both levels give
SIGNOFF PASS from one `make signoff` of a clean checkout, and both passed the release bars on that build.** Release
1.1's function, ports, outline and pins, laid out again from RTL at 833 ps with no RTL change (`make signoff` builds
and signs off the grade). `make THREADS=8 SIGNOFF_JOBS=10 signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
79c2c0b (13:13 to 14:25 on 2026-12-25) built both levels in 5 minutes, signed off both (partition 28 checks, top 29),
and ran every own check: all passed but the listed insertion delay, and `check-withdrawn` passed last. Then, on that build, `signoff run --release`
passed alone on the machine at the top (14:35 to 15:43, 30 checks, `record` included) and at the partition (15:58 to
16:05, 29 checks), and `make check-withdrawn` passed after them (776 files, none names `fakeram_256x128`).
The top's static drop is 1.22% on VDD and 1.11% on VSS, after the M7 straps of each supply pair moved to 80 nm apart
(the first record run, of commit 06696a8, read 1.54% on VDD). Figures and runs are in record r12
(`runs/r12_speed_grade.rst`), and `runs/signoff.csv` holds the record run's rows. The commits after 79c2c0b change
no stage input: they add that file, as the record run wrote it, and bring the documents up to date.

![routed top of the speed grade](images/stevia_cls_1g2_routed.png)

| target | limit | partition, 2.0 | top, 2.0 | release 1.1 (partition, top) |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | PASS, PASS |
| release bars | PASS with `--release` | PASS, 29 checks | PASS, 30 checks | PASS, PASS |
| setup at SS, 5% OCV, 28 ps | at least 0 | +35.9 ps by sign-off, +27.7 by the flow | +21.8 ps by sign-off, +7.2 by the flow | +30.1, +25.8 ps at 943 ps |
| hold at FF | at least 0 | +10.1 ps | +6.0 ps by sign-off, +5.8 by the flow | +8.5, +7.3 ps |
| flat timing across both levels | at least 0 | | func SS +8.9 ps, FF hold +5.7 ps; shift met | +5.5 ps, +7.2 ps |
| static IR drop | 1.0% / 1.5% | 0.54% | 1.22% VDD, 1.11% VSS | 0.37%, 1.30% |
| power, workload | | 69.6 mW | 562.4 mW | 61.4, 497.2 mW |
| SLVT share | at most 25% | 10.9% | 6.9% | |
| cells after synthesis | 14,000 / 16,000 | 7,019 | 8,090 | 7,004, 8,029 |
| die area | 13,401 / 244,200 um2 | 13,400 um2 | 244,152 um2 | the same |
| lookups | 48 cycles; 1,000 and 750 a kcycle | 48, 1,000, 867 | 48, 1,000, 867; no report moved against release 1.1 | the same |
| coverage, mutants | 90%; 85% and 70% | 100%, 100%; 29/30, 20/20 | 98.9%, 96.9%; 28/30, 20/20 | |
| insertion delay at SS, FF | 300 ps at SS (plan) | 181.4 ps at SS | 320.9 ps, 219.9 ps by sign-off (313.7, 213.5 by the flow): listed | 311.6 ps by sign-off |

**Release 1.1 (commit 1208a79): the occupancy query (opcode 4), as an ECO on release 1.0's routed top. Both levels give SIGNOFF PASS from one `make signoff` of a clean checkout, and both passed the release bars on that build.**
`make signoff SIGNOFF_ARGS=--record` built every level from RTL to GDS, release 1.0's top and the ECO's own stage
`8_occupancy` included, signed off `cls_partition` and `stevia_cls_eco`, and ran every own check on the ECO'd
layout (22:46 on 2026-12-24 to 01:08 on 2026-12-25). A second `make signoff SIGNOFF_ARGS=--release` on the same build rebuilt no
stage, and its partition passed the release bars (01:17 to 01:32, 29 checks). Its top run was stopped unfinished when a
session's time ran out, and `signoff run signoff/stevia_cls_eco.toml -j 10 --release` on the same build, from a
checkout of commit 7c11499 (no stage input changed since 1208a79), then passed alone on the machine from 03:36 to 05:06
(31 checks, `record` included), followed by `make check-withdrawn` (816 files, none names `fakeram_256x128`). Record
r10 (`runs/r10_release_1_1.rst`) gives all three runs, and `runs/signoff.csv` holds the first one's figures. `frozen` finds release 1.0's ports, placement, clock
tree, pins and outline unchanged: 124 cells added and none moved, removed or resized. The partition is release 1.0's,
rebuilt identically. The release record ran exactly `make THREADS=8 SIGNOFF_JOBS=10 signoff
SIGNOFF_ARGS=--record` and then the same with `SIGNOFF_ARGS=--release`. The commits after 1208a79 change no stage
input: they build the partition's views before the top's copy of them, keep each run's logs apart, and bring the
documents up to date.

**Release 1.0 (commit e58ee6b): both levels give SIGNOFF PASS from whole runs of a clean checkout, and under the release bars.**
`signoff run --release` passed at both levels on the same build (`cls_partition` 29 checks, `stevia_cls` 30,
`record` included; records r07 and r08). Its targets are kept as `make signoff-1.0` and `TOP_RELEASE=1.0`.

## Targets and results of release 1.1

Figures come from the runs of commit 1208a79 on one build (record r10; the top's release run used commit 7c11499,
whose stage and sign-off inputs are 1208a79's). Slack, power, cells and area are the
`--record` run's (`runs/signoff.csv`). The later runs emptied the first one's reports, so IR drop, clocks, coverage
and mutants are read from each level's `--release` run, on the same files; slack, power and area are equal in both.
The top column is release 1.1's `stevia_cls_eco`, on the `8_occupancy` layout.

| target | limit | partition | top, release 1.1 | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 30 checks | `make signoff SIGNOFF_ARGS=--record` |
| release bars | SIGNOFF PASS with `--release` | PASS, 29 checks | PASS, 31 checks (03:36 to 05:06, commit 7c11499) | `make signoff SIGNOFF_ARGS=--release`; the top's run again alone |
| own checks, each level | all pass, or fail and listed | floorplan check and the placement and late-stage checks' cases passed | top check, flat timing and the patch's check passed; clock report failed and listed (insertion delay) | `make signoff`, both runs |
| own checks, both levels | all pass | scan flush of every chain, four-state run, 256x128 comparison, withdrawn-macro check and their cases passed | the same | `make signoff` (17 passed, 1 listed, 0 failed) and `make check-withdrawn` after the top's release run |
| setup at SS, 943 ps, 5% OCV | at least 0 | +30.1 ps | +25.8 ps | sign-off slack |
| hold at FF | at least 0 | +8.5 ps | +7.3 ps | sign-off slack |
| static IR drop | 1.0% partition, 1.5% top | 0.37% | 1.30% VDD, 1.26% VSS | sign-off ir |
| power, workload | | 61.4 mW | 497.2 mW | sign-off power |
| lookup latency | at most 59 cycles | 48 | 48 | bench `workload` |
| lookups per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | bench `workload` |
| lookups per 1,000 cycles during a split | at least 750 | 867 | 867 | bench `workload` |
| the same on the 256x128 plan's memory | identical | | 48, 1,000, 867, equal cycle by cycle | `make plan-compare`, patched RTL |
| occupancy query and E1 | bench passes | | `occupancy`, `occupancy_reset_e1` pass in RTL and gate level | sign-off bench, gatesim |
| frozen against release 1.0's `7_eco` | ports, placement, clock tree, pins, pin order, outline | | 0 changes (6 of 6 items passed) | sign-off frozen |
| cells added, moved, removed, resized | at most 150, 0, 0, 0 | | 124, 0, 0, 0 | sign-off goals |
| top insertion delay at SS | 300 ps | 179 ps (own tree) | 303.9 ps by the flow, 311.6 ps by sign-off: missed | `make top-clock-report`, sign-off clocks |
| clock skew, port window | 30 ps window | port skew 6.2 ps | port skew 6.0 ps by sign-off; port registers -2.0 to +2.4 ps of the mean at SS by the flow | sign-off clocks, `make top-clock-report` |
| flat timing across both levels | setup at SS and hold at FF at least 0 | | func SS setup +5.5 ps, FF hold +7.2 ps; shift SS +6,256.5 ps, FF hold +7.2 ps | `make top-flat-timing` |
| cells (synthesis) | at most 14,000 / 16,000 | 7,004 | 8,029 own | sign-off size |
| die area | 13,401 / 244,200 um2 | 13,400 um2 | 244,152 um2 | sign-off goals |
| coverage, lines and branches | at least 90% | 100%, 100% | 98.9%, 96.9% | sign-off coverage |
| mutants caught | 85% and 70% | 29/30, 20/20 | 28/30, 20/20 | sign-off mutants |
| DRC markers | none | 0 | 0 on the windows drawn | sign-off drc |

Release 1.0's figures are in record r07 and its release bars in record r08. The top's insertion delay and its
three attempts are in `runs/r04_top_insertion.rst`, the grid against the partitions' current in
`runs/r06_top_grid.rst`, and the occupancy ECO in `runs/r09_occupancy_eco.rst`.

## Closed and open at release 2.0

Closed: release 2.0, the 1.2 GHz speed grade: both levels' sign-off from a clean checkout in one `make signoff`,
every own check at 833 ps (all passed but the listed insertion delay), the release bars at both levels on that build and `check-withdrawn`
after them; release 1.1: both levels' sign-off from a clean checkout in one `make signoff`, which builds release 1.0's top and the
occupancy ECO on it, and both levels' `--release` runs on that build; the timing profile of release 1.1 for a faster
speed grade (record r11: 1.15 GHz closes by threshold voltage alone, 1.2 GHz needs a new top implementation); the own checks on the ECO'd layout (top check,
clock report, flat timing across both levels, scan flush of every chain, four-state run, 256x128 comparison on the
patched RTL, withdrawn-macro check over every output and the hand-off views); the four build faults of the release
1.0 reproduction (record r10); the specification, interface, design review, integration notes and rebank note
(`doc/`); the RTL of both levels and release 1.1's patch; the self-checking testbench with its reference model and
release 1.1's runs (`occupancy`, `occupancy_reset_e1`, `all_tables`, `prefix_compare`); the memory release and its
check; constraints by mode; the clock entry at the notch and the scripted trunk; the power grid for the partitions'
0.5 A; hand-off views of both levels (`make handoff`).

Open:

- Release 2.0: the top's insertion delay misses the plan's 300 ps (313.7 ps at SS by the flow, 320.9 ps by
  sign-off) and is listed in `signoff/pending`; no new attempt was made, as the release's scope says. The plan's
  entry into each partition from a top flop beside its `scan_in` pin could not be kept, since sign-off compares the
  partitions' scan inputs with the synthesized netlist and takes only top ports as inserted scan (tried again with
  sign-off 1.6d, same message); `scan_in[k]` keeps the RTL's wire into partition k, and the row
  `scan_partition_entry` in `signoff/pending` says so (`tool:`). The top's setup margin by the flow's extraction is
  +7.2 ps at SS, less than the first record run's +24.0 ps.
- The top's insertion delay, 303.9 ps at SS by the flow and 311.6 ps by sign-off, against 300 ps (487 ps before the
  three recorded attempts). Slack, hold and the port window pass. It stays in `signoff/pending`
  (`runs/r04_top_insertion.rst`).
- The top's DRC covers only the windows that sign-off draws, 490 of its 2,450 10 um windows a run.
- Mutant survivors: release 1.0's two (the empty-slot constant, since no slot can hold a source prefix of 33 to 36,
  and a move token's hit, which the engine never reads), and two of release 1.1's second draw (record r10): the
  `SPLIT_START` match in the new table's maximum priority, which no output shows by our reasoning, and the token
  gate's enable on the way to `DEST_WAIT`, which only delays a split's destination read by one cycle and which no
  bench run times.
- The split's read-before-move branch with a full target bucket cannot be reached (interface specification, Split)
  and stays uncovered.
- The bench takes a queried table's swept bit as read where bookings it cannot tell from clears could hide one; in
  its runs every swept bit was judged.

