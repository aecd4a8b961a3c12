Design review
=============

The plan was read against the requirements by working concrete cases
through it. Each finding that held changed the plan, and each names the
test or run that covers it. A second reading of the plan added cases S1 to
S4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Tokens took launch slots from accepted lookups, so every insert
       delayed later lookups and a split pushed latency past 59 cycles.
     - high
     - Token slots are booked ahead, and ``req_ready`` is low in exactly the
       booked cycles, so every accepted lookup launches at one fixed offset.
     - bench ``booking_r1`` and ``workload``: every lookup's latency is
       asserted equal to 48
   * - R2
     - The kit's macro model ORs a write into the old word, so a swept slot
       stays empty after an insert.
     - high
     - The specification states overwrite, and simulation uses the project's
       own macro model.
     - bench ``overwrite_r2``
   * - R3
     - A version that counted only finished changes gave two rules the same
       handle during a split.
     - high
     - The version steps on every insert, delete, move and directory token,
       and each lookup carries the version at its launch.
     - bench ``version_r3``
   * - R4
     - A move deleted its rule and then met a full destination bucket, so
       the rule was lost.
     - high
     - The engine reads the destination before each move and moves only into
       room. A merge that can't finish leaves its table enabled.
     - bench ``merge_r4``
   * - R5
     - A split first swept its new table, and the full configuration queue
       then held lookups off for thousands of cycles.
     - medium
     - Disabled tables are swept in the background, a clear costs one slot,
       and configuration packets run on credits.
     - bench ``workload`` (split figure with packets queued)
   * - R6
     - With registered ports, a request offered in the first cycle of reset
       was taken and lost, and results in flight left during reset.
     - medium
     - The port registers sample ``rst_n`` directly, and the interface
       specification states the cycles in which each port falls and rises.
     - bench ``reset_mid``, ``reset_min_random``, ``reset_window``
   * - R7
     - A registered ``req_ready`` let two more beats in after the last free
       entry, and a beat without a type code was decoded as data.
     - medium
     - ``req_ready`` falls while the free entries are no more than the beats
       in flight, and every beat carries a type code.
     - bench ``backpressure_r7``, ``malformed_r7``
   * - R8
     - The macros' hold time with the typical-view derate and the uncertainty
       exceeds a neighbouring register's clock-to-output at FF.
     - low
     - The macros are clocked about 40 ps before the registers that feed
       them (see S1).
     - partition hold at FF after the clock tree, and sign-off's hold check
   * - R9
     - Balanced insertion delay of 350 to 420 ps was charged against the
       425 ps and 330 ps port budgets.
     - not accepted
     - Port budgets count from the mean clock arrival, so only the 5% derate
       of the insertion delay applies. The top's insertion delay is held to
       300 ps at SS.
     - top port slack after the clock tree at SS and FF
   * - S1
     - The plan clocked the macros 40 ps after their registers, which moves
       the hold miss from 23 ps to 63 ps.
     - high
     - The macros are clocked about 40 ps before their registers, and the
       offset is charged to P2's setup budget.
     - partition hold at FF after the clock tree
   * - S2
     - The split target depended on whether a table's sweep had finished,
       which the control processor cannot see.
     - high
     - The target is the lowest-numbered disabled table, from the directory
       alone. An unfinished sweep of it is completed first.
     - bench ``split_choice``
   * - S3
     - One split of hundreds of moves could wrap the 9-bit version, so one
       handle named two rules.
     - medium
     - A split moves only the rules of one bucket, so a packet steps the
       version at most 7 times, and four credits keep fewer than 32 steps
       unreported.
     - bench ``version_r3`` (steps per packet from the reports)
   * - S4
     - Configuration results had no output slot and no mark to tell them
       from lookup results.
     - high
     - A report token books its own launch slot, and a report has ``hit`` = 0
       with bit 8 of the priority field set, which no lookup produces.
     - bench ``reports``
   * - E1
     - After a reset that left rules in a table, an occupancy query still
       reported the old count, because the engine's rule counters have no
       reset (and a table never enabled since power-up gave X).
     - high
     - A disabled table reports count 0: the count is gated by the table's
       enable bit, as the interface specification states.
     - bench ``occupancy_reset_e1`` in RTL, and in sign-off's gate-level runs
       of the synthesised and final netlists
   * - E2
     - The 1.0 flow's ECO stage unlocks every cell and repairs the whole
       design, and writes the stage that the frozen check starts from, so
       start cells could move or change size.
     - medium
     - The occupancy ECO has its own stage, 8_occupancy. Standing cells stay
       locked through legalization, only the patch's nets change, and the
       1.0 database stays the start.
     - sign-off ``frozen`` and ``goals`` in the ECO's whole run

Review of the 1.2 GHz speed grade
---------------------------------

