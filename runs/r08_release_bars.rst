Release bars of release 1.0
===========================

``signoff run --release`` ran once at each level, one after the other, in a
clone of commit 0760337 on the build of the release run (record r07). The
layout inputs of commit 0760337 equal those of commit e58ee6b, since the
commits between them changed only documents, the records and the order of
the own checks in ``mk/signoff.mk``, so no stage was built again. Both runs
read the same GDS, databases and netlists as the release run, and the
``record`` check compared their figures with ``runs/signoff.csv``.

========================== ==================== ====================
                           cls_partition        stevia_cls
========================== ==================== ====================
time on 2026-12-24         09:24 to 09:33       09:39 to 11:16
verdict                    SIGNOFF PASS         SIGNOFF PASS
checks passed              29                   30
not applicable             frozen, antenna,     frozen, antenna,
                           rebuilt, levels,     rebuilt, faults
                           faults
setup at SS                +30.1 ps             +46.0 ps
hold at FF                 +8.5 ps              +7.3 ps
power                      61.4 mW              497.2 mW
synthesized cells          7,004                7,973
========================== ==================== ====================

The last lines of each run::

    SIGNOFF PASS cls_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS stevia_cls: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS  drc          3 of 3 items passed, 2977 s
            note: the deck ran on 490 of the die's 2450 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 4719 s
    PASS  record       17 of 17 items passed, 0 s

Against the release run, ``record`` now runs at both levels and passes
(it was not applicable in the run that wrote the record), and ``levels``
passes at the top. The top's deck again ran on a fifth of the die's 10 um
windows, as sign-off draws them, so four fifths of the top's area have no
DRC result from either run. ``signoff/pending`` held only the project's own
row for the insertion delay, which is not a check of the sign-off command,
and the release runs did not stop on it.

Own checks after the release runs
---------------------------------

On the same build, with the scripts of commit b1f9b9f:

- ``make top-check`` passed: 7 chain links, ``dn_valid`` at most 74.5 um
  from the next ``up_valid``. The three links across the middle channel
  each carry a BUFx2 from timing repair, which the check now follows; the
  earlier failure (4 links of 7, record r07) was the check's, not the
  design's. ``make top-test-checks`` refused a link cut before
  ``u_partition_3`` and its other bad inputs.
- ``make test-checks`` passed, now with the hand-off's own checks on their
  bad inputs.
- ``make scan-shift``: all 4 chains of the partition and all 8 of the top
  passed, with 256 bits each; ``make scan-test-checks`` refused all three
  broken chains.
- ``make check-withdrawn``, run last, read 757 files of both levels'
  sign-off, hand-off, scan, four-state and flat-timing outputs, and none
  names ``fakeram_256x128``.

The figures of the two release-bar runs equal the release run's within the
record's 2%, so the README's figures stay those of record r07.
