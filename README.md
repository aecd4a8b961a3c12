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

![routed top of release 2.0](doc/images/stevia_cls_1g2_routed.png)

| release | what it is | levels | state |
|---|---|---|---|
| 1.0 | four slots, 8,192 rules, 1.06 GHz | `cls_partition`, `stevia_cls` | signed off (commit e58ee6b) |
| 1.1 | release 1.0 with the occupancy query, as an ECO | `cls_partition`, `stevia_cls_eco` | signed off (commit 1208a79) |
| 2.0 | release 1.1 at 1.2 GHz | `cls_partition_1g2`, `stevia_cls_1g2` | signed off (commit 79c2c0b) |
| 3.0 | release 1.1 with five slots, 10,240 rules, 1.06 GHz | `cls_partition_5slot`, `stevia_cls_5slot` | **in work, not signed off** |

The history and figures of releases 1.0 to 2.0 are in
[doc/releases.md](doc/releases.md) and the run records under `runs/`.

## Release 3.0: the five-slot derivative

Release 3.0 is release 1.1's block with five slots in a bucket: 1,280 rules
a table and 10,240 in the block, on ten `fakeram_256x64` a partition and 80
in all, at 943 ps. It has its own portrait partition and its own, larger L
at the top, with the pins on release 1.1's edges. The specification
(Five-slot derivative) and the interface specification give the design.
**It is not signed off.** Its specification, sources and build wiring have
landed; the RTL, bench, layout and sign-off runs follow.

| target | limit | partition | top | from |
|---|---|---|---|---|
| cells after synthesis | 17,000 / 16,400 | not yet run | not yet run | |
| lookups | 48 cycles; 1,000 and 750 a kcycle | not yet run | not yet run | |
| capacity | 10,240 rules stored and found | | not yet run | |
| placed setup at SS | within 5% of 943 ps | not yet run | not yet run | |
| sign-off | SIGNOFF PASS | not yet run | not yet run | |

## Closed and open

Closed: releases 1.0, 1.1 and 2.0, each signed off at both levels with its
release bars (doc/releases.md). Release 3.0's locked limits are taken in,
and its specification sections, macro map and design review findings D1 to
D5 are written.

Open:

- Release 3.0: the RTL and bench patches, both floorplans, the first full
  pass to GDS with sign-off at both levels, and the RTL freeze.
- Release 2.0: the top's insertion delay misses the plan's 300 ps
  (313.7 ps at SS by the flow, 320.9 ps by sign-off), listed in
  `signoff/pending`. The plan's scan entry into each partition from a top
  flop stays a `tool:` row there. The top's DRC covers only the windows
  that sign-off draws.
- Mutant survivors and the unreachable split branch as doc/releases.md
  lists them.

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
| `make handoff-pins` | hold the grade's top abstract to release 1.1's hand-off abstract, pin by pin |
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
  in `runs/r11_speed_grade_profile.rst`, and release 2.0 in `runs/r12_speed_grade.rst`

![occupancy patch](doc/images/stevia_cls_occupancy_eco.png)

The picture shows release 1.1's 124 patch cells (red) among the top's
standing cells (grey) beside the update engine, from the `8_occupancy` DEF.
