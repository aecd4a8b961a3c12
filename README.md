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

![placed top](doc/images/stevia_cls_placed.png)

**Status: not signed off.** Both levels are synthesized and placed at full
size. Clock trees, routing and the whole sign-off runs are in progress; see
Open items.

## Targets and results

| target | limit | result | from |
|---|---|---|---|
| lookup latency | at most 59 cycles | 48 | bench `workload`, commit 2d74d1a |
| lookups per 1,000 cycles | at least 1,000 | 1,000 | bench `workload`, commit 2d74d1a |
| lookups per 1,000 cycles during a split | at least 750 | 867 | bench `workload`, commit 2d74d1a |
| clock, partition (943 ps at SS, 5% OCV) | slack at least 0 | +64.1 ps placed, ideal clocks | placement, commit 2415acd |
| clock, top | slack at least 0 | +98.0 ps placed, ideal clocks | placement, commit 2d74d1a |
| partition aspect | at most 1.3 | 1.13 (109.08 x 122.85 um) | floorplan, commit 2415acd |
| partition starting utilization | 52% | 52% | floorplan, commit 2415acd |
| top channels | at most 12 um | 7.99 and 11.88 um | floorplan, commit 2d74d1a |
| SLVT share | at most 25% | 4.6% partition, 12.7% top (placed) | placement |
| static IR drop | 1.0% partition, 1.5% top | not measured yet | |
| withdrawn macro | no reference | none in any netlist or DEF | `make check-withdrawn` |

Cell counts at the first synthesis were 6,008 per partition and 7,815 at the
top, about 56,000 in all with 64 macros, well under the plan's 176,000; the
specification records why (Sizing).

## Closed and open

Closed: the specification, interface and design review
(`doc/`), the RTL of both levels, the self-checking testbench with its
reference model (all twelve runs pass), the memory release and its check,
constraints by mode, both levels synthesized and placed with scan stitched.

Open: the clock trees, routing, GDS and hand-off views of both levels, the
whole sign-off runs, flat timing, IR drop, mutants (the bench catches 67% of
the drawn mutants against the 85% required), coverage and RTL freeze. Each
miss stands in `signoff/pending` with its figure.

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

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, budgets and sizing
- `doc/interface.rst`: ports, encodings, ordering, reset and the update algorithm
- `doc/design_review.rst`: the review table and what covers each case
- `doc/rebank.rst`: the rebank note with the macro map
- `runs/`: the table of layout runs and their records
