=====================================================
r25: the ECO again on r23's route, clock pins grouped
=====================================================

This run repeats the timing ECO and the finish stage of r23 in the same
clone, at commit ``a2d268e``, so that the ECO's clock step of commit
``5bc0d17`` (the port buffer first, then one buffer for each clock net's
late pins) runs on the routed database. ``make finish`` reported synthesis to
detailed route unchanged and ran the ECO (4,402 s) and the finish stage
(770 s) from r23's ``5_2_route.odb``. Global placement and placement of r26
ran beside the ECO's router.

ECO
===

The repair::

    ECO: clock port clk_reg gets BUFx12_ASAP7_75t_L beside its pin
    ECO: 3 clock pins of clknet_3_3_0_g_engine\[0\].u_engine.gated_clk get BUFx12_ASAP7_75t_L at 119.789 141.435
    === before repair: extracted wires over the route estimate
    worst slack max -33.82
    worst slack min -12.76
    max slew violations: 60
    [INFO RSZ-0032] Inserted 199 hold buffers.
    === after repair, changed nets estimated
    worst slack max 29.05
    worst slack min 15.00
    max slew violations: 2
    ECO: 1393 cells added or resized, 3055 nets with new guides

The register-port flops no longer get a buffer each: after the port buffer
none of them is over the limit. Engine 0's three far leaf buffers share one.
The route kept every other wire and converged in one attempt::

    ECO route: 124530 nets keep their wires, 3270 nets are routed from their guides (4 clock nets that the repair changed)
    ECO route: 9 of them land off the access points (9 pins), and 0 gave DRT-1231 in an earlier attempt
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:13:20, elapsed time = 00:43:55, memory = 40319.47 (MB), peak = 46502.39 (MB)

The router peaked at 46.5 GB, with r26's global placement beside it, and 2 GB
went to swap.

Sign-off
========

``signoff run signoff/qrt.toml --only slack,electrical`` (1,000 s, ``-j 6``)::

    fail setup/func/SS: -0.004863 ns, u_feed_in.msg[58]$_DFFE_PP_/QN to u_dispatch.walk_purpose[1]$_SDFFE_PP0P_/D; 3 of 33751 endpoints miss, by 0.009389 ns in all
    fail hold/func/TT: -0.000659 ns, u_reg_if.reg_rdata[20]$_SDFFE_PP0P_/QN to u_reg_if.reg_rdata[22]$_SDFFE_PP0P_/SI; 1 of 33746 endpoints miss
    fail hold/func/FF: -0.007837 ns, u_reg_if.reg_rdata[20]$_SDFFE_PP0P_/QN to u_reg_if.reg_rdata[22]$_SDFFE_PP0P_/SI; 2 of 33746 endpoints miss, by 0.01378 ns in all
    fail slew/func/SS: 1 pins over; worst place27415/A 0.2441 ns (at most 0.2)
    (shift: the same hold and slew figures; shift setup passes)

=====================================  ========================  ========================
Figure (sign-off, extracted)           r23 final                 r25 final
=====================================  ========================  ========================
Setup at SS, func                      -4.7 ps, 2 endpoints      -4.9 ps, 3 endpoints
Hold at FF, func and shift             -25.9 ps, 2 endpoints     -7.8 ps, 2 endpoints
Hold at TT                             -11.8 ps, 1 endpoint      -0.7 ps, 1 endpoint
Hold at SS                             met                       met
Slew pins over 200 ps                  1 (244.1 ps)              1 (244.1 ps)
=====================================  ========================  ========================

What the misses come from
=========================

Hold. The ``clk_reg`` clock has had no tree since the tree has been built in
parts (r15): ``flow/cts_prepare.tcl`` named only the ``clk_core`` nets to the
tree builder, so the port drove all 60 register-port flops over one net. The
ECO's port buffer now drives that net, and its wire puts the flops' clocks
between 8.2 and 31.9 ps after the buffer at FF. The worst scan hop launches
near the buffer and captures at the far end::

    60   57.4723    0.0278    0.0197    0.0215 ^ eco_clock_port_045917/Y (BUFx12_ASAP7_75t_L)
                    0.1006    0.0319    0.0534 ^ u_reg_if.reg_rdata[22]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)

The own clock check reads the same net as 40.9 ps of ``clk_reg`` skew at SS.
Commit ``eee7014`` puts the ``clk_reg`` net on the tree builder's list, so
the register port gets a tree of its own again (r26).