The plan for release 2.0, release 1.1 implemented again at 833 ps, was read
the same way before its first synthesis. The identifiers below count within
this review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - The earlier releases were to be rebuilt from their own commits, but
       beside the grade's locked bench and limits sign-off's lock check
       fails there, and main would no longer rebuild release 1.0's
       database, which is release 1.1's frozen start.
     - high
     - ``rtl/`` and ``eco/occupancy/`` stay as they are and ``tb/`` holds
       release 1.1's bench. Release 1.0 reads a copy of it with the three
       bench patches reversed, checked against release 1.0's bench by
       SHA-256, and the grade builds from the patched RTL with its own
       patches. ``make signoff-1.1`` and ``make signoff-1.0`` stay.
     - ``signoff run --only lock,design,bench`` at all five configurations,
       and release 1.1's ``8_occupancy.def``, ``7_eco.def`` and the
       partition's ``6_final.def`` rebuilt equal to record r10's (record
       r12)
   * - S2
     - ``rst_n`` to ``res_valid`` crosses about 720 um, and flat timing
       counts the ports from the mean arrival of every register, which put
       the reset net 105 ps short at 833 ps on release 1.1's layout. The
       interface requires ``res_valid`` low from the first reset cycle, so
       no reset register can help.
     - medium
     - The reset net is a named risk whose target is set by flat timing,
       with repeaters on M6 and M7 and the result register clocked later
       where needed.
     - flat timing at 833 ps (``func`` at SS, hold at FF) on the grade's
       routed layouts, with the reset's paths reported apart (record r12)
   * - S3
     - The plan held every port event cycle-equal to release 1.1, while the
       only fallbacks for the update engine and the return path move a
       configuration report by a cycle.
     - medium
     - Lookups keep 48 cycles, their order and the throughput figures. A
       report and its booked slot may move by whole cycles, as the
       interface specification allows (Order and latency).
     - the bench at both levels, and the comparison with release 1.1's RTL
       on every bench run (``make plan-compare``)
   * - S4
     - The grade was called a drop-in with only its power changed, but the
       chip balances ``clk`` with the block's insertion delay (311.6 ps at
       SS in release 1.1), and a different tree moves every register
       against the chip's other sinks.
     - low
     - The integration notes give the grade's insertion delay at SS and FF
       beside release 1.1's, and the chip balances from the grade's timing
       views.
     - the grade's clock report and the integration notes

Review of the five-slot derivative
----------------------------------

The plan for release 3.0, release 1.1's block at five slots, was read the
same way before its specification. The identifiers below count within this
review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - The derivative was first meant for release 1.1's chip slot
       (698.81 x 349.38 um). At 52% a partition's core needs about
       16,900 um2, so at 1.3:1 its die is about 116 um wide, and three of
       them with the west margin need about 350 um west of the inner corner
       with no channel, against 349.38 um.
     - high
     - The derivative has its own, larger L of the same form (about
       743 x 371 um) with its pins on the same edges. The integration notes
       give the chip its outline, notch and pin positions, and the die-area
       goals join the limits at the derivative's RTL freeze.
     - the top check of outline, channels and pin sides, sign-off's
       die-area goals after freeze, and the integration notes
   * - D2
     - The long top nets grow by about 6% (return path about 580 um,
       ``rst_n`` to ``res_valid`` about 760 um). Release 1.1's scripts met
       them by +25.8 ps at the top and +5.5 ps in flat timing, and 6% more
       repeated wire costs about 50 ps.
     - medium
     - The derivative's top starts from release 2.0's scripts at 943 ps:
       repeaters on M6 and M7 for both nets, the return register east,
       chains stitched by location, port regions of 12 pins, the ECO stage's
       scan-enable repair and release 2.0's grid.
     - flat timing at SS and FF with the reset's paths reported apart, and
       the top's sign-off slack
   * - D3
     - The shorthand "one slot in five" reads as forbidding a writing
       token, whose four slots are booked together, so a split could never
       finish.
     - low
     - No design change. After a token of cost ``k`` slots the next booking
       comes at least ``5 * k`` cycles later, which is what the RTL does and
       gives at least 797 lookups in every 1,000 cycles, and 800 on
       average. The interface specification states it so.
     - the workload's ``split_lookups_per_kcycle`` at five slots
   * - D4
     - The 8-bit version's bound counted splits only. A merge with a high
       threshold could step the version hundreds of times in one packet.
     - low
     - A table is merged only when it holds one rule, so a delete steps the
       version at most 3 times and a five-slot split at most 8. With four
       credits at most 32 steps are unreported, against 256.
     - the ``version_r3`` and ``version_wrap`` runs at 8 bits and the
       ``split_five_wrap`` run, a five-slot split across the wrap
   * - D5
     - The derivative has ``clk`` at the inner corner, where the first
       section of the plan put it on the west edge beside the requests.
     - low
     - No change. Release 1.0 moved the clock entry to the inner corner for
       its insertion delay, and releases 1.1 and 2.0 keep it there.
     - the top check of pin sides and the integration notes
