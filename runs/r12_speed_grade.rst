Release 2.0: the 1.2 GHz speed grade
====================================

Release 2.0 is release 1.1's function, ports, outlines and pins,
implemented again from RTL at 833 ps, at the levels ``cls_partition_1g2``
and ``stevia_cls_1g2``. This record follows it from its sources to its
sign-off, a section a step.

Sources: the bench and the earlier releases
-------------------------------------------

The grade's limits (``signoff/cls_partition_1g2.limits.toml``,
``signoff/stevia_cls_1g2.limits.toml``) and its bench came in as locked
files. ``tb/`` is now release 1.1's whole bench: release 1.0's bench with
the three bench patches of ``eco/occupancy`` applied in order, byte for
byte the copy that ``make eco-sources`` wrote before.

- ``rtl/`` stays release 1.0's RTL and ``eco/occupancy/`` keeps release
  1.1's patches, so make still builds release 1.0's top and the ECO on it.
- Release 1.1 (``stevia_cls_eco``) reads ``tb/`` as it stands; its sources
  now take only the RTL patch.
- Release 1.0 (``cls_partition`` and ``stevia_cls``) reads
  ``build/bench_1.0/tb``, which ``make bench-1.0`` writes from ``tb/`` by
  reversing ``tb_tables_lengths.patch``, ``tb_tables.patch`` and
  ``tb.patch`` in that order. The rule compares both files with the
  SHA-256 sums of release 1.0's bench (commit e58ee6b) and fails on a
  difference; ``make bench-1.0-test-checks`` shows it refusing a copy with
  ``tb.patch`` left applied.

``signoff run signoff/NAME.toml --only lock,design,bench -j 4`` on the
working tree of the commit that adds this record, 05:56 to 05:59 on
2026-12-25, each with its
own ``--out``::

    cls_partition   PASS lock 3 of 3, design 14 of 14, bench 15 of 15 (48 cycles, 1000, 867)
    stevia_cls      PASS lock 3 of 3, design 14 of 14, bench 15 of 15
    stevia_cls_eco  PASS lock 2 of 2, design 14 of 14, bench 15 of 15

Each ended SIGNOFF PARTIAL (the other checks were not run) with exit 0.
The layouts of releases 1.0 and 1.1 do not read the bench, so no stage
input changed.
