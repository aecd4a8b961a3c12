Rebank note: fakeram_256x128 to fakeram_256x64
==============================================

The memory release qualified for stevia-cls withdraws the 256x128
single-port macro, and each bucket array moves onto ``fakeram_256x64``, two
macros for every withdrawn one. Nothing else in the kit changes.

Macro map
---------

A bucket is 512 bits: four 128-bit slots, slot 0 holding the highest
priority. Every partition holds one table of 256 buckets in eight macros, all
addressed by the same 8-bit bucket number.

===== ============ ====================== ======================
slot  rule bits    macro for bits 63:0    macro for bits 127:64
===== ============ ====================== ======================
0     127:0        ``u_macro_0``          ``u_macro_1``
1     255:128      ``u_macro_2``          ``u_macro_3``
2     383:256      ``u_macro_4``          ``u_macro_5``
3     511:384      ``u_macro_6``          ``u_macro_7``
===== ============ ====================== ======================

The instances sit in ``u_bucket_ram`` of each ``cls_partition``, so the block
holds 64 macros. Bits 63:0 of a slot hold the ports, protocol, prefix
lengths, wildcard flags and priority, and bits 127:64 the two addresses.

Behaviour
---------

All eight macros of a partition share address, chip enable and write enable,
and are read or written in the same cycle. A read still takes one cycle, so
the partition pipeline, the 48-cycle lookup latency and the throughput of one
lookup per cycle are those of the 256x128 plan. The macros have no bit mask,
so a bucket is always written whole, exactly as with the wider macro.

The kit's simulation model of ``fakeram_256x64`` ORs a write into the old
word, which would leave a cleared slot marked empty after an insert. The
macro overwrites the word, so the project simulates its own model with the
kit's ports, true overwrite and unknown read data in a cycle without a read.

Physical
--------

Twice as many macros, each half as wide in bits, converge on the four
104-bit comparators. The macros stand in two rows of four along the
partition's south edge. Each slot's pair faces the other across a 20 um
channel that holds the slot's read register and comparator, so each 128-bit
slot travels a short wire from two macros to one comparator.

Applying the release
--------------------

The setup script builds the list of macro views from the installed platform
at build time and leaves ``fakeram_256x128`` out, and every flow step reads
its macro views from that list. A check fails the build when any netlist,
DEF or database at either level names the withdrawn macro.
