Release run of commit e58ee6b
=============================

``make -k THREADS=8 SIGNOFF_JOBS=12 signoff SIGNOFF_ARGS=--record`` ran in a
fresh clone of commit e58ee6b with an empty build folder, from 06:19 to
08:18 on 2026-12-24 (119 minutes). It built both levels from RTL to GDS and
ran a whole sign-off of each, partition first::

    SIGNOFF PASS cls_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS stevia_cls: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS  ir           2 of 2 items passed, 5139 s
    PASS  drc          3 of 3 items passed, 2920 s

``runs/signoff.csv`` is that run's record. A first try of the same command
with ``--release --record`` stopped at once, since sign-off refuses to record
in a release run (``CI and releases compare figures with the record``).

========================== ============== ==============
figure                     cls_partition  stevia_cls
========================== ============== ==============
setup at SS                +30.1 ps       +46.0 ps
hold at FF                 +8.5 ps        +7.3 ps
static IR drop             0.37%          1.30%
power                      61.4 mW        497 mW
clock latency at SS        179.0 ps       311.6 ps
clock skew                 18.6 ps        19.9 ps
port skew                  6.2 ps         9.0 ps
synthesized cells          7,004          7,973 (63,963 in all)
DRC markers                0              0
========================== ============== ==============

The own checks stopped at ``check-withdrawn``, which ran first and found
none of the scan, four-state and flat-timing netlists that it reads, since
those checks had not run yet. ``make signoff`` now runs it last. The other
own checks were run again on the same build after the run, and
``check-withdrawn`` last:

- ``check-withdrawn`` read 756 files, and none names ``fakeram_256x128``.
- Flat timing: func SS setup +5.8 ps and hold +21.4 ps, func FF hold
  +7.2 ps; shift SS +6,256.5 / +21.7 ps and shift FF hold +7.2 ps. Between
  registers alone the func SS setup is +23.3 ps.
- ``xcheck``: no unknown output in 2,500 cycles after reset.
- ``top-test-checks`` and ``plan-compare`` passed.
- ``top-clock-report`` failed on its insertion target, 303.8 ps at SS with
  the flow's extraction.
- ``top-check`` failed with ``4 links between partitions, not 7``. The check
  traces each link on the net from one partition's ``dn_valid`` to the next
  one's ``up_valid``. The cause of the three links it missed was not
  analysed, and the item is open.
- Whether the scan flush passed was not read before this commit.

``signoff run --release`` was not run at either level.
