Integration notes
=================

stevia-cls is delivered as one hardened top, ``stevia_cls``, with eight
copies of the hardened partition ``cls_partition`` inside it. The chip
places two instances, one per direction. This page lists what the chip must
provide and what it gets.

Hand-off views
--------------

``make handoff`` builds, for each level, the GDS, the LEF abstract, Liberty
at SS, TT and FF (written one corner per session), the final netlist, SPEF
per corner and the SDC of both modes. The partition's GDS is merged into the
top's, so the chip needs only the top's views. The macros are black boxes in
the GDS, as the kit ships them without layout.

Placement
---------

The block is an L, 698.81 x 349.38 um, with its northeast quarter notched.
The action stage that takes the results is meant to sit in the notch.
Requests enter on the west edge and results leave on the notch's
south-facing edge, so the header parser belongs to the west of the block.
The block routes signals on M1 to M7 and its supply on M8 and M9. The chip's
routing must not use M1 to M7 over the block.

Power
-----

The block expects a bump array over it, VDD and VSS each on a 40 um square
grid and offset by half a pitch, with 16 um pads over its M9 straps. Its
static drop was planned at 1.5% at the top and 1.0% inside a partition, so
the chip's grid must keep its own share of the 2.5% per rail above the
bumps. The supply is a single 0.7 V domain.

Clock and reset
---------------

``clk`` is a single clock, 943 ps in function and 10 ns in scan shift, with
no other clock and no crossing inside. The block's insertion delay is held
to 300 ps at SS, and its port budgets count from the mean clock arrival at
its port registers, so the chip balances the block's ``clk`` pin as a sink
with that latency. ``rst_n`` is synchronous and active low. It must come from
a register near the west edge, because it has a budget of 150 ps outside the
block, and it must stay low for at least 4 cycles. The exact cycles in which
``req_ready`` and ``res_valid`` fall and rise are in the interface
specification (Reset).

Interfaces
----------

The request channel is a valid/ready channel with a registered ready. The
parser must not count a beat as taken in a cycle in which ``rst_n`` is low.
The control processor shares the channel for configuration packets and must
keep at most four packets outstanding, taking a credit back with each
report. Reports and lookup results share the result channel, which has no
backpressure. A result with ``hit`` = 0 and bit 30 set is a report and must
not be taken for a lookup verdict. The encodings are in the interface
specification.

Test
----

``scan_en`` selects scan shift and also enables every clock gate. There are
eight chains, ``scan_in[k]`` to ``scan_out[k]``, each made of the top's own
flip-flops followed by the four chains of partition ``k``. The scan flops
have only an inverted output, so a chain may invert the shifted data; the
scan shift simulation of the project gives each chain's length and parity.
