# stevia-cls

stevia-cls is the relaxed-tuple hash packet classifier of a virtual-switch
offload SmartNIC. It looks up an IPv4 five-tuple against the rules of eight
hash tables, one lookup every cycle, and returns the highest-priority match
48 cycles later, in request order. Rules are inserted and deleted in-band,
and the block splits and merges its tables by itself while lookups keep
flowing. It is built in ASAP7 on the memory release that withdraws
`fakeram_256x128`, so every bucket array sits on two `fakeram_256x64` macros
per slot, in eight hardened `cls_partition` copies under the top
`stevia_cls`.

![routed top of release 3.0](doc/images/stevia_cls_5slot_routed.png)

| release | what it is | levels | state |
|---|---|---|---|
| 1.0 | four slots, 8,192 rules, 1.06 GHz | `cls_partition`, `stevia_cls` | signed off (commit e58ee6b) |
| 1.1 | release 1.0 with the occupancy query, as an ECO | `cls_partition`, `stevia_cls_eco` | signed off (commit 1208a79) |
| 2.0 | release 1.1 at 1.2 GHz | `cls_partition_1g2`, `stevia_cls_1g2` | signed off (commit 79c2c0b) |
| 3.0 | release 1.1 with five slots, 10,240 rules, 1.06 GHz | `cls_partition_5slot`, `stevia_cls_5slot` | released (commit 086e8f0, record r14) |

The history and figures of releases 1.0 to 2.0 are in
[doc/releases.md](doc/releases.md) and the run records under `runs/`.

## Release 3.0: the five-slot derivative

Release 3.0 is release 1.1's block with five slots in a bucket: 1,280 rules
a table and 10,240 in the block, on ten `fakeram_256x64` a partition and 80
in all, at 943 ps. Its partition is a portrait 113.08 x 145.80 um with three
macro rows, and its top a larger L of the same form, a 722.79 x 361.26 um
box with the northeast quarter notched, pins on release 1.1's edges. The
specification (Five-slot derivative) and the interface specification give
the design, the integration notes (The five-slot derivative) what the chip
must change, record r13 (`runs/r13_five_slot_first_pass.rst`) its first
runs and RTL freeze (commit b04d123), and record r14
(`runs/r14_five_slot_release.rst`) its release.

Release 3.0 is released from commit 086e8f0. On a clean checkout of it,
`make THREADS=8 SIGNOFF_JOBS=10 signoff-5slot SIGNOFF_ARGS=--record` (23:13
on 2026-12-25 to 00:48 on 2026-12-26) built the layouts of record r13 again
(same DEFs by MD5) and gave SIGNOFF PASS at both levels, with the die-area
goals met and every own check passing but the listed insertion delay. On
that build, `signoff run --release` gave SIGNOFF PASS at `stevia_cls_5slot`
(00:48 to 02:21, 30 checks) and then at `cls_partition_5slot` (02:22 to
02:34, 29 checks), and `make check-withdrawn TOP_RELEASE=3.0` passed after
them. Its hand-off views are written by `make handoff TOP_RELEASE=3.0`, its
top abstract is held pin by pin to the integration notes' pin map, and the
integration notes (The five-slot derivative) give the chip what it must
change. A first record run of the same commit (22:12 to 23:02) passed the
same way; its build was lost when the machine shut down during the top's
first release run, so the release run of the top was not the first run of
its session.

The figures below are the record run's of 23:13, which the release runs
repeated (record r14); `runs/signoff.csv` holds its rows, equal to record
r13's.

