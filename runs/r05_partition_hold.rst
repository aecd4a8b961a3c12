Hold buffers in the partition
=============================

The routed partition carried 897 hold buffers (77.2 um2) on the RTL without
the move flag. For each buffer chain we took the pin that it ends on and
the worst hold path through that pin at FF. Of the 663 pins, 195 were on
paths from the ``up_*`` inputs to the P1 registers, and most of the rest
were between pipeline registers on different clock gates, such as
``read_data`` to ``write_data`` (69) and ``p2_word`` to ``p3_word`` (47).

Two causes stood behind them. The gated branches of the clock tree were
clocked up to 26 ps apart at SS and 21 ps at FF, which is hold to pad on
every path between them, and the chain budget asked the receiving
partition for the whole of each boundary's hold. Its inputs took ``-min 0``
from the mean arrival, as if the upstream register's clock-to-output and
the channel added nothing, while the driving partition's outputs were also
held only to ``-min 0``. The driving side showed 47.8 ps of slack there at
FF: a ``dn_*`` pin is a P5 register's output behind an inverter and an
output buffer. So the partition padded the inputs for a delay that the flat
design always has.

The shorter tree of the top insertion record (r04) cut the spread between
the gates, and the budget is now split at the pins. Each ``dn_*`` output is
held to stay steady for 35 ps after the mean arrival (``-min -35``), which
the partition meets with about 12 ps to spare, and each ``up_*`` input
counts on those 35 ps (``-min 35``). ``rst_n`` keeps ``-min 0``, since the
top's reset tree drives it. The partition's ``[[timing.port]]`` for
``up_*`` says the same.

============================================ ====== ====== =======
routed partition, FF                         before tree   budget
============================================ ====== ====== =======
hold buffers                                 897    578    128
their area, um2                              77.2   --     9.5
design area, um2                             7,137  7,122  7,070
pins served                                  663    377    124
of them on paths from ``up_*``               195    196    0
flow's worst hold, ps                        7.5    10.6   8.9
flow's worst setup at SS, ps                 +26.2  +16.7  +14.2
============================================ ====== ====== =======

The flow's power at TT without activity was 32.9 mW before and after, so
the buffers' share is below its resolution. Sign-off's power and the flat
timing across the partition edges of the final layout are in the top's
record of its closing runs.
