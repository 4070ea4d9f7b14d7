================================================
r30: timing ECO of r29's route, and the sign-off
================================================

This run takes r29's detailed route (the present RTL) through the timing ECO,
both rounds, and the finish stage, in the same clone (``/var/cache/qrt-rel17``,
build ``/var/cache/qrt-rel17-build``) updated to commit ``20975c8``. That
commit adds a step for output ports behind a far gate. ``make finish``
reported synthesis to detailed route unchanged and ran the ECO (6,573 s) and
the finish stage (724 s). The sign-off command then ran in full on the final
database (``make signoff-run SIGNOFF_FLAGS="--record -j 8"``, 77 min), with
the B0 repair, the project's own checks and the scan shift simulation beside
it. Nothing ran beside the ECO's router.

Port feed_ready
===============

On r29's route, ``feed_ready`` missed setup by 25.0 ps at SS. The port is on
the west edge, but its gate (``feed_ready_flop`` and not reset, a
``NOR2x2``) sat beside the feed buffer 220.7 um to the east, and the core
reset came from the synchroniser in the south-west corner::

    u_core_reset_sync.second_stage   25.1   6.2   (um)
    place40064 (reset tree)         179.6  75.1
    _209828_ (the gate)             218.7  77.0
    place35857                       85.8  78.6
    place19282 (port buffer)          3.0  78.6

The reset ran 210 um east to the gate and the gate's output 216 um back west.
The ECO now copies such a gate beside the port (``flow/port_gate.tcl``): an
output port that misses setup on the extracted wires, with its last logic
gate over 100 um away, gets a copy of that gate beside the buffer that drives
the port. Each input of the copy takes the buffered copy of its net whose
driver is nearest the port, and an input from further than 70 um gets
repeaters of the port buffer's type, the first beside its driver. The old
gate keeps its other load (``feed_pin_ready``), and the buffers that served
only the port go. A trial of the step alone on r29's extracted route, with
the repeaters a quarter of the way along, read +26.9 ps on the flop path and
+156.2 ps on the reset path; the repair's slew fixes then strung small
buffers along the flop's wire, so the first repeater now stands beside the
driver. In the ECO::

    ECO: port feed_ready: copy of _209828_ takes A from net net40049
    ECO: port feed_ready: copy of _209828_ takes B from net _002402_
    ECO: port feed_ready: input A of the copy comes 84.2 um through 2 BUFx12f_ASAP7_75t_SL
    ECO: port feed_ready: input B of the copy comes 240.4 um through 4 BUFx12f_ASAP7_75t_SL
    ECO: port feed_ready: gate _209828_ is 220.7 um from the port; eco_port_gate_0 beside the port drives place19282, 1 buffers removed

The copy has the gate's function and inputs, so the netlist's logic is that
of the RTL, which the sign-off's ``rtl`` and ``equiv`` checks confirm below.
``feed_ready`` is no longer among the endpoints that miss.

ECO
===

First round, on r29's route, with the flow's SDC::

    === routed database, extracted
    worst slack max -48.37
    tns max -1114.84
    worst slack min -2.82
    max slew violations: 74

Three clock-leaf groups got a relay (6 pins behind dispatch queue 2's gate,
10 behind engine 5's, 2 behind queue 1's), three data nets a slew relay, and
seven flops a later clock (``u_dispatch.more_busy`` 26.3 ps, own-table job
registers and two feed-buffer entries 25.8 to 27.3 ps). No clock gate group
was over 20 ps early. The repair inserted 382 buffers for slew, 14 for setup
and 520 for hold and resized 208 cells::

    === after repair, changed nets estimated
    worst slack max 30.02
    worst slack min 15.00
    ECO: 1165 cells added or resized, 2479 nets with new guides

The route kept 125,881 nets' wires and routed 2,644 from their guides (19
clock nets) in 37 min, 0 violations, 47.7 GB peak. Extracted, it read::

    === routed database, extracted
    worst slack max -39.99
    tns max -289.54
    worst slack min -5.34

Second round: ``u_level_table.pending_wdata[32]`` got a later clock (25.6
ps), and the repair inserted 4 buffers for setup and 28 for hold and resized
58 cells, ending on its estimate at -20.3 ps at the level table's address
input ``addr_in[5]``::

    final |  0 |  58 |  4 |  0 | 19 | +0.0% | -20.292 | -104021.4 | -50.2 | 7 | u_level_table.u_sram.u_macro/addr_in[5]
    ECO: 85 cells added or resized, 230 nets with new guides

