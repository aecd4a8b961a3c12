# stevia-cls

stevia-cls is the relaxed-tuple hash packet classifier of a virtual-switch
offload SmartNIC. It looks up an IPv4 five-tuple against up to 8,192 rules
in eight hash tables, one lookup every cycle at 1.06 GHz, and returns the
highest-priority match 48 cycles later, in request order. Rules are inserted
and deleted in-band, and the block splits and merges its tables by itself
while lookups keep flowing. It is built in ASAP7 on the memory release that
withdraws `fakeram_256x128`, so every bucket array sits on two
`fakeram_256x64` macros per slot: eight hardened `cls_partition` copies of
eight macros each, under the top `stevia_cls`.

![routed top](doc/images/stevia_cls_routed.png)

**Release 1.1 (commit 418d97f): the occupancy query (opcode 4), as an ECO on release 1.0's routed top.** `signoff run
signoff/stevia_cls_eco.toml --record` gave SIGNOFF PASS (30 checks) on the ECO's own stage `8_occupancy`, with
`frozen` finding release 1.0's ports, placement, clock tree, pins and outline unchanged: 124 cells added, none moved,
removed or resized (`runs/r09_occupancy_eco.rst`). The partition is release 1.0's, and its sign-off stands. The
frozen RTL, bench and flow still build release 1.0; release 1.1 is the patches under `eco/occupancy`, applied to
copies in the build folder, and the ECO's stage script. The release bars are open for release 1.1: a `--release`
run with a second draw (`--seed 2`) failed only on mutants (25 of 30); the new bench run `all_tables` now catches
28 of 30 in that draw, and the whole `--release` run was not repeated.

**Release 1.0 (commit e58ee6b): both levels give SIGNOFF PASS from whole runs of a clean checkout, and under the release bars.** `signoff run --release`
passed at both levels on the same build (`cls_partition` 29 checks, `stevia_cls` 30, `record` included; `runs/r08_release_bars.rst`).
One target of the specification stays open: the top's insertion delay (listed in `signoff/pending`, a target that
the sign-off command does not judge). The top's DRC ran, as sign-off draws it, on a fifth of the die's 10 um windows.

The figures below come from the release run of commit e58ee6b: `make
signoff SIGNOFF_ARGS=--record` from a clean checkout with an
empty build folder, in one go, on 2026-12-24 (06:19 to 08:18, 119 minutes). It built both
levels from RTL to GDS, ran sign-off on each, and ran the project's own checks. `runs/r07_release.rst` records it, and
`runs/signoff.csv` holds its sign-off figures.

## Targets and results

| target | limit | partition | top | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks | whole runs, commit e58ee6b |
| release bars | SIGNOFF PASS with `--release` | PASS, 29 checks | PASS, 30 checks | `runs/r08_release_bars.rst` |
| setup at SS, 943 ps, 5% OCV | at least 0 | +30.1 ps | +46.0 ps | sign-off slack |
| hold at FF | at least 0 | +8.5 ps | +7.3 ps | sign-off slack |
| static IR drop | 1.0% partition, 1.5% top | 0.37% | 1.30% (partitions' 61.4 mW each included) | sign-off ir |
| power, workload | | 61.4 mW | 497 mW | sign-off power |
| lookup latency | at most 59 cycles | 48 | 48 | bench `workload` |
| lookups per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | bench `workload` |
| lookups per 1,000 cycles during a split | at least 750 | 867 | 867 | bench `workload` |
| the same on the 256x128 plan's memory | identical | | 48, 1,000, 867, equal cycle by cycle | `make plan-compare` |
| top insertion delay at SS | 300 ps | 179 ps (own tree) | 311.6 ps sign-off, 303.8 ps flow: missed | sign-off clocks, `make top-clock-report` |
| clock skew, port window | 30 ps window | 18.6 ps, 6.2 ps | 19.9 ps, 9.0 ps | sign-off clocks |
| cells (synthesis) | at most 14,000 / 16,000 | 7,004 | 7,973 own, 63,963 in all | sign-off size |
| die area | 13,401 / 244,200 um2 | 13,400 um2 | 244,152 um2 | sign-off goals |
| SLVT share | at most 25% | 4.0% | 10.2% | final DEFs |
| coverage, lines and branches | at least 90% | 100%, 100% | 98.9%, 96.9% | sign-off coverage |
| mutants caught | 85% and 70% | 29/30, 20/20 | 28/30, 20/20 | sign-off mutants |
| DRC markers | none | 0 | 0 | sign-off drc |

Every figure is from the release run of commit e58ee6b unless its row names
another source. The top's insertion delay and its three attempts are in
`runs/r04_top_insertion.rst`, the grid against the partitions' current in
`runs/r06_top_grid.rst`, and the release run in `runs/r07_release.rst` and the release bars in
`runs/r08_release_bars.rst`.

### Release 1.1

Figures from the ECO's sign-off run on 2026-12-24 (17:09 to 18:38, record r09), at commit 418d97f of the patches
and configuration.

| target | limit | release 1.1 top | from |
|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS, 30 checks | `signoff/stevia_cls_eco.toml`, `--record` |
| frozen against release 1.0's `7_eco` | ports, placement, clock tree, pins, pin order, outline | 0 changes | sign-off frozen |
| cells added, moved, removed, resized | at most 150, 0, 0, 0 | 124, 0, 0, 0 (294 nets rerouted) | sign-off goals |
| setup at SS / hold at FF | at least 0 | +25.8 ps / +7.3 ps | sign-off slack |
| static IR drop | 1.5% top | 1.30% VDD, 1.26% VSS | sign-off ir |
| power, workload | | 497.2 mW | sign-off power |
| latency, lookups, during a split | 59, 1,000, 750 | 48, 1,000, 867 | bench `workload` |
| occupancy query and E1 | bench passes | `occupancy`, `occupancy_reset_e1` pass in RTL and gate level | sign-off bench, gatesim |
| coverage, mutants | 90% / 85%, 70% | 98.9%, 96.9%; 28/30, 20/20 | sign-off coverage, mutants |
| release bars, second draw | SIGNOFF PASS with `--release` | FAIL on mutants only, 25/30; 28/30 after `all_tables` (`--only`) | record r09 |

## Closed and open

Closed: both levels' sign-off from a clean checkout in one `make signoff`,
and `signoff run --release` at both levels; the own checks on the release
build (top check, scan flush of every chain, four-state run, flat timing,
256x128 comparison, withdrawn-macro check);
the specification, interface, design review, integration notes and rebank
note (`doc/`); the RTL of both levels (one change after the freeze, the
dead move flag, commit 0e290af); the self-checking testbench with its
reference model, now with runs for prefix lengths 33 to 36, the version
wrap and merge scans; the 256x128 comparison; the memory release and its
check; constraints by mode, with the chain hold budget split at the
partition pins (hold buffers 897 to 128); the clock entry at the notch and
the scripted trunk; the power grid for the partitions' 0.5 A; hand-off
views of both levels (`make handoff`).

Closed for release 1.1: the occupancy query in the interface specification
and the design review (E1, E2); the RTL patch, the bench's two new runs and
the model's answer; the gate patch, found in the released netlist and
checked register by register against the patched RTL's netlist, with its
check refusing two bad patches (`make eco-test-checks`); the ECO's own
stage with every standing cell locked; its whole sign-off; its hand-off
views (`make eco-handoff`, the LEF unchanged) and the withdrawn-macro check
on them (577 files); the scan flush of every chain through `8_occupancy`
(`make eco-scan-shift`).

Open:

- The top's insertion delay, 311.6 ps at SS by sign-off against 300 ps
  (487 ps before the three attempts). Slack, hold and the port window pass.
  Before balancing, the top's own tree alone reached 300.0 ps and the
  partitions' registers about 318 ps, so both must come earlier
  (`runs/r04_top_insertion.rst`).
- The top's DRC result covers the fifth of its 10 um windows that sign-off
  drew (490 of 2,450), in both the release run and the release bars.
- Mutant survivors: the empty-slot constant (no slot can hold a source
  prefix of 33 to 36) and a move token's hit (the engine never reads it).
- The split's read-before-move branch with a full target bucket cannot be
  reached (interface specification, Split) and stays uncovered.
- Release 1.1: the release bars, last run before the bench's `all_tables`
  run (failed on mutants only); two survivors of the second mutant draw in
  the prefix-length compare. The
  bench takes a queried table's swept bit as read where bookings it cannot
  tell from clears could hide one; in both new runs every swept bit was
  judged. The insertion delay and the sampled DRC windows above hold for
  release 1.1 too.

## Using it

The project needs the machine's `signoff` command (its sign-off), OpenROAD,
KLayout, Verilator and the tools listed in [tools/README.rst](tools/README.rst),
which says which tool runs each step. `build/` should be a link to a folder
outside the checkout.

| command | what it does |
|---|---|
| `make ci` | the test command: what CI runs on every landing |
| `make place` | the partition from RTL to placement |
| `make top-place` | the top from RTL to placement, with the partition's views |
| `make check-floorplan`, `make top-check` | hold each level to its floorplan and scan targets |
| `make signoff` | both levels from RTL to GDS, sign-off of each, and the own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` applies the release bars (the two don't combine) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels, under `build/handoff` |
| `make check-withdrawn` | fail on any reference to `fakeram_256x128` in what sign-off and hand-off wrote |
| `make plan-compare` | the workload on the built memory and on the 256x128 plan's, compared cycle by cycle |
| `make scan-shift`, `make xcheck` | scan flush of every chain, four-state run after reset |
| `make top-clock-report`, `make top-flat-timing` | the top's insertion delay and port window, timing across both levels |
| `make eco-sources`, `make eco-synth` | release 1.1: the patched RTL and bench in `build/eco/src`, and the patched RTL's synthesis |
| `make eco-patch`, `make eco-test-checks` | the gate patch on release 1.0's routed netlist and its check, and the check refusing two bad patches |
| `make eco-layout`, `make eco-gds`, `make eco-picture` | the ECO's stage `8_occupancy` on release 1.0's top (build it first with `make top-gds`), its GDS and picture |
| `make signoff-eco`, `make eco-handoff`, `make eco-check-withdrawn` | release 1.1's sign-off, hand-off views and withdrawn-macro check |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and sizing
- `doc/interface.rst`: ports, encodings, ordering, reset and the update algorithm
- `doc/design_review.rst`: the review table and what covers each case
- `doc/integration.rst`: outline, pins, clock, budgets, reset, bumps, scan and the hand-off views
- `doc/rebank.rst`: the rebank note with the macro map
- `runs/`: the run tables and their records, release 1.1's ECO in `runs/r09_occupancy_eco.rst`

![occupancy patch](doc/images/stevia_cls_occupancy_eco.png)

The picture shows release 1.1's 124 patch cells (red) among the top's
standing cells (grey) beside the update engine, from the `8_occupancy` DEF.
