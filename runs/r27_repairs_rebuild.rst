=====================================================================
r27: repairs of level freeing, alias handling and counts, and rebuild
=====================================================================

Five functional faults were found by directed stimulus against the
Interface and the Specification, together with three faults of the
constraints and the floorplan. This record gives each RTL change after
freeze with its reason and the test that failed before it, then the
constraint and floorplan changes, then the rebuild from synthesis in a fresh
clone (``/var/cache/qrt-rel16``, build folder empty at its start) at commit
``9df778f``. Later commits change only documents, test cases and the
sign-off configuration, so the layout is that of the present RTL.

RTL changes
===========

Each test below is part of the top-level testbench's cases (``model/gen_cases.py``
writes them, and the model gives the expected records and register values).
Each failed on the RTL of r26 with the line shown and passes now.

Level freed under a refilling add (commit ``6f8f2c5``)
   An engine hands its level-empty notice to the holding register in
   ``qrt`` and takes its next command at once. Dispatch judged whether the
   level was in use only from the engine's two queue entries and the command
   being pushed, so an add at the same level that the engine had already
   taken, or one that had finished while the notice waited, was not seen
   and the row was freed under a live order. Dispatch now also counts the
   engine's running level command, and it keeps the row when its root is not
   zero at the first read of the unlink walk. A row kept that way for a
   removal that then confirms nothing would never be freed, so such a
   removal at a level whose root is zero sends a level-empty notice of its
   own. Case ``hazards``, first form (delete, add at the next cycle, bind
   three cycles later)::

       BENCH FAIL hazards: line 998: register 0b reads 00000000, expected 00000001

   The second form, with ``rank_ready`` held low for 600 cycles (a new case
   line ``H``) and 0 or 10 reduces ahead, read ``LIVE_LEVELS`` 1 for 2.

Claim of an alias overwrites a bound slot (commit ``1914019``)
   Dispatch sampled a pending slot when it decided an add and claimed it at
   commit, and the own table applied the claim after its own change of the
   slot. An alias added 15 to 17 cycles after the slot's own add put the
   bound slot back to pending. The own table now applies an add's claim only
   to a slot that is still pending and that the job in progress does not
   change on the same edge. An add also waits for a queued or running add of
   the same S[27:0], because an unbind that followed the alias's engine
   could otherwise overtake the first add. Case ``hazards`` sweeps the gap
   from 1 to 30 cycles::

       watchdog: no transfer for 20000 cycles at line 259, slot 44 still waits for the record of line 257

Second pending alias never bound (commits ``9da4154``, ``a76f47d``)
   Dispatch passed only the first own-slot hit with an add, and the own
   table compared S[63:28] of that one slot. The add's claim now gives every
   pending slot of its hits the add's engine, and the own table reads every
   claimed pending slot when the add's event arrives and binds the one whose
   whole S is the add's ID (the event carries S[27:0] beside S[63:28]). A
   first version carried the hits as a 64-bit set in every command register
   and took the floorplan to 55.75% on its own. Case ``alias``::

       watchdog: no transfer for 20000 cycles at line 260, slot 6 still waits for the record of line 242

Five or more aliases on one engine (commit ``9df778f``)
   A command held four candidates in way order, so an order behind four
   aliases on its engine was never confirmed. The command still holds four,
   and a removal or bind with five to eight hands the rest to its engine
   through one overflow register in dispatch, which the engine loads once
   the first four fail and then releases. One such command is in flight at a
   time. A first version with eight places in every command took the
   floorplan to 55.2% on its own, over the floorplan check's 55%. Case
   ``alias``, five to eight aliases bound, reduced, deleted and executed::

       BENCH FAIL alias: record mismatch at line 277: expected ... (slot 3 status 0 orders 3 shares 30 qty 10 seq 8), received ... (slot 3 status 4 orders 0 shares 0 qty 0 seq 8)

   The same line fails with the overflow disabled in a scratch copy.

Two NOT_FOUND misses in one cycle (commit ``92f48c6``)
   Dispatch registered one bit for the take of a removal whose bucket has no
   head and for the end of the previous removal's walk with no candidate,
   which opens the window for that take. It now passes a count of up to two.
   Case ``registers``, 20 back-to-back deletes of unknown IDs::

       BENCH FAIL registers: line 982: register 0a reads 0000000b, expected 00000014

The model had copied two of these limits (four candidates, and only the
first own-slot hit offered to an add). It now follows the Interface, and
every case file it writes was unchanged by that, since the generator used to
refuse any case that reached either limit.

Checks of the RTL at commit ``c92eb77``:

==========================  ==================  ==================
Check                       r26 RTL             r27 RTL
==========================  ==================  ==================
Bench runs                  11 of 11            11 of 11
msg_cycles, rank latency    7.11, 56            7.11, 56
Coverage, lines / branches  99.4% / 99.2%       99.4% / 99.1%
Mutants, all / control      29 of 30, 19 of 20  28 of 30, 19 of 20
Four-state reset            pass                pass
Unit benches (Verilator)    10 of 10            10 of 10
Floorplan utilization       54.73%              54.84%
==========================  ==================  ==================

