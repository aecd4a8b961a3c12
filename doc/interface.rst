Interface of stevia-cls
=======================

stevia-cls takes lookup and configuration beats on one 128-bit valid/ready
channel and returns one 48-bit result for every lookup and every
configuration packet on a valid-only channel. Lookup results leave in request
order, and reports as Order and latency gives. This page gives everything that
can be seen at the ports and at the partition boundary, with the numbers that
verification needs. The reference model in the testbench follows it.

All times are in cycles of ``clk``. Cycle ``k`` is the time between rising
edge ``k`` and edge ``k + 1``. A transfer on the request channel happens in a
cycle in which ``req_valid``, ``req_ready`` and ``rst_n`` are all high. A beat
that is not transferred has no effect, so ``req_valid`` and ``req_data`` need
not be held while ``req_ready`` is low.

Ports
-----

========== ===== ===== ======================================================
port       dir   width use
========== ===== ===== ======================================================
clk        in    1     core clock, 943 ps
rst_n      in    1     synchronous reset, active low
req_valid  in    1     request beat offered
req_ready  out   1     registered; the block takes a beat in this cycle
req_data   in    128   one beat (lookup, configuration header or key)
res_valid  out   1     registered; one result in this cycle
res_data   out   48    result of one lookup or one configuration packet
scan_en    in    1     scan shift enable, also the clock gates' test enable
scan_in    in    8     one bit per top-level scan chain
scan_out   out   8     one bit per top-level scan chain
========== ===== ===== ======================================================

Every port is registered next to its pins. ``scan_en`` must be low in
functional operation.

Rules and keys
--------------

A rule is 128 bits, and the same image is stored in a bucket slot.

======== ===== =====================================================
bits     width field
======== ===== =====================================================
127:96   32    source address
95:64    32    destination address
63:48    16    source port
47:32    16    destination port
31:24    8     protocol
23:18    6     source prefix length (0 to 32)
17:12    6     destination prefix length (0 to 32)
11       1     source port is a wildcard
10       1     destination port is a wildcard
9        1     protocol is a wildcard
8:0      9     priority, a larger value wins
======== ===== =====================================================

Bits 127:24 are the 104-bit key. A rule matches a packet key when the first
``source prefix length`` bits of the source addresses are equal, likewise for
the destination, and each port and the protocol are equal unless the rule
marks them as wildcards. A prefix length of 0 matches every address. A slot
whose source prefix length is above 32 is empty. A cleared slot holds zero
everywhere but the two prefix lengths, which are 63.

Request beats
-------------

Bits 127:120 of every beat carry its type code. The codes are far apart, so a
shifted or corrupted beat is not taken for another kind.

