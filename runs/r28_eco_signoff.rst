=================================================
r28: timing ECO of r27's route, and the sign-off
=================================================

This run takes r27's detailed route (the present RTL) through the timing
ECO, both rounds, and the finish stage, in the same clone
(``/var/cache/qrt-rel16``) updated to commit ``98b3531``. That commit adds a
capture-clock step to the ECO. ``make finish`` reported synthesis to detailed
route unchanged and ran the ECO (6,034 s) and the finish stage (672 s). The
sign-off command then ran in full on the final database, with the project's
own checks beside it. Nothing else ran beside the ECO's router.

Capture clock of the head-write decision
========================================

On r27's extracted route, ``u_dispatch.held_write`` missed setup by 61.8 ps.
Its data path takes 1,005 ps from dispatch's state register, through the
decode of the bucket-head read index, a 128-way head select and the compare
with the freed level, so even with no skew it misses by about 6 ps. The ECO's
repair alone had reached -27.3 ps on its estimate (r27). Its outputs, the
enables of the 128 heads, have 430 ps of setup slack, and its input 108.7 ps
of hold at FF::

    u_dispatch.held_write$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1384.71 1446.54  -61.84 (VIOLATED)
    u_dispatch.head_row[494]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1395.66  965.60  430.06 (MET)

The ECO now gives such a flop a later clock before it repairs. A flop that
misses setup by more than 20 ps on the extracted wires gets buffers of the
tree's type (``BUFx12_ASAP7_75t_L``) in front of its clock pin, one at a
time, each measured before the next. The delay is bounded by its output
slack less the setup margin, its input hold slack less the hold margin, and
the latest ``clk_core`` flop arrival, so the tree's skew and insertion do
not grow.

ECO
===

First round, on r27's route::

    ECO: 13 clock pins of clknet_3_5__leaf_g_engine\[5\].u_engine.gated_clk get BUFx12_ASAP7_75t_L at 252.57015384615386 140.4
    ECO: u_dispatch.held_write$_SDFF_PP0_ misses setup by 61.8 ps, clock delay allowed 55.4 ps (arrival 363.7 of 419.2, outputs 400.1, hold 93.7)
    ECO: u_dispatch.held_write$_SDFF_PP0_ gets 2 BUFx12_ASAP7_75t_L in front of its clock pin, 49.4 ps later
    === before repair: extracted wires over the route estimate
    worst slack max -19.93
    worst slack min -9.06
    max slew violations: 15
    [INFO RSZ-0032] Inserted 632 hold buffers.
    === after repair, changed nets estimated
    worst slack max 2.17
    worst slack min 15.01
    max slew violations: 0
    ECO: 1150 cells added or resized, 2410 nets with new guides

The route kept 124,520 nets' wires and routed 2,595 from their guides in one
attempt (34 min, 0 violations, 47.7 GB peak). Extracted, that route read far
worse than the repair's estimate, on the same dispatch paths::

    === routed database, extracted
    worst slack max -77.51
    tns max -660.03
    worst slack min 6.76
    max slew violations: 9

The cause of the 80 ps between the estimate and the route was not traced.
In a session of our own on the final database, neither ``repair_design``
nor ``repair_timing`` replaced the extracted parasitics of nets that they did
not touch (both started from sign-off's -14.86 ps). That leaves the nets that
the round changed and the cells that it moved.

The second round repaired on that extraction. Seven flops got one capture buffer each
(25.7 to 27.0 ps): four ``u_level_table.pending_wdata`` bits, two
``u_dispatch.walk_purpose`` bits and ``u_dispatch.walk_row[1]``.
``held_write`` had only 5.7 ps of room left::

    === after repair, changed nets estimated
    worst slack max 10.69
    worst slack min 10.31
    max slew violations: 0
    ECO: 68 cells added or resized, 186 nets with new guides

Its route kept 126,798 nets' wires and routed 340 (28 min, 0 violations,
47.8 GB peak). The final route has 1,040,854 um of wire and 1,545,676 vias.

Sign-off
========

