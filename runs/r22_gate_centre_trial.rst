=============================================
r22: clock gates moved to their flops (trial)
=============================================

In r20 the flops under single clock gates spread by up to 99 ps at global
route, and engine 0's gate stood 59 um east of its flops' centre. This trial
tested whether the gate's position before the tree sets that spread. A copy
of ``flow/cts_prepare.tcl`` moved every clk_core gate to the centre of the
flops below it before ``clock_tree_synthesis``::

    g_engine\[0\].u_engine.u_clock_gate.u_cell moves 53.5 um to the centre of its 1017 flops
    g_engine\[3\].u_engine.u_clock_gate.u_cell moves 62.8 um to the centre of its 1017 flops
    u_own_table.u_mirror_gate.u_cell moves 10.8 um to the centre of its 896 flops

It ran the tree stage on r20's placement in a scratch clone, at 8 threads,
without the repair after the taps (3,216 s).

Result
======

Every tap came out exactly as in r20, to the tenth of a picosecond (for
example ``g_engine\[0\].u_engine.u_clock_gate.u_cell from clock_pad_net_2:
flops at 399.4 ps, -2.4 ps from the mean`` and engine 3's SRAM at 28.3 ps).
The builder places the gate beside the root of the tree that it grows for
the gate's flops, so the gate's own position before the tree has no effect.
The change was not kept.

The latest flop in r20 shows the actual cause. It is an engine 0 register
that placement put next to the dispatch unit, 140 um from the rest of its
engine, and the builder reaches it with a 96 um leaf wire::

    clkbuf_3_1_0_g_engine[0].u_engine.gated_clk  BUFx12_ASAP7_75t_L   56.9, 128.1   271.9   318.2     10
    clkbuf_leaf_75_g_engine[0].u_engine.gated_clk BUFx12_ASAP7_75t_L  152.5, 127.6   366.2   421.4     96
    g_engine[0].u_engine.event_out[34]$_DFFE_PP_ SDFHx1_ASAP7_75t_L  176.8, 138.6   450.7       -     35

So the spread under a gate comes from a few flops that sit far from their
engine, which the builder's clustering hangs on the nearest cluster of the
same gate. Separate leaf clusters for them, or a tap of their own, is the
next change to try.
