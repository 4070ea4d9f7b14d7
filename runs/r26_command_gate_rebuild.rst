=============================================================
r26: rebuild with the engines' command gates and clk_reg tree
=============================================================

This run rebuilds the block from synthesis in a fresh clone
(``/var/cache/qrt-rel15``, build folder empty at its start) with two changes
that r24 and r25 called for:

- RTL, commit ``1a27b8c``: each engine's command ID, sequence number and slot
  moved to registers behind a second clock gate of the engine, enabled in the
  cycle a command is taken (the specification, sections Scan and clock gating
  and Status). These registers are read only by the engine's event and notice
  outputs, so placement puts them beside dispatch and the own table, 100 to
  150 um from the rest of the engine. On the engine's gate they gave its clock
  tree its latest leaves (r24: 71, 60 and 82 such registers in engines 0, 1
  and 5). The bench (11 of 11 runs), coverage (99.4% of lines, 99.2% of
  branches), mutants (29 of 30 and 19 of 20, the two survivors of r14) and
  the four-state simulation pass on it.
- Tree stage, commit ``eee7014``: the ``clk_reg`` net is on the tree
  builder's list again (r25's hold misses).

Synthesis, floorplan and both placement stages ran at commit ``1a27b8c``;
the tree stage was stopped once at that commit, after 40 min, when r25's
hold misses were traced to ``clk_reg``, and ran again from the placement at
``eee7014``. The stages from the tree on are those of ``eee7014`` and later
commits, which changed only the ECO's scripts::

    synth: 724 s
    floorplan: 193 s
    global_place: 1206 s
    place: 1076 s
    cts: 3687 s
    grt: 1918 s

Floorplan
=========

The second gate opens only when a command is taken, so the 93 payload
registers of each engine lose their hold multiplexers::

    utilization PASS 2_floorplan.odb 54.73%, aspect 1.5000 (limits 54 +/- 1%, 3:2 within 1%)

against 55.01% with r14's RTL (r23 and r25), on 122,693 cells in place of
124,098. The outline is the one fixed at freeze.

Clock tree
==========

The tree builder now reports the command gates and ``clk_reg``::

    [INFO CTS-0010]  Clock net "clk_reg" has 60 sinks.
    [INFO CTS-0010]  Clock net "g_engine\[0\].u_engine.command_clk" has 93 sinks.
    [INFO CTS-0010]  Clock net "g_engine\[0\].u_engine.gated_clk" has 924 sinks.

Each gate was tapped on the global route as before. All but two gate groups
came within 12.3 ps of the ungated mean; engine 3's main gate stayed 30.7 ps
early and dispatch queue 2's gate 19.6 ps early::

    g_engine\[0\].u_engine.u_clock_gate.u_cell from clock_pad_net_2 with a relay: flops at 401.5 ps, +3.3 ps from the mean
    g_engine\[3\].u_engine.u_clock_gate.u_cell from clock_pad_net_2: flops at 367.5 ps, -30.7 ps from the mean
    u_dispatch.g_queue\[2\].u_gate.u_cell from clknet_0_clk_core with a relay: flops at 378.6 ps, -19.6 ps from the mean

``scripts/metrics/clock_groups.tcl`` on ``5_1_grt.odb``, with a SPEF of a
fresh global route of that database (as in r20)::

    clock_groups: 16134 flops, arrival min 322.7 mean 369.1 max 405.0 ps, skew 82.3 ps
    g_engine[0].u_engine.u_clock_gate.u_cell        924   365.3   372.0   382.3   17.1
    g_engine[1].u_engine.u_clock_gate.u_cell        924   354.5   367.6   383.3   28.8
    g_engine[3].u_engine.u_clock_gate.u_cell        924   322.7   337.4   368.4   45.7
    g_engine[4].u_engine.u_clock_gate.u_cell        924   373.2   383.9   405.0   31.7
    g_engine[5].u_engine.u_clock_gate.u_cell        924   366.6   373.1   379.9   13.3

==============================  ==================  ==================
Figure at global route          r20                 r26
==============================  ==================  ==================
Skew at SS                      124.2 ps            82.3 ps
Insertion at SS                 326.5 to 450.7 ps   322.7 to 405.0 ps
Spread under engine 0's gate    99.0 ps             17.1 ps
Spread under engine 5's gate    71.4 ps             13.3 ps
SRAM lead at SS                 21.7 to 71.4 ps     31.9 to 64.0 ps
Skew at FF                      102.7 ps            59.3 ps
==============================  ==================  ==================

The spread under the engine gates that r24 traced to the payload registers
is gone. The skew that is left comes from engine 3's gate group, whose tap
left it 30.7 ps early on the tree stage's route (its earliest flop at 322.7
ps), and from engine 4's latest leaves (405.0 ps). Without engine 3's group
the flops span 345.2 to 405.0 ps. Insertion and the SRAM lead now meet their
limits at this stage.

Timing
======

The tree stage repaired on the placement estimate, as in r20, and its hold
repair ran to its end this time (3,017 hold buffers, mostly at SRAM write
data pins, against 261 in r20, which stopped at -20.4 ps). The global-route
stage::

    [INFO GRT-0096] Final congestion report:
    Total          6376306       1677747           26.31%             0 /  0 /  0
    final |       0 |    2309 |       97 |      8 |    60 |    +0.1% |   12.230 |  -104262.4 |        0.0 |    154 | u_dispatch.u_map.g_bank\[0\].u_sram.u_macro/addr_in[5
    [INFO RSZ-0032] Inserted 263 hold buffers.

===================================  ==================  ==================
Figure (flow estimate)               r20 global route    r26 global route
===================================  ==================  ==================
Setup (40 ps aim)                    +0.97 ps            +12.23 ps
Hold (10 ps aim)                     +10.01 ps           +10.08 ps
Overflow                             0                   0
===================================  ==================  ==================

Layout at global route
======================

.. image:: images/r26_grt.png
   :width: 100%

Detailed route
==============

``make route`` at commit ``eee7014`` (14 threads, alone on the machine but
for short scripts) took 5,364 s and ended with no violation::

    [INFO DRT-0199]   Number of violations = 52435.
    [INFO DRT-0199]   Number of violations = 9667.
    [INFO DRT-0199]   Number of violations = 7219.
    [INFO DRT-0199]   Number of violations = 269.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 16:49:59, elapsed time = 01:21:57, memory = 39746.06 (MB), peak = 45976.84 (MB)
    Total wire length = 981576 um.
    Elapsed time: 1:28:39[h:]min:sec. CPU time: user 63401.47 sys 1258.37 (1215%). Peak memory: 47080280KB.

The wire is 981,576 um with 1,479,716 vias, against r23's 1,047,491 um.
The picture above, drawn again from ``5_route.odb`` by ``flow/place_image.py``,
came out byte for byte the same, since the route moves no cell and the
picture leaves out wires and fill. The
stage peaked at 47.1 GB, within a few hundred megabytes of the machine's
memory, with under 1 MB in its swap file.

What was not run
================

The ECO, the finish stage and the sign-off have not run on this rebuild; the
next ``make finish`` in the clone starts from this route. The engine 3 tap
was not traced further.