``signoff run signoff/qrt.toml --only slack,electrical,clocks`` (853 s,
``-j 6``) ran beside the whole run with ``--record`` (``-j 8``), each with its
own output folder. Both modes are timed with every flop clocked, since the
shift constraints now hold ``scan_en`` at the scan flops. The ``electrical``
failure is the pending row of commit ``98b3531``, which this record's commit
removes::

    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.014862 ns (at least 0), u_dispatch.state[0]$_SDFFE_PP0P_/QN to u_dispatch.held_write$_SDFF_PP0_/D; 2 of 34152 endpoints miss, by 0.0166 ns in all
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row qrt:electrical: remove the row
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 110.44 ps (at most 60), g_engine[3].u_engine.command_scr[43]$_DFF_P_/CLK; 17 of 16391 pins over
            fail slew/shift/TT: 110.44 ps (at most 60), g_engine[3].u_engine.command_scr[43]$_DFF_P_/CLK; 17 of 16391 pins over
    FAIL  rtl          5 of 6 items passed
            fail registers: 9 of 17171 registers' next states differ from the RTL: u_own_table.mirror_level[1][0], u_own_table.mirror_level[1][1], u_own_table.mirror_level[1][2], u_own_table.mirror_level[1][3], u_own_table.mirror_level[1][4] and 4 more

The whole run took 65 min and ended::

    PASS  gatesim      22 of 22 items passed
    PASS  routing      6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    OPEN  faults       5 of 7 items passed
            error metrics_utilization: the command fails without the fault
            error metrics_clock: the command fails without the fault
    SIGNOFF FAIL qrt (not signed off): 23 passed; failed: rtl, clocks, electrical; open: slack, faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

IR drop is 2.45% on VDD and 2.70% on VSS, and the route has 0 opens, shorts
or violations on 127,138 signal nets. ``runs/signoff.csv`` now holds this
run's figures.

Worst slack of each mode and corner, from the check's reports (ps):

======  =======  =======  =======  =======  =======  =======
Mode    SS setup TT setup FF setup SS hold  TT hold  FF hold
======  =======  =======  =======  =======  =======  =======
func    -14.9    +196.0   +229.4   +28.1    +20.5    +10.3
shift   +762.6   +841.3   +883.0   +28.1    +20.5    +10.3
======  =======  =======  =======  =======  =======  =======

The second setup miss is ``u_dispatch.state[1]`` at -1.7 ps, from the same
state register. Hold is worst at FF between two engine 5
registers (``succ_qty[12]`` to ``double_a[78]``), and no pin is over the 200 ps slew limit, which removes
the ``qrt:electrical`` pending row.

The clock-pin slew that the ``clocks`` check holds to 60 ps at TT is over on
17 flops, all of them command registers behind the command gates of engines
3 and 5 (worst 110.4 ps at TT, 117.0 ps at SS and 107.9 ps at FF). Those
registers sit beside dispatch, far from the rest of their engine, and their
leaf wires are long. The ECO's clock-pin step looks only for pins over the
200 ps limit, so it left them.

The ``rtl`` check pairs registers of the final netlist with the RTL's by
name. Synthesis mapped the own table's 64 x 8 mirror of levels into two
256-bit words, named ``mirror_level[0][0]`` to ``[0][255]`` and
``mirror_level[1][0]`` to ``[1][255]``, while the RTL names each slot's byte
``mirror_level[SLOT][BIT]``. The eight registers reported as differing are
``mirror_level[1][0]`` to ``[1][7]``, the eight reported without a partner
are ``mirror_level[0][8]`` to ``[0][15]``, and ``slot_set[1]`` reads them.
The names of the second word's first byte are the RTL's names of slot 1.
Yosys, run on the same RTL with ``synth -flatten -run begin:fine``, logs the
widening::

    Widening base width of memory u_own_table.mirror_level in module qrt by factor 32.

A widened word holds 32 consecutive slots, so the netlist's
``mirror_level[0][8]`` to ``[0][15]`` are slot 1 and its ``mirror_level[1][0]``
to ``[1][7]`` are slot 32. The check paired the latter with the RTL's slot 1
by name, and the item is listed as a fault of the command. No own check
stands in for it yet. A synthesis that keeps one word a slot
(``memory_share -nowiden``) would give names that agree, and takes a
rebuild.

Own checks
==========

