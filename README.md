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

**Status: the partition is signed off, the top is not.** `cls_partition`
gives SIGNOFF PASS (27 checks passed, 7 not applicable) on its routed GDS.
The top `stevia_cls` is routed to GDS; its one whole sign-off run failed drc,
electrical, sdc, levels and record, and the fixes that followed stand in
`signoff/pending` until a whole run judges them. The figures below come
from commit 3ffdb3d and the runs in `runs/` unless a row names another.

## Targets and results

| target | limit | partition | top | from |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS | PASS | FAIL, open items in `signoff/pending` | whole runs of both levels |
| setup at SS, 943 ps, 5% OCV | at least 0 | +15.7 ps | +40.1 ps | sign-off slack (top: partial run t07) |
| hold at FF | at least 0 | +10.3 ps | +7.4 ps | sign-off slack (top: partial run t07) |
| flat setup and hold across both levels | at least 0 | | +30.4 ps at SS, +7.5 ps at FF | `make top-flat-timing` |
| lookup latency | at most 59 cycles | 48 | 48 | bench `workload` |
| lookups per 1,000 cycles | at least 1,000 | 1,000 | 1,000 | bench `workload` |
| lookups per 1,000 cycles during a split | at least 750 | 867 | 867 | bench `workload` |
| static IR drop | 1.0% partition, 1.5% top | 0.54% | 0.89%, without the partitions' current (estimate) | sign-off ir |
| top insertion delay at SS | 300 ps | | 487 ps (sign-off 499 ps), missed | `make top-clock-report` |
| port registers from the mean clock arrival | 30 ps | | within 13 ps | `make top-clock-report` |
| partition aspect and starting utilization | at most 1.3, 52% | 1.13, 52% | | `make check-floorplan` |
| top channels | at most 12 um | | 7.99 and 11.88 um | `make top-check` |
| SLVT share | at most 25% | 4.6% | 14% | placement and layout checks |
| macro clock ahead of its registers (hold at the macros) | about 40 ps | 31 ps at SS, 20 ps at FF | | partition route report |
| withdrawn macro | no reference | none | none | `make check-withdrawn` |
| coverage, lines and branches | at least 90% | 100%, 100% | 98.9%, 96.9% | sign-off coverage |
| mutants caught | 85% and 70% | 29/30, 19/20 | 28/30, 19/20 | sign-off mutants |

Cell counts at the first synthesis were 6,008 per partition and 7,815 at
the top, about 56,000 in all with 64 macros, well under the plan's 176,000.
The specification explains why and corrects the planned size (Sizing).
The RTL is frozen as of commit 08494fd.

## Closed and open

Closed: the specification, interface, design review and rebank note
(`doc/`); the RTL of both levels; the self-checking testbench with its
reference model (twelve runs, 1.6 s in Verilator); the memory release, its
setup script and its check; constraints by mode; both levels through clock
tree, routing and GDS with hand-off views (`make handoff`); the scan shift
simulation of every chain and the four-state simulation after reset; flat
timing; the partition's sign-off.

Open:

- The top's sign-off. Its whole run failed five checks. The via spacing of
  the grid (V6, 45,914 markers), the missing port buffer on `rst_n` and the
  shift-mode port budgets were fixed afterwards and are judged by partial
  runs only. The levels check needs a whole top run on the partition GDS that
  passed, and the record check a run with `--record`.
- The top's insertion delay is 487 ps at SS against the 300 ps target. The
  partitions' own 170 to 225 ps and a 700 um trunk along the middle channel
  set it; port budgets count from the mean arrival, so slack is met. See
  `runs/stevia_cls_layout.rst`.
- The top's power and IR drop were judged without the partitions' own power,
  because the partition's run did not cover the merged GDS at that time. The
  0.89% is therefore an estimate until the next whole top run.
- A whole `make signoff` from a clean checkout has not been run in one go;
  its stages and checks were run one by one.

## Using it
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
| `make check-withdrawn` | fail on any reference to `fakeram_256x128` |
| `make signoff` | both levels from RTL to GDS, sign-off of each, and the own checks |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of both levels |
| `make scan-shift`, `make xcheck` | scan flush of every chain, four-state run after reset |
| `make top-flat-timing` | timing across both levels, both modes, SS and FF |

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and sizing
- `doc/interface.rst`: ports, encodings, ordering, reset and the update algorithm
- `doc/design_review.rst`: the review table and what covers each case
- `doc/rebank.rst`: the rebank note with the macro map
- `runs/`: the table of layout runs and their records