The two utilization figures are not of one measure. The r26 figure is the
utilization check's, which counts the tap cells, and the r27 figure is the
floorplan stage's, which does not. The utilization check reads 55.32% on
r27's floorplan (r28 record).

The mutant draw follows the RTL text and changed with it. Survivors are 19
and 91 (known since r14) and 26, in engine 2, which makes S_ADD_TAIL take
S_CHECK's branch of the ``rank_active`` logic. That branch only ever sets
``rank_active``, which is already 1 in S_ADD_TAIL, and an induction proof
in Yosys on the engine alone (not committed) found no reachable state in
which the change shows. Survivor 102 of the first draw, the level-empty
notice of a missed removal in engine 4, is now caught by a ``hazards``
section that steers a level onto engine 4. The coverage exclusion of the
notice's level-empty branch matched nothing after the level change and was
removed.

Constraints and floorplan
=========================

Shift timing
   The shift SDC held ``scan_en`` high at the port. The port also drives
   the test enable of every clock gate, and OpenSTA passes no clock through
   a gate whose enable is a constant 1, so every flop behind the 19 gates
   was untimed in shift, and the stage checks did not look for unconstrained
   endpoints in shift. The SDC now holds the scan flops' SE pins and leaves
   the gates' test enable free, and the check covers shift as the other
   modes. With the old shift SDC the check fails: 4,362 unconstrained
   endpoints on the synthesised netlist and 13,364 on the stitched global
   placement (r26's RTL). With the new one, both pass on r27::

       flow/constraints/shift.sdc on 3_3_place_gp.odb
       constraints clean

   Every sign-off run before r27 therefore timed shift on the ungated
   ``clk_core`` flops (7,132 with r26's RTL) and the ``clk_reg`` flops only.

Hand-off Liberty views
   ``make handoff`` wrote the Liberty views from the implementation SDC,
   where ``scan_en`` is free, so the views had one-cycle ``scan_en`` arcs that
   no delivered mode has. They are now written from each revision's
   functional SDC as handed off. Not yet run on a final database.

Level table orientation
   The level table was placed R0, its pins facing the last map bank. It is
   now MY, facing the own table across the channel of the level arbiter and
   the own-table datapath, as the Specification's Floorplan section has it,
   and the floorplan check holds its orientation and place. It passes on
   r27's legalised global placement, and on a copy of it with the level
   table turned back to R0 it fails::

       FAIL level table u_level_table.u_sram.u_macro is not between the map banks and the own table facing east (R0)

Rebuild
=======

Stage times at 8 threads, beside a CI dry run for part of the time::

    synth: 400 s
    floorplan: 129 s
    global_place: 902 s
    place: 439 s
    cts: 2457 s
    grt: 2912 s
    route: 4524 s

Placement repair ended at ``wns max -8.22`` (r26: -32.6 ps).

The floorplan::

    Cells 14583.1 um2 (scan adds 1194.6), SRAMs 13494.2 um2, utilization 54.8%

Scan chains after global placement: 15 chains of 1,088 or 1,089
``clk_core`` flops and one of 58 ``clk_reg`` flops (16,386 flops), with 19
hops between clock nets.

The tree stage (each gate and SRAM tapped on a global route, as in r26)
sees 7,263 ungated ``clk_core`` sinks, 933 under each engine's main gate and
93 under each command gate. Every gate group but one came within 17.2 ps of
the ungated mean. Engine 3's main gate is again tapped early, as in r26
(-30.7 ps there)::

    g_engine\[3\].u_engine.u_clock_gate.u_cell from clock_pad_net_2: flops at 367.2 ps, -32.6 ps from the mean
    g_engine\[5\].u_engine.u_clock_gate.u_cell from clock_pad_net_1 with a relay: flops at 417.0 ps, +17.2 ps from the mean

The stage's repair on the placement estimate inserted 3,385 hold buffers and
ended at::

    worst slack max -47.39
    worst slack min 6.96

The constraint checks of the CI dry run of commit ``41a075f`` (the same RTL
and flow) pass in both modes on the legalised global placement, the
sign-off's early check included (``endpoints/shift`` among them).

Global route
============

No overflow on any layer (27.9% of the resources used, 1,271,042 um of
wire). The stage's repair with the 40 ps setup margin ran 3,200 iterations
and stopped on one endpoint::

    final |  0 | 2183 | 170 | 26 | 109 | +0.1% | -37.754 | -104355.0 | -38.3 | 35 | u_dispatch.held_write$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final |  0 |  338 |   0 | +0.1% | 10.037 | 0.000 | g_engine[5].u_engine.count_dq[11]$_SDFFCE_PN0P_/SI

A fresh global route of ``5_1_grt.odb`` in a session of its own, timed with
the sign-off SDCs on its estimate (not a sign-off figure), reads worse than
the stage's own estimate, with the same worst endpoint::

    func   worst slack max -81.21   worst slack min -23.19   tns max -443.52
    shift  worst slack max 749.62   worst slack min -23.19

The setup paths are dispatch's head-write decision and its state and walk
registers. On the tree stage's placement estimate the worst path starts at
``u_dispatch.state[0]``, decodes the bucket-head read index from the state,
selects one of 128 heads, compares it with the freed level and ends at
``held_write``. Its launch clock arrives at 417.1 ps and its capture clock at
338.1 ps, so 79 ps of the 1,111 ps go to skew between two dispatch flops.
The hold misses on that estimate are scan hops inside engine 3, whose gate
group spreads over 72.2 ps.

``scripts/metrics/clock_groups.tcl`` with the SPEF of that fresh route::

    clock_groups: 16331 flops, arrival min 327.7 mean 361.3 max 401.8 ps, skew 74.1 ps
    g_engine[3].u_engine.u_clock_gate.u_cell        933   327.9   345.4   400.1   72.2
    g_engine[5].u_engine.u_clock_gate.u_cell        933   327.7   359.3   391.4   63.8

=============================  ==================  ==================
Figure at global route         r26                 r27
=============================  ==================  ==================
Skew at SS                     82.3 ps             74.1 ps
Skew at FF                     59.3 ps             63.9 ps
Insertion at SS                322.7 to 405.0 ps   327.7 to 401.8 ps
SRAM lead at SS                31.9 to 64.0 ps     37.0 to 71.9 ps
Setup, stage estimate          +12.2 ps            -37.8 ps
Hold, stage estimate           +10.1 ps            +10.0 ps
=============================  ==================  ==================

Detailed route
==============

The router converged in 69 min at 14 threads with a peak of 47.6 GB::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1040603 um.
    Total number of vias = 1538987.

The routed database was extracted in a session of its own (as the ECO does,
2 min) and timed in our own OpenSTA session with the sign-off SDCs, both
corners loaded. These are not sign-off figures::

    func   worst slack max -61.84   worst slack min 0.40   tns max -85.87
    shift  worst slack max 762.28   worst slack min 0.40

    u_dispatch.held_write$_SDFF_PP0_/D     -61.84 (VIOLATED)
    u_dispatch.state[1]$_SDFFE_PP0P_/D      -9.07 (VIOLATED)
    u_dispatch.free_node[199]$_SDFFE_PP1P_/D -2.36 (VIOLATED)

    clkbuf_leaf_47_g_engine[5].u_engine.gated_clk/A  200.00  274.97  -74.97 (VIOLATED)
    u_feed_in.own_word[50]$_DFF_P_/D      200.00  228.92  -28.92 (VIOLATED)

28 pins are over the 200 ps slew limit, 13 of them the inputs of engine 5's
gated-clock leaf buffers. One BUFx12 of the tree at (231, 144) um drives those
13 leaf buffers, which lie 35 to 50 um east of it. That tree's flops spread over
104.1 ps, so the clock check's figures on this database are worse than at
global route::

    clock_groups: 16331 flops, arrival min 307.2 mean 345.4 max 423.4 ps, skew 116.3 ps
    g_engine[5].u_engine.u_clock_gate.u_cell        933   319.3   364.5   423.4  104.1

The FF corner reads 105.5 ps of skew.

=======================  =======================  =======================
Own timing, r27          fresh global route       routed and extracted
=======================  =======================  =======================
Setup at SS, func        -81.2 ps                 -61.8 ps
Hold, func and shift     -23.2 ps                 +0.4 ps
Skew at SS, FF           74.1 ps, 63.9 ps         116.3 ps, 105.5 ps
Insertion at SS          327.7 to 401.8 ps        307.2 to 423.4 ps
SRAM lead at SS          37.0 to 71.9 ps          32.9 to 77.0 ps
=======================  =======================  =======================

The ECO's repair step alone, run on this routed database and its SPEF as a
trial (its output not routed, and the ECO stage not marked done), changed
1,196 cells. Its grouped clock-pin step put one buffer in front of the 13 leaf
buffers of engine 5's gated clock, and on its own estimate it left::

    ECO: 13 clock pins of clknet_3_5__leaf_g_engine\[5\].u_engine.gated_clk get BUFx12_ASAP7_75t_L at 252.57015384615386 140.4
    final |  0 | 235 | 35 | 6 | 41 | +0.0% | -27.261 | -104026.5 | -27.3 | 6 | u_dispatch.held_write$_SDFF_PP0_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -27.26
    worst slack min 15.01
    max slew violations: 0

Next
====

- The bucket-head write decision needs a register stage after the head
  compare, or the capture flop a later clock. Neither the global-route
  repair (3,200 iterations on that one endpoint) nor the ECO's repair
  (-27.3 ps on its estimate) closes it.
- Engine 5's gated tree: the ECO's grouped clock-pin step buffers the 13
  leaf buffers, and whether that also brings the skew back under 80 ps is
  to be seen on the ECO's route.
- The ECO (both rounds), the finish stage, the sign-off in both modes with
  every flop timed in shift, the own checks, B0 and the hand-off views have
  not run on r27.