On the final database, beside the sign-off run (``make metrics``,
``make scan-shift``, ``make b0-forecast``)::

    utilization FAIL 2_floorplan.odb 55.32%, aspect 1.5000 (limits 54 +/- 1%, 3:2 within 1%)
    utilization PASS 6_final.odb 58.07%, aspect 1.5000 (reported, no limit)
    slvt PASS 6_final.odb 3.35% (4244 of 126718 cells, limit 32%)
    hold_buffers PASS 6_final.odb 1.84% (4363 buffers, 318.1 of 17249.3 um2, limit under 8%)
    clock FAIL slow 6_final.odb: 1 misses; clk_core skew 84.4 insertion 308.3..392.6; clk_reg skew 2.3 insertion 64.4..66.7; SRAM lead 31.8..75.1 ps
    clock PASS fast 6_final.odb: clk_core skew 62.0 insertion 191.0..253.0; clk_reg skew 2.4 insertion 37.3..39.7; SRAM lead 15.8..42.8 ps
    16 chains, 16387 scan flops, 2278 shift cycles
    SCAN SHIFT PASS
    B0 forecast at slow: 0 of 34128 endpoints under 10 ps hold slack (worst 28.1 ps), 17 of 125086 data nets over 140 ps (worst 188.4 ps), 0.01% of 126593 cells
    B0 forecast at fast: 0 of 34128 endpoints under 10 ps hold slack (worst 10.3 ps), 7 of 125086 data nets over 140 ps (worst 179.0 ps), 0.01% of 126593 cells

The floorplan utilization of the present RTL, counted with the tap cells as
the utilization check counts it, is 55.32%, over the 54% +/- 1 target. The
floorplan stage's own figure, which leaves out the taps and which the CI
floorplan check reads, is 54.84%, and r27's record compared that figure with
r26's 54.73%, which counts the taps. On one measure the r27 repairs cost 0.59
points, not 0.11.

The skew of 84.4 ps at SS runs from dispatch queue 5's gate group (earliest
flop 308.3 ps) to engine 3's command-gate group (latest 392.6 ps).
``held_write``, with its two capture buffers, arrives at 387.3 ps and is not
the latest flop. Engine 5's gated tree, which spread over 104.1 ps before
the ECO, now spreads over 58.2 ps.

==============================  ====================  ====================
Figure                          r27 routed, own STA   r28 final, sign-off
==============================  ====================  ====================
Setup at SS, func               -61.8 ps              -14.9 ps, 2 endpoints
Setup at SS, shift              +762.3 ps             +762.6 ps
Hold, worst corner              +0.4 ps               +10.3 ps at FF
Pins over 200 ps                28                    0
Clock pins over 60 ps at TT     not measured          17
clk_core skew at SS, FF         116.3 ps, 105.5 ps    84.4 ps, 62.0 ps
Insertion at SS                 307.2 to 423.4 ps     308.3 to 392.6 ps
SRAM lead at SS                 32.9 to 77.0 ps       31.8 to 75.1 ps
==============================  ====================  ====================

B0 on the final database
========================

``make b0`` ran the B0 repair on r28's final database with the B0
constraints (597 s), the route of its changes (3,284 s) and the finish stage
(818 s)::

    === A0 database, extracted, B0 constraints
    worst slack max -14.86
    worst slack min 5.30
    max slew violations: 90 (25 on clock nets, 65 on data nets)
    B0: 2197 clock, port and clock gate enable nets and 1748 clock tree cells frozen
    === after repair, changed nets estimated
    worst slack max 14.17
    worst slack min 5.30
    max slew violations: 34 (25 on clock nets, 9 on data nets)
    B0: 1038 cells added or resized, 1833 nets with new guides
    ECO route: 126132 nets keep their wires, 1987 nets are routed from their guides (0 clock nets that the repair changed)

