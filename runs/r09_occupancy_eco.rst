Release 1.1: the occupancy query as an ECO
==========================================

Release 1.1 makes the update engine's rule count of each table readable
with opcode 4 (Interface of stevia-cls, Occupancy query). We delivered it as
an ECO on release 1.0's routed top, the way a late change reaches a block in
chip integration. The RTL, bench and flow of release 1.0 stay as they are,
so ``make`` still builds release 1.0. The changes are patches under
``eco/occupancy`` that ``make eco-sources`` applies to copies in the build
folder, and the ECO has its own stage, ``8_occupancy``, which starts from
the top's ``7_eco`` database and writes beside it. The partitions do not
change.

The change
----------

Release 1.0 takes an opcode 4 packet as malformed: status 5, location 0,
next state ``REPORT``. Release 1.1 differs only there, in status bit 1 and
in the 13 location bits. So the patch computes the next state of exactly
14 registers, ``result_loc[12:0]`` and ``status_code[1]``, from release
1.0's own next state of each and from nets that the released netlist
already has (``eco/occupancy/patch.v``):

- the rule clock gate's enable, which is ``IDLE``, queue valid and a key
  beat at the head,
- the queue head's header flag and its 16 tag bits,
- the engine's registers: pending header, its tag, opcode and table bits,
  and each table's enable, swept bit and rule count.

``scripts/eco_patch.py`` finds these nets in the routed netlist
``7_eco.v`` by simulating it bit-parallel over 4,096 register states, half
of them random and half steered towards a completed query. The head's
tag bits and header flag are matched by value, since synthesis leaves them
unnamed. Of the 160 nets, 128 are register outputs, 14 are release 1.0's
next states and 18 come from the queue head. Synthesis maps the patch to
124 cells. The script then simulates the released
netlist with the patch against the netlist synthesized from the patched
RTL, over the same states, and every one of the 3,438 registers' next
states and every output agree; the patch changes the 14 registers in 905
of the states. ``make eco-test-checks`` shows the comparison failing on
the released netlist (242 of 4,096 states differ in ``result_loc[0]``) and
on a patch that answers opcode 5 (244). The proof is sign-off's: ``equiv``
against the patched RTL's netlist and ``rtl`` against the patched RTL,
both on the ECO's layout.

The stage
---------

``eco/occupancy/stage.tcl`` reads ``7_eco.odb`` and locks every placed
cell. It creates the 124 cells and their nets, moves the 14 register inputs
to the patch's outputs, and starts each new cell at the mean position of the
standing cells on its nets. Fill is taken out within 2 um along the row of
each target (1,929 fill cells), and the legalizer then placed the new cells
at most 3.9 um from their targets without moving a standing cell. The 284
nets whose pins changed lost their wires and were routed again
incrementally. The stage fills the gaps with new fill, checks the routing
and antennas, saves ``8_occupancy`` and extracts it. The 1.0 flow's ECO
stage is not used, since it unlocks every cell and repairs the whole design
(design review, E2).

================================ =================== ===================
flow's extraction                7_eco (t10)         8_occupancy
================================ =================== ===================
setup at SS                      +23.5 ps            +7.4 ps
hold at FF                       7.2 ps              7.2 ps
router violations, antennas      0, 0                0, 0
cells added, moved, resized      --                  124, 0, 0
design area                      110,071 um2         110,085 um2
register clock arrival at SS     303.8 ps            303.9 ps
================================ =================== ===================

The setup path that now binds runs through the patch: from
``state[2]`` through the rule clock gate's enable (at 780 ps) into the
query's tag compare and on to ``result_loc[1]``, 7.4 ps to spare at the
flow's extraction. The run took under two minutes on 8 threads.

Sign-off
--------

``signoff run signoff/stevia_cls_eco.toml -j 12 --record`` ran on
2026-12-24 from 17:09 to 18:38 on this layout, at commit 418d97f for the
configuration and the patches. It gave SIGNOFF PASS with 30 checks passed
and antenna, rebuilt, faults and record not applicable (record, because
the run wrote the figures to ``runs/signoff.csv``). The configuration
includes the top's locked limits, reads the patched RTL and bench, takes
the netlist synthesized from the patched RTL as ``files.synth``, and holds
the layout to release 1.0's ``7_eco.def`` under ``[frozen]``.

========================== ====================== ======================
                           release 1.0 (r08)      release 1.1