| target | limit | partition | top |
|---|---|---|---|
| sign-off | SIGNOFF PASS, then with `--release` | PASS, 28 checks; release PASS, 29 | PASS, 29 checks; release PASS, 30 |
| die area | 16,488 / 261,200 um2 | 16,486 um2 | 261,115 um2 (box of the L) |
| cells after synthesis (with macros or partitions) | 17,000 / 16,400 | 8,238 (8,248) | 8,259 own (8,267) |
| setup at SS, sign-off (flow) | at least 0 | +43.3 ps (+25.5) | +96.3 ps (+83.5) |
| hold at FF, sign-off (flow) | at least 0 | +6.0 ps (+6.0) | +4.0 ps (+5.3) |
| flat timing across both levels | at least 0 | | func SS +84.0 ps, FF hold +5.2 ps; shift met; `rst_n` to `res_valid` +188.9 ps |
| static IR drop | 1.0% / 1.5% | 0.40% | 0.98% VDD, 1.15% VSS |
| power, workload at TT | given | 76.3 mW | 615.1 mW |
| lookups | 48 cycles (at most 59); 1,000 and 750 a kcycle | 48, 1,000, 871 | 48, 1,000, 871 |
| capacity | 10,240 rules stored and found | 10,240 | 10,240 |
| SLVT share | at most 25% | 8.3% | 9.4% |
| coverage, mutants | 90%; 85% and 70% | 100%, 100%; 29/30, 20/20 | 98.9%, 96.9%; 28/30, 20/20 |
| insertion delay at SS, FF | 300 ps at SS (plan) | | 321.2, 217.7 ps by sign-off (314.0, 211.6 by the flow): listed |
| DRC, LVS | clean | passed | passed (DRC on 541 of 2,701 windows) |

## Closed and open

Closed: releases 1.0, 1.1 and 2.0, each signed off at both levels with its
release bars (doc/releases.md). Release 3.0: its
release bars at both levels with `make check-withdrawn` after them; its
locked limits with the die-area goals, its specification sections, macro
map and design review findings D1 to D5; the RTL, model and bench patches;
both floorplans and the RTL freeze; the record run with SIGNOFF PASS at
both levels and every own check passing but the listed insertion delay;
the hand-off views with the top abstract held pin by pin to the
integration notes' pin map; the hold reading of record r14; CI with the
derivative's function, coverage, mutants and partition flow. Releases 2.0
and 1.1 rebuild equal to their records from commit 813cfd2.

Open:

- Releases 3.0 and 2.0: the top's insertion delay misses the plan's 300 ps
  and is listed in `signoff/pending`. The plan's scan entry into each
  partition from a top flop is not built in either; it is listed there. A
  fifth trial with sign-off 1.6d found that `[[inserted]] hold` on the
  partitions' scan inputs lets equiv and rtl accept it (record r14), so it
  is no longer a `tool:` row but unbuilt work for a new top layout.
- Release 3.0: hold is thin at both levels (+6.0 ps and +4.0 ps), by the
  flow's 5 ps repair margin; record r14 gives the worst paths. The top's
  slot launch registers give `u_partition_0`'s `up_*` pins about 8 ps
  after the partition's clock instead of the 35 ps its constraints assume,
  so flat timing (+5.2 ps), not the partition's own figure, covers those
  paths.
- Release 3.0: the top's DRC covers the 541 of 2,701 windows that
  sign-off draws; the north band above the north row (20,099 um2) holds no
  logic.
- Release 3.0: builds of the same commit give the same DEFs by MD5, but
  their GDS files differ in their bytes.
- Mutant survivors and the unreachable split branch as doc/releases.md and
  records r13 and r14 list them.

## Using it