The router converged in 45 min with 0 violations and a 47.7 GB peak. The 25
clock-net pins are the ones that the B0 SDC's 140 ps limit reaches on the
frozen tree (``qrt_b0:electrical:slew/*`` in ``signoff/pending``).

The B0 own checks (``make b0-metrics``)::

    b0_changes PASS cells 0.82% (1038 of 126718 standard cells: 981 added, 0 removed, 57 resized, 0 moved; limit 6%)
    b0_changes PASS srams 0 moved or changed
    b0_changes PASS clock_cells 0 of 1748 added, removed, resized or moved
    b0_changes FAIL clock_nets 36 of 1750 with other pins or wires (clknet_leaf_266_clk_core, clknet_leaf_304_clk_core, clknet_leaf_409_clk_core)
    b0_changes PASS grid 0 supply shapes added, removed or changed, of 290149
    b0_slew FAIL data func slow: 15 of 442186 pins over 140 ps, worst 167.7 ps at scan_out[5]
    b0_slew PASS data func fast: 0 of 442186 pins over 140 ps, worst 135.8 ps at _137040_/A1
    b0_slew PASS clock func slow: 0 of 21092 pins over 200 ps, worst 150.7 ps at clkbuf_leaf_45_g_engine[5].u_engine.gated_clk/A
    slvt PASS 6_final.odb 3.38% (4317 of 127699 cells, limit 32%)
    hold_buffers PASS 6_final.odb 1.83% (4368 buffers, 318.4 of 17382.4 um2, limit under 8%)

``make b0-signoff`` (``-j 10``) ended in 65 min::

    SIGNOFF FAIL qrt_b0 (not signed off): 23 passed; failed: coverage, rtl, slack, clocks, faults, record; open: electrical; not applicable: lock, antenna, rebuilt, levels

``faults`` could not judge ``b0_changes_frozen`` while the B0 change check
fails on the clean database, and ``record`` found no ``qrt_b0`` row in
``runs/signoff.csv``, since the run was not made with ``--record``. Its first
run had been
stopped by mistake together with an aborted ``make handoff`` in the same
process group, and it was started again at once. Its failures::

    FAIL  coverage     3 of 4 items passed
            fail exclude/qrt_dispatch/end_else_if_(sel_level_empty_&&_!sel_in_use)_begin: this exclusion matches 0 points
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 44 pins over; worst scan_out[5] 0.1982 ns (at most 0.14), scan_out[4] 0.1683 ns (at most 0.14) [open: tool: ...]
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.026251 ns (at least 0), u_dispatch.state[0]$_SDFFE_PP0P_/QN to u_dispatch.held_write$_SDFF_PP0_/D; 3 of 34152 endpoints miss, by 0.0341 ns in all
    FAIL  rtl          5 of 6 items passed
    FAIL  clocks       14 of 16 items passed
            fail slew/func/TT: 110.98 ps (at most 60), g_engine[3].u_engine.command_scr[43]$_DFF_P_/CLK; 18 of 16391 pins over

Size, bench, design, structure, placement, equiv, frozen, grid, gatesim,
mutants, power, lvs, drc, ir, macros, parasitics, corners, crossings,
exceptions, constrained, sdc, routing and goals passed. The coverage failure is an exclusion
that the A0 configuration had dropped with the r27 level repair and the B0
configuration still held; it is removed. Hold passes in every mode and corner
with B0's 10 ps uncertainty (+5.2 ps at FF). The B0 repair estimated +14.2 ps
of setup, but held_write reads -26.3 ps, 11.4 ps worse than in A0, and two
more endpoints miss by 4.8 and 3.1 ps.

``make handoff`` then wrote the views of both revisions. The Liberty views
come from each revision's functional SDC, and ``scan_en`` has no timing arc
in ``qrt_slow.lib`` or ``qrt_fast.lib`` of either revision. An earlier ``make handoff``
with ``NUM_CORES=4`` on the command line started synthesis again, because the
synthesis stage counts the thread count among its inputs. It was stopped
within a minute, when it had rewritten only the canonical RTLIL, and the
synthesis stamp was
written back with the hash of its own inputs, which the floorplan stamp
confirmed.

What was not checked
====================

- The B0 sign-off was not run with ``--record``.
- The cause of the first round's gap between estimate and route was not
  traced.
- No own check shows the mirror registers of the final netlist equal to the
  RTL's. The gate-level bench passes on that netlist.

Next
====

- A third ECO round on this route, on its own extraction, for the last
  14.9 ps. In the RTL, the index decode and its fanout to the 128-way
  select take 410 ps of the path, clock to output included. A head index
  registered one cycle early would leave only the fanout there, but that
  needs a rebuild.
- The ECO's clock-pin step now also takes flop clock pins over 60 ps at SS
  (commit ``1ba2e44``), since the sign-off's 60 ps at TT is about 64 ps at SS
  on these leaves. On this final database that selects 25 pins on five
  command-clock leaf nets. It has not run in the ECO yet.
- Synthesis with ``memory_share -nowiden`` for the own table's mirrors, so
  that the ``rtl`` check pairs each slot with its own registers.
- The floorplan utilization needs about 171 um2 less cell area at the
  floorplan, which also takes a rebuild.
