First routed partition and its sign-off
=======================================

The flow now runs from placement through the clock tree, global and
detailed routing, fill and GDS. The registers get a tree of LVT buffers
estimated on M5, and the eight macros a branch of their own from the clock
port: a leaf buffer between each slot's pair of clock pins, a root buffer
amid the leaves and delay buffers ahead of it, the last one sized so that
the branch comes nearest 40 ps ahead of the mean register arrival at SS.
Setup and hold are repaired with scan enable freed, so the shift paths get
their hold buffers, once on the built tree and once on the global routes.

The first whole sign-off run stopped in every check that reads the final
netlist, because a delay net and its buffer were both named
``macro_clk_delay0``::

    ERROR rtl  ... final.v:34207: ERROR: Cannot add cell `\macro_clk_delay0'
    because a signal with the same name was already created

The nets are now ``macro_clk_delayed*``, and the later stages fail when a
net shares an instance's name (``make test-late-checks`` plants one). The
next whole run passed 25 checks and failed two::

    FAIL  sdc   18 of 20 items passed, 478 s
          fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more:
          [0, 0] ns against the mean clock arrival at SS (max above 0)
    FAIL  ir    1 of 2 items passed, 816 s
          fail drop/VSS: 1.5579 % (at most 1), 10.9 mV at u_gate_p3.u_cell (57.726, 87.48)
    SIGNOFF FAIL cls_partition (not signed off): 25 passed; failed: ir, sdc

Timing passed with +15.4 ps of setup at SS and +6.9 ps of hold at FF, the
flow's own extraction having read +2.4 and +9.8. Routing, DRC (14,413
markers in 11 rules that stock blocks break too, not judged), LVS, equiv,
rtl, gatesim and power (61.3 mW, 56 of it the macros) passed. Both failures
are taken up in the next record.