Its route (403 nets, 2 clock nets) took 32 min, 0 violations, 47.7 GB peak:
1,066,243 um of wire and 1,564,772 vias.

Sign-off
========

``signoff run signoff/qrt.toml --record -j 8`` on the final database. The
clone has no lock folder beside it, so ``lock`` read N/A there; the lock
check passes in the repository (``--only lock``).

=============  ======================================================
Check          Result
=============  ======================================================
slack          OPEN: setup -39.8 ps at SS in func on 9 endpoints
               (TNS -157.4 ps), from ``g_engine[4].u_engine.level_req_valid``
               to ``u_level_table.u_sram.u_macro/addr_in[3]``; the rest
               pass: func setup +103.1 ps at TT and +143.7 ps at FF, shift
               setup +748.5 ps at SS, hold +23.2 ps SS, +19.6 ps TT and
               +10.2 ps FF in both modes
clocks         every item passes; FAIL only on the ``qrt:clocks`` pending
               row, which is removed
rtl            every item passes (2 of 52,411 compare points on 20,000
               random cycles, ``u_level_table.pending_mask[52]`` and
               ``pending_wdata[52]``); FAIL only on the ``qrt:rtl`` pending
               row, which is removed
electrical     pass (13 of 13)
routing        pass (6 of 6)
drc, lvs       pass
power, ir      pass
bench,         pass (15 of 15, 3 of 3, 2 of 2 with survivors 19, 26
coverage,      and 91, 22 of 22)
mutants,
gatesim
others         size, design, structure, placement, equiv, crossings,
               grid, macros, parasitics, corners, exceptions,
               constrained, sdc, goals pass
=============  ======================================================

The paths that miss are the level table's SRAM address: an engine's level
request, the table's arbitration over dispatch, six engines and the own
table, and the address select take 943 ps from ``level_req_valid``'s clock
pin to ``addr_in[3]``, and the macro's clock leads the flops by 60.5 ps::

    u_level_table.u_sram.u_macro/addr_in[3]  -39.80
    u_level_table.u_sram.u_macro/addr_in[5]  -31.54
    u_level_table.u_sram.u_macro/addr_in[0]  -30.93
    u_level_table.u_sram.u_macro/addr_in[2]  -20.95
    u_dispatch.more_busy$_SDFFE_PP0P_/D      -14.20
    u_level_table.u_sram.u_macro/addr_in[4]   -9.94
    u_level_table.u_sram.u_macro/addr_in[6]   -4.06
    u_level_table.pending_wdata[38]/D         -3.96
    u_level_table.pending_wdata[43]/D         -2.06

The bucket-head write decision, r28's worst path, is not among them.

Own checks
==========

``make metrics`` and ``make scan-shift`` on the final database::

    utilization PASS 2_floorplan.odb 54.78%, aspect 1.5000 (limits 54 +/- 1%, 3:2 within 1%)
    slvt PASS 6_final.odb 4.92% (6301 of 128139 cells, limit 32%)
    hold_buffers PASS 6_final.odb 1.52% (3653 buffers, 266.3 of 17480.6 um2, limit under 8%)
    clock FAIL slow 6_final.odb: 1 misses; clk_core skew 121.7 insertion 317.3..439.0; clk_reg skew 1.5 insertion 66.2..67.7; SRAM lead 35.9..67.6 ps
    clock FAIL fast 6_final.odb: 1 misses; clk_core skew 88.3 insertion 186.2..274.5; clk_reg skew 1.4 insertion 38.0..39.5; SRAM lead 16.4..38.1 ps
    16 chains, 16561 scan flops, 2302 shift cycles
    SCAN SHIFT PASS

The skew grew from 110.0 ps on the route to 121.7 ps at SS. The clock
groups table (``make metrics-groups`` on the same database) puts both ends
behind dispatch's queue gates, whose leaves the ECO relayed: the latest flops
(439.0 ps) are behind queue 1's gate, whose group spans 351.1 to 439.0 ps
with 3 to 4 buffers below the gate, and the earliest (317.3 ps) behind queue
2's gate (317.3 to 363.3 ps). Which relayed pins they are was not traced.

The picture ``images/r30_layout.png`` is the final database.
