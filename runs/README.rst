Layout runs of cls_partition
============================

Each row is a run of the partition's layout that decided something. Setup
is the worst slack at SS and hold the worst at FF, both in ps, first from
the flow's own extraction after detailed routing and then from sign-off on
the same layout. Overflow is what global routing leaves over its adjusted
capacity after repair, in tracks, and no run went over the full capacity.
DRC is the router's own count after fill. Area is the flow's design area
with the eight macros (5,711 um2 of it), and utilization is over the core
of 12,904 um2.

=== ===================== ================ === =============== ======== === ============== ========================================================
run stage reached         setup flow / s-o TNS hold flow / s-o overflow DRC area, util     record
=== ===================== ================ === =============== ======== === ============== ========================================================
r01 global route          +21.4 (1) / --   0   9.7 / --        176      --  7,133 um2, 55% `r01 <r01_macro_pins.rst>`_
r02 detailed route        +21.0 (1) / --   0   8.9 / --        --       4   7,147 um2, 55% `r01 <r01_macro_pins.rst>`_
r03 GDS, sign-off stopped +2.4 / +15.4     0   9.8 / 6.9       --       0   7,109 um2, 55% `r02 <r02_first_signoff.rst>`_
r04 whole sign-off, FAIL  +2.4 / +15.4     0   9.8 / 6.9       --       0   7,109 um2, 55% `r02 <r02_first_signoff.rst>`_
r05 ECO trial, not taken  +18.1 / --       0   10.1 / --       --       0   7,138 um2, 55% `r03 <r03_grid_and_scan.rst>`_
r06 whole sign-off, PASS  +18.1 / +15.7    0   8.2 / 10.3      92       0   7,126 um2, 55% `r03 <r03_grid_and_scan.rst>`_
r07 whole sign-off, PASS  +14.2 / +30.1    0   8.9 / 8.5       71       0   7,070 um2, 55% `r04 <r04_top_insertion.rst>`_, `r05 <r05_partition_hold.rst>`_
=== ===================== ================ === =============== ======== === ============== ========================================================

(1) After repair on the global routes, from the router's estimate.

r07 is the RTL without the move flag (commit 0e290af), the SLVT clock tree
with its pin buffer and the chain hold budget split at the pins (commits
1449306 and b9d6138). Its whole sign-off ran at 04:05 on commit b9d6138.

Sign-off's own figures of the last whole run are in ``runs/signoff.csv``,
which ``signoff run --record`` writes.

Layout runs of the five-slot derivative
=======================================

Rows as above, for ``cls_partition_5slot`` (p) and ``stevia_cls_5slot``
(t). Overflow is the last that global routing reported before detailed
routing, in tracks. Area is the flow's design area with the macros or the
partitions. The records are `r13 <r13_five_slot_first_pass.rst>`_ and
`r14 <r14_five_slot_release.rst>`_.

=== ================================== ================ =============== ========= ======== === =================
run stage reached                      setup flow / s-o hold flow / s-o insertion overflow DRC area, util
=== ================================== ================ =============== ========= ======== === =================
p01 route, fifth pair west (plan)      +1.1 / --        -- / --         --        871 (1)  0   --
p02 route, fifth pair east             +25.5 / --       6.0 / --        --        354 (1)  0   8,764 um2, 55%
p03 first full pass, SIGNOFF PASS      +25.5 / +43.3    6.0 / 6.0       --        354 (1)  0   8,764 um2, 55%
t01 ECO stage, development build       +83.5 / +96.3    5.3 / 4.0       314.0     --       0   134,517 um2, 52%
t02 first full pass, SIGNOFF PASS      +83.5 / +96.3    5.3 / 4.0       314.0     298      0   134,517 um2, 52%
p04 second whole run, SIGNOFF PASS     +25.5 / +43.3    6.0 / 6.0       --        354 (1)  0   8,764 um2, 55%
t03 second whole run, SIGNOFF PASS     +83.5 / +96.3    5.3 / 4.0       314.0     298      0   134,517 um2, 52%
p05 record run, SIGNOFF PASS           +25.5 / +43.3    6.0 / 6.0       --        354 (1)  0   8,764 um2, 55%
t04 record run, SIGNOFF PASS           +83.5 / +96.3    5.3 / 4.0       314.0     298      0   134,517 um2, 52%
=== ================================== ================ =============== ========= ======== === =================

(1) At the first global route.

p03 and t02 are the run of commit b04d123, 18:53 to 19:54 on 2026-12-25,
which built the same layouts as p02 and t01. Sign-off's figures of that
run are in ``runs/signoff.csv``. p04 and t03 are the whole run of commit
370a218, 20:23 to 21:18, with the same layouts by MD5.
p05 and t04 are the record runs of the release commit 086e8f0, 22:12 to
23:02 on 2026-12-25 and again 23:13 to 00:48, with the same layouts by MD5
(record r14); their rows in ``runs/signoff.csv`` equal those of p03 and
t02. The release bars passed on the second run's build at both levels.