The project needs the machine's `signoff` command (its sign-off), OpenROAD,
KLayout, Verilator and the tools listed in [tools/README.rst](tools/README.rst),
which says which tool runs each step. `build/` should be a link to a folder
outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make place` | the partition from RTL to placement (the speed grade's `cls_partition_1g2` by default) |
| `make top-place` | the top from RTL to placement, with the partition's views |
| `make signoff` | release 2.0: both grade levels from RTL to GDS, sign-off of `cls_partition_1g2` and `stevia_cls_1g2`, and every own check on the same layout, each whatever failed before; one line a step at the end |
| `make signoff SIGNOFF_ARGS=--record` | the same, renewing `runs/signoff.csv`; `SIGNOFF_ARGS=--release` applies the release bars (the two don't combine) |
| `make signoff-1.1` | release 1.1: every level from RTL to GDS (release 1.0's top and the ECO on it), sign-off of `cls_partition` and `stevia_cls_eco`, and the own checks on `8_occupancy` |
| `make signoff-1.0` | release 1.0: sign-off of `cls_partition` and `stevia_cls` and the own checks on `7_eco` |
| `make signoff-5slot` | release 3.0: both derivative levels from RTL to GDS, sign-off of `cls_partition_5slot` and `stevia_cls_5slot`, and every own check; any other target takes `TOP_RELEASE=3.0` for the derivative |
| `make five-slot-sources` | the derivative's RTL and bench in `build/five_slot/src`: release 1.1's RTL and bench with the patches of `five_slot/` |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, under `build/handoff_2.0` (`handoff_1.1`, `handoff_1.0` with `TOP_RELEASE`) |
| `make handoff-pins` | hold the top abstract, pin by pin, to release 1.1's hand-off abstract (release 2.0) or to the integration notes' pin map (`TOP_RELEASE=3.0`, written by `make handoff-pin-reference`) |
| `make hold-paths` | the worst hold paths of each level at FF with their clock skew, data delay and hold buffers, from the last sign-off and flat timing |
| `make slvt-share` | the SLVT share of each level's own standard cells in its final DEF, against 25% |
| `make check-floorplan`, `make top-check` | hold each level to its floorplan and scan targets |
| `make check-withdrawn` | fail on any reference to `fakeram_256x128` in what the build, sign-off, the own checks and hand-off wrote |
| `make plan-compare` | the workload on the built memory and on the 256x128 plan's, compared cycle by cycle; for the grade also every bench run on release 1.1's RTL and the grade's, with each moved report listed |
| `make grade-sources` | the grade's RTL in `build/grade/src`: release 1.1's RTL with the patches of `grade_1g2/` |
| `make scan-shift`, `make xcheck` | scan flush of every chain, four-state run after reset |
| `make top-clock-report`, `make top-flat-timing` | the top's insertion delay and port window, timing across both levels |
| `make eco-sources`, `make eco-synth` | release 1.1: the patched RTL in `build/eco/src`, and (with `TOP_RELEASE=1.1`) the patched RTL's synthesis |
| `make bench-1.0` | release 1.0's bench in `build/bench_1.0/tb`: `tb/` with release 1.1's three bench patches reversed, compared with release 1.0's by SHA-256 |
| `make eco-patch`, `make eco-test-checks` | with `TOP_RELEASE=1.1`: the gate patch on release 1.0's routed netlist and its check, and the check refusing two bad patches |
| `make eco-layout`, `make eco-gds`, `make eco-picture` | with `TOP_RELEASE=1.1`: the ECO's stage `8_occupancy` on release 1.0's `7_eco`, its GDS and picture |
| `make timing-profile` | with `TOP_RELEASE=1.1`: the worst setup path of each path group at 943, 870 and 833 ps on the built layouts, with an SLVT swap trial, hold margins at FF and the SLVT share, in `build/profile` (record r11); it builds no layout |

`make signoff` exits 1 when a step failed that `signoff/pending` does not list, and 0 when every failed step is
listed there; a listed miss is still printed as failed. Today only `top-clock-report`'s insertion delay is listed.
The own checks, sign-off's output and the hand-off go to `build/checks_2.0`, `build/signoff` and `build/handoff_2.0`,
and `TOP_RELEASE=1.1` or `1.0` gives the earlier releases' in `build/checks_1.1` and `build/handoff_1.1`, and so on. Set `THREADS` (8 in the
records) for the build and `SIGNOFF_JOBS` (10) for sign-off; the own checks run with 4 threads beside sign-off.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and sizing
- `doc/interface.rst`: ports, encodings, ordering, reset and the update algorithm
- `doc/design_review.rst`: the review table and what covers each case
- `doc/integration.rst`: outline, pins, clock, budgets, reset, bumps, scan and the hand-off views
- `doc/rebank.rst`: the rebank note with the macro map
- `doc/releases.md`: releases 1.0 to 2.0, their figures and what stayed open
- `runs/`: the run tables and their records, release 1.1's ECO in `runs/r09_occupancy_eco.rst`, its clean
  build, sign-off and release bars in `runs/r10_release_1_1.rst`, and its timing profile for a faster speed grade
  in `runs/r11_speed_grade_profile.rst`, release 2.0 in `runs/r12_speed_grade.rst`, release 3.0's first full pass and RTL freeze in `runs/r13_five_slot_first_pass.rst`, and its release in `runs/r14_five_slot_release.rst`

![occupancy patch](doc/images/stevia_cls_occupancy_eco.png)

The picture shows release 1.1's 124 patch cells (red) among the top's
standing cells (grey) beside the update engine, from the `8_occupancy` DEF.