========================== ====================== ======================
verdict                    SIGNOFF PASS, 30       SIGNOFF PASS, 30
setup at SS                +46.0 ps               +25.8 ps
hold at FF                 +7.3 ps                +7.3 ps
power                      497.2 mW               497.2 mW
IR drop, VDD and VSS       1.30%                  1.30%, 1.26%
mean register clock at SS  311.6 ps               311.6 ps
coverage, lines, branches  98.9%, 96.9%           98.9%, 96.9%
mutants caught             28/30, 20/20           28/30, 20/20
synthesized cells          7,973                  8,029
========================== ====================== ======================

Some lines of the run::

    PASS  frozen       6 of 6 items passed, 417 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  gatesim      24 of 24 items passed, 202 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  rtl          6 of 6 items passed, 116 s
    PASS  drc          3 of 3 items passed, 2652 s
            note: the deck ran on 490 of the die's 2450 windows; --seed draws others
    SIGNOFF PASS stevia_cls_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``frozen`` found no change to the ports, placement, clock tree, pins, pin
order or outline, and counted 124 cells added, none removed, resized or
moved, and 294 nets rerouted; ``goals`` holds these to 150, 0, 0 and 0
(design review, E2). ``gatesim`` ran the whole bench, with
``occupancy_reset_e1``, on the synthesized and the final netlists from
three random starts and from all ones (E1). The worst setup path is now the
patch's: from ``u_config_queue.read_pointer[3]`` through the queue head's
tag into ``result_loc[1]``. The two mutant survivors are release 1.0's
(the empty-slot constant and a move token's hit). Every line and branch
of the patch is covered; the uncovered ones are all in release 1.0's
engine code, among them the insert's no-room branch after a split and the
read-before-move that finds a full target. ``make eco-check-withdrawn`` then
read 577 files of the ECO's layout, netlists, hand-off and sign-off, and
none names ``fakeram_256x128``.

Release bars and a second mutant draw
-------------------------------------

``signoff run signoff/stevia_cls_eco.toml -j 12 --release --seed 2`` then
ran on the same build from 18:48 to 20:36, with another draw of mutants and
of the DRC windows. It ended ``SIGNOFF FAIL stevia_cls_eco (not signed off):
30 passed; failed: mutants``. Every other check passed, ``record`` (17 of
17 figures within 2% of the record run) and the DRC deck on the second draw
of 490 windows among them. ``mutants`` failed: the benches caught 25 of the
30 drawn mutants (83.3% against 85%) and 17 of 20 in control logic::

    FAIL  mutants      1 of 2 items passed, 479 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
            note: survivor 13 (all): cls_partition.sv:466: u_partition_6.dn_bucket[5] stuck at 0
            note: survivor 25 (all): cls_pkg.sv:79: u_partition_4.read_data[15] stuck at 1 in 'bit_index < length'
            note: survivor 26 (all): cls_partition.sv:422: ... stuck at 0 ..., in the logic of u_partition_2.maximum_priority

Three survivors showed that no run enabled table 7, tried bit 3 of a
destination prefix length in table 4, or needed table 2's maximum priority
to rise on an insert. A new bench run, ``all_tables``
(``eco/occupancy/tb_tables.patch``, on the booking run's line), splits until
all eight tables are enabled, fills a bucket and its complement in each so
that every bucket bit is seen set and clear, spreads the prefix lengths over
every table and slot, and orders priorities so that each table's maximum
must have risen for its match to win. It fails on a copy of the RTL with
each of the three faults, and passes on the patched RTL. With it,
``--only lock,design,bench,coverage,mutants --seed 2`` passed with 28 of 30
and 17 of 20 caught, and ``--only gatesim,mutants`` at the first draw
passed with gatesim 24 of 24 and the mutants as before. Two survivors of the
second draw remain, both in the prefix-length compare: bit 2 of slot 2's
length in table 3 inverted, and bit 1 of a constant in table 2's
destination prefix. The release bars were not run again after the new
bench run, so they stay open for release 1.1.

Not run or not judged
---------------------

- The scan flush ran on ``8_occupancy`` (``make eco-scan-shift``): all 8
  top chains and the partition's 4 passed with 256 bits each.
- The bench judges a queried table's swept bit from its count of one-cycle
  bookings. Where other bookings could hide a clear it takes the bit as
  read; in both runs every swept bit (38 and 40) was judged.
- A first ``make eco-layout`` in a copy of the release build went into
  release 1.0's chain and began to synthesize and place the top again. It
  was stopped and the copy restored, and the ECO's targets now read release
  1.0's files without rebuilding them (``make top-gds`` builds them first
  on a clean checkout).