========= ======== ==========================================================
type      127:120  rest of the beat
========= ======== ==========================================================
lookup    0xA1     119:104 tag, 103:0 packet key
header    0xC2     119:116 opcode, 115:100 tag, 99:76 rule bits 23:0, 75:0 ignored
key       0xC5     119:104 tag (equal to the header's), 103:0 rule key
========= ======== ==========================================================

A configuration packet is a header beat followed by a key beat. Lookup beats
may stand between the two. The opcodes are:

====== ========= ===========================================================
opcode name      action
====== ========= ===========================================================
1      insert    add the rule
2      delete    remove one copy of the rule (all 128 bits equal)
3      sync      no change; the report carries the current version
4      occupancy release 1.1: read one table's state and rule count
====== ========= ===========================================================

A beat with any other type code, a key beat with no header pending or with a
different tag, a header that is followed by a second header, an opcode outside
1 to 3 (1 to 4 from release 1.1), and an insert or delete whose prefix lengths are above 32 each give
one report with status ``malformed``. For a header that is followed by a
second header or by a key beat with another tag, the report carries the
pending header's tag and the second beat is dropped too, unless it is a
header, which then becomes the pending one. For a lone key beat or an unknown
beat, the report carries bits 119:104 of that beat, and a pending header
stays pending. A bad opcode or a prefix length above 32 (in either field) is
found when the key beat completes the packet, and gives one report.

An insert or delete with a prefix length above 32 sends no token into the
chain. The rule set and the version stay as they were, and the report
carries the current version, as a sync report does. For example, an insert
whose source prefix length is 33 leaves every slot where it was and steps
nothing, and the next insert is placed as if that packet had never come.
Because of this, no slot is ever written with a source prefix length from 33
to 62. Every slot that a lookup or a token reads has a source prefix length of
0 to 32 (a rule) or 63 (a cleared slot).

Results
-------

``res_data`` carries one of two kinds of result. A lookup never produces
``hit`` = 0 together with a nonzero priority field, so a report is recognised
by exactly that pattern.

======== ===== ============================================================
bits     width lookup result
======== ===== ============================================================
47:32    16    tag of the lookup
31       1     hit
30:22    9     priority of the matching rule, 0 on a miss
21:0     22    handle: version (21:13), table (12:10), bucket (9:2), slot (1:0)
======== ===== ============================================================

On a miss the table, bucket and slot fields are 0 and the version is still
given.

======== ===== ============================================================
bits     width configuration report
======== ===== ============================================================
47:32    16    tag of the packet
31       1     0
30       1     1
29:22    8     status
21:0     22    version (21:13), and the rule's table, bucket and slot (12:0)
======== ===== ============================================================

Status bits 3:0 give the outcome, and bits 6:4 flag work that the packet
started.

===== ============ ============================================================
code  name         meaning, and what bits 12:0 hold
===== ============ ============================================================
1     inserted     the rule was placed; where it was placed
2     deleted      one copy was removed; where it was
3     not_found    delete found no equal rule; 0
4     no_room      insert could not place the rule, which is not in the set; 0
5     malformed    see Request beats; 0
6     sync         nothing changed; 0
7     occupancy    release 1.1: the queried table's state, see below
===== ============ ============================================================

===== =================================================================
bit   flag
===== =================================================================
4     a split ran (a disabled table was enabled)
5     a table was disabled (its last rule was deleted or merged away)
6     a merge was tried and its table stays enabled, for want of room
===== =================================================================

Occupancy query (release 1.1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds opcode 4, ``occupancy``, which reads how full one table is.
It is a header beat and a key beat like every packet, and the key beat's key
is ignored. Header rule bits 2:0 name the table; the other rule bits are
ignored, and no prefix-length check applies. The report has status 7 with
flags 6:4 zero, and bits 12:0 hold:

===== =================================================================
bits  field
===== =================================================================
12    the table is enabled
11    the table is swept (all its slots cleared since it was last disabled)
10:0  its rule count, 0 to 1,024; 0 for a disabled table
===== =================================================================

The count of a disabled table is 0 whatever the update engine's counter
holds: the counters have no reset, so after a reset that left rules in a
table, or for a table never enabled since power-up, the count is given
through the enable bit. The query steps no version, and its report carries
the current version, as a sync report does. It runs in packet order like any
other packet, so its count includes every change of every earlier packet,
the moves of a split or merge included, and none of a later packet's. It
costs one launch slot, as a sync report does, so latency and throughput are
those of release 1.0. Release 1.0 reports opcode 4 as ``malformed``.

The version in a result is the one that the lookup or report saw at launch,
so the handle names exactly one rule of the rule set that it saw.

Order and latency
-----------------

Every lookup result leaves exactly 48 cycles after its transfer: a lookup
transferred in cycle ``c`` has ``res_valid`` high in cycle ``c + 48``, so
lookup results leave in request order. A report leaves after its packet's
work is done, in a launch slot that the block books for it, so it never
displaces a lookup result. A report leaves 48 cycles after the cycle, with
``req_ready`` low, whose slot it booked. Reports leave in the order of the
beats that complete them: a packet's key beat, or the malformed beat itself.
Each report leaves after the result of every lookup transferred before that
beat. Between a report and the lookups transferred after that beat the order
is free.
``res_valid`` has no backpressure.

Each lookup sees the rule set as it was before or after each change, never
part of one. A lookup transferred before a configuration packet's header can
still see the old rules, and one transferred after its report has left sees
the new ones. Between these two points the order is free: the lookup sees one
of the two rule sets, and its version tells which.

Version
-------

The version is a 9-bit counter, 0 after reset, that steps by one (modulo 512)
whenever an insert, delete, move or directory token enters the partition
chain, whether or not the token changes anything. Clear, read and report
tokens leave it alone. A lookup or report carries the value in force when it
entered the chain. One packet steps the version at most 7 times (a split:
insert, directory, four moves and the insert again, with four slots), so with
the control processor's four credits fewer than 32 steps are ever unreported,
far from the 512 at which a handle's version repeats.

Flow control
------------

The control processor keeps at most 4 configuration packets outstanding. A
packet is outstanding from the transfer of its header until its report leaves.
The configuration queue holds 12 beats, which covers 8 beats of outstanding
packets, malformed beats and the beats in flight.

``req_ready`` is low in a cycle for one of two reasons:

* The launch slot of a beat transferred in that cycle is booked for a token.
  The block books slots ahead, so an accepted lookup never waits.
* The configuration queue has no more free entries than beats that can still
  arrive before ``req_ready`` falls (4). This does not happen while the
  control processor keeps to its credits, because the engine takes a
  packet's two beats out of the queue when it starts the packet.

An unknown beat or a lone key beat takes no credit. When such beats fill the
queue, ``req_ready`` falls for the second reason, and each still gets its
report.

The engine books on average at most one slot in five. After it books a token
of cost ``k`` slots, its next booking comes at least ``5 * k`` cycles later.
Over a long split or merge at least 797 lookups in every 1,000 cycles are
therefore taken, and 800 on average, against the 750 that the specification
asks for.

Reset
-----

``rst_n`` is sampled on each rising edge. Let edge ``R`` be the first that
samples it low and edge ``H`` the first that samples it high again. The
reset must be at least 4 cycles long (``H - R >= 4``). A reset may begin in
any cycle after ``H``.

=============== ========================================================
signal          behaviour
=============== ========================================================
``req_ready``   low from cycle ``R`` through cycle ``H + 3``, and first
                high again in cycle ``H + 4``
``res_valid``   low from cycle ``R`` until the result of a beat
                transferred in cycle ``H + 4`` or later
transfers       none happens in a cycle in which ``rst_n`` is low, even
                with ``req_ready`` high (cycle ``R - 1``); beats
                transferred earlier are dropped with no result
=============== ========================================================

The reset clears the queue, every pipeline stage, the directory (all tables
disabled and not swept), the version and the booking. It does not clear the
bucket memories, whose contents are undefined after power-up. No slot is
booked for a launch before that of a beat transferred in cycle ``H + 8``, so
``req_ready`` is high in cycles ``H + 4`` to ``H + 7``.

After reset the engine sweeps every disabled table empty in the background,
table 0 first, one clear token per bucket. Lookups miss in disabled tables.

Update algorithm
----------------

The engine executes one configuration packet at a time, in arrival order,
and follows the rules below exactly, so the control processor can follow
every placement. Hashing, masks and tokens are defined after the algorithm.
The engine may book further read tokens, each one slot under the booking
rule.

Table masks
~~~~~~~~~~~

A table has a mask of two prefix lengths and three exact-match flags (source
port, destination port, protocol). A rule is compatible with a mask when both
of its prefix lengths are at least the mask's, and it is no wildcard in a
field whose exact-match flag is set. Its bucket in that table is the hash of
its key masked by the table's mask.

Insert
~~~~~~

1. An insert token travels the chain. Each enabled table that is compatible
   with the rule, in chain order, looks at the rule's bucket. The first whose
   bucket has an empty last slot takes the rule, and later tables ignore it.
2. Within a bucket the rule goes before the first slot that is empty or holds
   a lower priority, so slots stay sorted by priority and equal priorities
   keep their order of insertion. The maximum priority of the table is
   raised to the rule's if it is lower.
3. If no table took the rule, a split runs (below).

Split
~~~~~

1. The target is the lowest-numbered disabled table. If there is none, the
   report is ``no_room``. The choice depends on the directory alone. If the
   target is not swept yet, the engine finishes sweeping it first.
2. The source is the first enabled table that is compatible with the rule,
   in chain order, and its bucket for the rule is full. The engine reads its
   four slots. If no enabled table is compatible, there is no source and the
   set below holds the new rule alone.
3. The set is the new rule and the source bucket's rules. The target's mask
   is the shortest prefix lengths found in the set, with an exact-match flag
   for each field that no rule of the set marks as a wildcard. Its maximum
   priority is the highest in the set. A directory token enables the target
   with that mask and maximum priority.
4. For each source rule in slot order, the engine reads the last slot of its
   bucket in the target. If that slot is empty, a move token takes the rule
   from the source to the target. Otherwise the rule stays. A move raises the
   target's maximum priority as an insert does. The source table stays
   enabled even when every rule has left it.
5. The insert of step 1 is tried once more. Its report carries flag 4, and is
   ``inserted`` or ``no_room``.

Step 4 never finds a full target bucket. The target was swept while it was
disabled, and nothing writes it before the directory token of step 3,
because inserts, deletes and moves act only in enabled tables and the engine
runs one packet at a time. At most four rules move into the empty table per
split, one for each source slot. When the engine reads a rule's bucket in the
target, at most three rules have arrived before it, so even if all three
share that bucket its last slot is still empty. Every source rule therefore
moves, and the branch in which a rule stays in the source is never taken. The
testbench asserts this in every run, and no run covers that branch. It
follows too that a move token always finds room at its destination.

Delete
~~~~~~

1. A delete token travels the chain. Each enabled compatible table, in chain
   order, looks for a slot equal to the rule in all 128 bits. The first found
   is removed, and the slots behind it move up by one, leaving the last slot
   empty. Maximum priorities are not lowered.
2. If nothing was found, the report is ``not_found``.
3. If the table that held the rule is now empty, a directory token disables
   it (flag 5), and it is swept again in the background.
4. If it now holds one rule, the engine merges it. It reads slot 0 of the
   table's buckets from bucket 0 upwards until it finds that rule. Then, for
   each other enabled table that is compatible with the rule, in chain order,
   it reads the last slot of the rule's bucket there. The first with an empty
   last slot gets the rule by a move token, and a directory token disables
   the merged table (flag 5). If none has room, the rule stays and the table
   stays enabled (flag 6).

A move never loses or doubles a rule, because the engine reads the
destination before every move, runs one packet at a time, and lookups never
write.

Background sweep
~~~~~~~~~~~~~~~~

While no packet is executing, or while a split waits for its target, the
engine clears the buckets of the lowest-numbered table that is disabled and
not swept, bucket 0 first. Once all 256 are clear the table counts as swept.
The engine books one clear every 5 cycles, so a table takes about 1,280
cycles. A packet that arrives in the middle of a sweep is executed first, and
the sweep goes on afterwards. A table whose sweep is pre-empted by that of a
lower-numbered table is swept again from bucket 0.

Hash
~~~~

The bucket address is 8 bits. The masked key is cut into 13 bytes,
``byte[i] = key[8*i+7 : 8*i]`` for ``i`` from 0 to 12, and the address is the
exclusive OR of ``rotate_left(byte[i], i mod 8)``. Masking zeroes the address
bits beyond each prefix length, and each port or the protocol whose
exact-match flag is clear.

Partition boundary
------------------

The eight partitions form a chain, table ``t`` in partition ``t``, fed by the
top's launch register. A word travels the chain with these fields, as
``up_*`` inputs and ``dn_*`` outputs of ``cls_partition``. Every ``up_*``
input is registered at the boundary (stage P1) and every ``dn_*`` output comes
straight from a register (stage P5), so a word spends exactly five cycles in
a partition.

=========== ===== ==========================================================
field       width use
=========== ===== ==========================================================
valid       1     a word is present
kind        3     0 lookup, 1 insert, 2 delete, 3 move, 4 read, 5 directory,
                  6 clear, 7 report
data        128   lookup: key in 127:24; rule tokens: the rule; read: the slot
                  read; directory: the new entry; report: unused
tag         16    lookup or packet tag
version     9     version at launch
hit         1     lookup: a match so far; tokens: done (placed, found, read)
prio        9     lookup: best priority so far; report: status with bit 8 set
loc         13    table (12:10), bucket (9:2), slot (1:0) of the best match or
                  of the token's work
table       3     target table of read, directory, clear and move (source)
bucket      8     bucket of read and clear
slot        2     slot of read
dest        3     destination table of move
=========== ===== ==========================================================

Insert and delete act in a table only while ``hit`` is still 0, the table
is enabled and the rule is compatible with its mask. A move acts at its source
and at its destination only while those tables are enabled, and a full
destination bucket leaves ``hit`` at 0. A read also returns its table, bucket
and slot in ``loc``. Every word leaves the partition with its other fields
unchanged, a directory word included.

``table_id[2:0]`` is a static input that gives the partition its table
number. A directory word carries ``{maximum priority[8:0], exact flags[2:0],
destination length[5:0], source length[5:0], valid}`` in data bits 24:0.

Inside the partition, stage P2 hashes, decides and drives the macros, P3
registers the read data beside the macros, P4 compares the slots, and P5
selects and merges. A lookup reads its bucket unless the table is disabled or
the incoming best already has a hit whose priority is at least the table's
maximum, in which case chip enable stays low on all eight macros. Ties go to
the earlier partition, since a later one only replaces the best with a
strictly higher priority. Within a bucket the first matching slot wins.

A token that writes (insert, delete, move) reads its bucket in P2, forms the
new bucket in P3 and P4, and writes all eight macros three cycles later. The
three launch slots behind it are booked empty, so the write has the macros to
itself and no lookup reads the bucket in between. A clear writes in its own
P2 cycle. A directory token takes effect in P2. Read, directory, clear and
report tokens cost one launch slot, and insert, delete and move cost four.

Five-slot derivative (release 3.0)
----------------------------------

Release 3.0 is release 1.1's block with five slots in a bucket instead of
four. Everything above holds for it, with the changes given here. Ports,
beats, opcodes, status codes, flags, the result's 48 bits and the cycle
behaviour stay as they are.

Buckets and capacity
~~~~~~~~~~~~~~~~~~~~

A bucket holds five 128-bit slots, 640 bits, sorted by priority as before.
A table holds 256 x 5 = 1,280 rules and the block 10,240. Slot ``s`` sits in
macros ``2s`` (rule bits 63:0) and ``2s + 1`` (rule bits 127:64), so a
partition has ten ``fakeram_256x64`` macros and the block 80. Every write is
the whole bucket, all ten macros in one cycle, and the skip decision drives
chip enable on all ten.

Handle and chain word
~~~~~~~~~~~~~~~~~~~~~

The slot number needs three bits, so the location grows to 14 bits and the
version shrinks to 8, and the handle keeps its 22 bits.

======== ===== ============================================================
bits     width handle field, release 3.0
======== ===== ============================================================
21:14    8     version
13:11    3     table
10:3     8     bucket
2:0      3     slot, 0 to 4; the values 5 to 7 never occur
======== ===== ============================================================

A configuration report carries the version in bits 21:14 and the rule's
table, bucket and slot in bits 13:0, laid out as in the handle. For the
outcomes that carry no location, bits 13:0 are 0. The occupancy report
keeps its fields in bits 12:0, and bit 13 is 0.

In the partition chain the word's ``version`` field has 8 bits, ``loc`` has
14 bits (table 13:11, bucket 10:3, slot 2:0) and ``slot`` has 3 bits. The
other fields keep their widths.

Version
~~~~~~~

The version is an 8-bit counter, modulo 256, that steps on the same tokens
as before. A split steps it at most 8 times (the insert, the directory
token, five moves and the insert again). A delete steps it at most 3 times:
the delete, and then either a directory token that disables the emptied
table or, when the table holds one rule, the merge's move and directory
token. A merge starts only when its table holds exactly one rule, so it
never moves more than one rule. With the control processor's four credits
at most 4 x 8 = 32 steps are unreported at any time, an eighth of the 256 at
which a handle's version repeats.

Split
~~~~~

A split reads the source bucket's five slots and moves at most five rules,
one for each source slot, in slot order. When the engine reads a rule's
bucket in the target, at most four rules have arrived there before it, so
the fifth, last slot is still empty and every source rule moves. As with
four slots, the branch in which a rule stays in the source is never taken,
and the testbench asserts this in every run.

Booking and throughput
~~~~~~~~~~~~~~~~~~~~~~

The booking rule is unchanged. After the engine books a token of cost ``k``
slots, its next booking comes at least ``5 * k`` cycles later, and a writing
token (insert, delete, move) costs four slots booked together. A split at
five slots has one move more, so it takes longer, but the share of launch
slots that it takes is the same: at least 797 of every 1,000 cycles launch
lookups, and 800 on average, against the 750 that the specification asks
for.

Occupancy query
~~~~~~~~~~~~~~~

The count in bits 10:0 runs from 0 to 1,280 and still fits its 11 bits.