Setup. At the worst endpoint the repair started from +0.2 ps on the
extracted wires and ended above its 29.05 ps worst slack on its estimate, but
the routed path misses by 4.9 ps. The path crosses the fanout tree of one
dispatch decision signal (an ``AO221x2`` into ``BUFx12f``, ``BUFx24`` and
``BUFx12f`` buffers, each about 55 ps), and the repair had buffered one branch
of it again (``rebuffer46334``). Its estimate of the new nets came from
placement, as in r17, where it was 23% light on capacitance. The ECO stage
now runs a second round on the first round's extracted wires where a miss
remains (commit ``be7fd39``, ``flow/eco.mk``). Tried on this run's ECO route
in a scratch folder, the second round read exactly sign-off's figures and
ended on its estimate with setup +10.59 ps, hold +10.16 ps and no slew
violation, for 33 cells added or resized and 87 nets to route::

    worst slack max -4.86
    worst slack min -7.84
    max slew violations: 1
    Relay: 1 pins of net44781 get BUFx4f_ASAP7_75t_L at 149.723 118.395
    [INFO RSZ-0032] Inserted 12 hold buffers.
    worst slack max 10.59
    worst slack min 10.16
    max slew violations: 0
    ECO: 33 cells added or resized, 87 nets with new guides

Its route, with the stage's pin access and route scripts at 14 threads, kept
every other wire and converged in 34 min 3 s with no violation (peak 46.0
GB, r26's tree stage beside it). The flow's extraction of the result, timed
with the sign-off SDC ``func.sdc`` in an OpenSTA session of our own (not the
sign-off command), read::

    slow: worst slack max 3.15, worst slack min 25.54, slew violations: 0
    fast: worst slack max 140.06, worst slack min 10.12, slew violations: 0

so the walk decision path lost another 7 ps from its estimate but passes. TT
was not timed, and the sign-off command did not run on this scratch result.

Slew. ``place27415/A`` sits 88 um of wire behind a ``BUFx12f``
(``wire44797`` at 113, 110 um to 185, 126 um), and ``repair_design``, which
buffers by its own estimate of the wire, left it at 244.1 ps. Commit
``880804d`` gives the pins still over the limit on a data net one relay
buffer halfway along. The first round of the repair, run again with it on
r23's route in a scratch folder (not routed), placed two relays and ended
with no slew violation on its estimate, at the same +29.05 ps and +15.00 ps.

Own checks
==========

``make metrics`` on the final database::

    utilization FAIL 2_floorplan.odb 55.01%, aspect 1.5000 (limits 54 +/- 1%, 3:2 within 1%)
    slvt PASS 6_final.odb 4.66% (5935 of 127413 cells, limit 32%)
    hold_buffers PASS 6_final.odb 1.79% (4225 buffers, 308.0 of 17226.9 um2, limit under 8%)
    clock FAIL slow 6_final.odb: 2 misses; clk_core skew 130.4 insertion 314.7..445.1; clk_reg skew 40.9 insertion 39.7..80.6; SRAM lead 14.7..77.2 ps
    clock FAIL fast 6_final.odb: 1 misses; clk_core skew 108.8 insertion 188.6..297.4; clk_reg skew 40.6 insertion 21.0..61.7; SRAM lead 1.1..45.4 ps

The floorplan and the ``clk_core`` tree are r23's, so utilization and skew
stand as there. Both are addressed in r26.

B0 repair on this database
==========================

The B0 repair script of commit ``880804d``, with its relay step, ran on this
final database in a scratch folder (repair only, not routed)::

    Relay: 19 buffers on data nets over the slew limit
    [INFO RSZ-0032] Inserted 13 hold buffers.
    === after repair, changed nets estimated
    worst slack max 11.00
    worst slack min 5.16
    max slew violations: 16 (15 on clock nets, 1 on data nets)
    B0: 910 cells added or resized, 1578 nets with new guides

That is 0.7% of the cells against B0's 6%. The clock pins are those of the
``qrt_b0:electrical:slew/*`` row. The data pin left is the port
``scan_out[4]`` at 164.8 ps, whose net the B0 repair keeps frozen with every
port net.

Layout
======

.. image:: images/r25_final.png
   :width: 100%

The final database, drawn as r23's: the same floorplan and placement, with
the ECO's cells.

What was not run
================

The whole sign-off did not run on this database, nor the B0 route. The
second ECO round ran only in the scratch folder above, and the sign-off
command has not timed it.
