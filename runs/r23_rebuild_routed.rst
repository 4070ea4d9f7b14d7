==========================================
r23: rebuild routed, ECO on r20's database
==========================================

This run continues the rebuild of r18 and r20 in the same clone: ``make
finish`` at commit ``7fa3c49`` reported synthesis to global route unchanged
and ran detailed routing, the timing ECO and the finish stage on r20's
global-route database. The route and the ECO's router ran at 14 threads, each
alone on the machine for memory; the prototypes of trial r24 ran beside them
at 2 to 4 threads.

Detailed route
==============

The route stage took 6,268 s, of which the router 1 h 35 min, and ended with
no violation::

    [INFO DRT-0199]   Number of violations = 55142.
    [INFO DRT-0199]   Number of violations = 9661.
    [INFO DRT-0199]   Number of violations = 7632.
    [INFO DRT-0199]   Number of violations = 320.
    [INFO DRT-0199]   Number of violations = 51.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 18:57:27, elapsed time = 01:35:18, memory = 37017.30 (MB), peak = 44741.09 (MB)
    Total wire length = 1047491 um.

The stage's peak was 45.8 GB (``Peak memory: 45814876KB`` in its log), under
the machine's 48 GB with no other large job beside it.

ECO: two stops on the clock port
================================

The ECO read the routed database with extracted wires::

    worst slack max -33.82
    tns max -1088.22
    worst slack min 3.97
    max slew violations: 124

Among the slew violators was the port ``clk_reg`` (202.1 ps at SS), and the
repair stopped on it with FLW-0931, since it looked up every violator as an
instance pin. Clock pins over the limit further down were engine 0's far
leaf buffers (``clkbuf_leaf_72`` to ``74``, up to 329.2 ps: the 160 um branch
of trial r24) and the register port's flops (up to 233.2 ps). The repair now
puts a tree buffer beside a clock port over the limit (commits ``a35eb83``,
``2dfe14f`` and ``997a62a``; the second stop was on the buffer's name, which
``insert_buffer`` chooses itself for a port net). The third attempt ran::

    ECO: clock port clk_reg gets BUFx12_ASAP7_75t_L beside its pin
    === before repair: extracted wires over the route estimate
    worst slack max -33.82
    worst slack min -13.03
    max slew violations: 60
    [INFO RSZ-0045] Inserted 34 buffers, 1 to split loads.
    [INFO RSZ-0051] Resized 364 instances: 84 up, 0 up match, 0 down, 280 VT
    [INFO RSZ-0043] Swapped pins on 77 instances.
    [INFO RSZ-0032] Inserted 196 hold buffers.
    === after repair, changed nets estimated
    worst slack max 29.05
    worst slack min 15.00
    max slew violations: 2
    ECO: 1480 cells added or resized, 3167 nets with new guides

Besides the port, the clock-leaf step gave a buffer of its own to each of
60 register-port flops and to engine 0's three far leaves, one pin at a
time: the list of violators is read once, before the port's buffer, which
may alone have cleared the register-port flops. Reading the list again after
the ports is left for the next ECO change. The hold drop from +3.97 to -13.03
ps before the repair comes from these clock edits. Its router then kept the wires of 124,505
nets and routed 3,382 from their guides, 66 of them clock nets that the
repair changed; 9 pins of kept nets landed off their access points::

    ECO route: 124505 nets keep their wires, 3382 nets are routed from their guides (66 clock nets that the repair changed)
    ECO route: 9 of them land off the access points (9 pins), and 0 gave DRT-1231 in an earlier attempt
    [INFO DRT-0199]   Number of violations = 11554.
    [INFO DRT-0199]   Number of violations = 866.
    [INFO DRT-0199]   Number of violations = 574.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 08:09:22, elapsed time = 00:42:36, memory = 40608.21 (MB), peak = 45680.36 (MB)

The ECO stage took 3,986 s in its third attempt (extraction, repair, pin
access and the router's 42 min 36 s, in one attempt with no DRT-1231), and
the finish stage 788 s. The wire length is 1,046,543 um with 1,532,937 vias.

.. image:: images/r23_final.png
   :width: 600

The picture is the final database (``6_final.odb``) drawn by
``flow/place_image.py``: SRAMs dark with their pin edge in red, registers
coloured by unit, pins in red on the edges.

Own checks on the final database
================================

``make metrics`` in the clone::

    utilization FAIL 2_floorplan.odb 55.01%, aspect 1.5000 (limits 54 +/- 1%, 3:2 within 1%)
    utilization PASS 6_final.odb 58.06%, aspect 1.5000 (reported, no limit)
    slvt PASS 6_final.odb 4.65% (5935 of 127500 cells, limit 32%)
    hold_buffers PASS 6_final.odb 1.80% (4250 buffers, 309.9 of 17243.2 um2, limit under 8%)
    clock slow clk_core: 16134 registers, insertion mean 340.2 min 315.0 max 445.2 ps, skew 130.2 ps
    clock slow miss: clk_core skew 130.2 ps over 80
    clock slow miss: g_engine\[3\].u_engine.u_sram.u_macro/clk lead 14.8 ps outside 30..100
    clock fast clk_core: 16134 registers, insertion mean 209.6 min 188.8 max 297.5 ps, skew 108.7 ps

==============================  ==================  ==================
Figure (own scripts, SS)        r12 final           r23 final
==============================  ==================  ==================
Skew                            128.1 ps            130.2 ps
Insertion                       up to 488.1 ps      315.0 to 445.2 ps
SRAM lead                       41.9 to 103.5 ps    14.8 to 77.2 ps
SLVT share                      n/a                 4.65%
Hold-buffer share of area       n/a                 1.80%
==============================  ==================  ==================

Insertion now meets the specification's 450 ps; skew and engine 3's SRAM
lead do not (trial r24 gives the cause of the skew). The floorplan's
utilization reads 55.01%, just over the specification's 54 +/- 1%: the same
outline as r06 (54.82%) now holds the cells of run r14's RTL changes. It is
listed in ``signoff/pending``.

The B0 forecast (``make b0-forecast``)::

    B0 forecast at slow: 1 of 33733 endpoints under 10 ps hold slack (worst 7.5 ps), 32 of 125830 data nets over 140 ps (worst 244.1 ps), 0.03% of 127374 cells
    B0 forecast at fast: 14 of 33733 endpoints under 10 ps hold slack (worst -25.9 ps), 7 of 125830 data nets over 140 ps (worst 243.3 ps), 0.02% of 127374 cells

Timing and slew by the sign-off command
=======================================

``signoff run signoff/qrt.toml --only slack,electrical --out
build/signoff/r23_timing -j 6`` on the final database, beside the own
checks (995 s)::

    OPEN  electrical   7 of 13 items passed, 993 s
            fail slew/func/SS: 1 pins over; worst place27415/A 0.2441 ns (at most 0.2)
            (the same pin at TT and FF and in shift)
    OPEN  slack        31 of 36 items passed, 995 s
            fail setup/func/SS: -0.004696 ns (at least 0), u_feed_in.msg[58]$_DFFE_PP_/QN to u_dispatch.walk_purpose[1]$_SDFFE_PP0P_/D; 2 of 33751 endpoints miss, by 0.008832 ns in all
            fail hold/func/TT: -0.01179 ns (at least 0), u_reg_if.request_wdata[6]$_SDFFE_PP0P_/QN to u_reg_if.request_wdata[1]$_SDFFE_PP0P_/SI; 1 of 33746 endpoints miss, by 0.01179 ns in all
            fail hold/func/FF: -0.025875 ns (at least 0), u_reg_if.request_wdata[6]$_SDFFE_PP0P_/QN to u_reg_if.request_wdata[1]$_SDFFE_PP0P_/SI; 2 of 33746 endpoints miss, by 0.03366 ns in all
            (hold in shift: the same figures; setup in shift passes)
    SIGNOFF PARTIAL qrt (not signed off): 0 passed; open: slack, electrical

=====================================  ========================  ========================
Figure (sign-off, extracted)           r12 final                 r23 final
=====================================  ========================  ========================
Setup at SS, func                      -6.2 ps, 13 endpoints     -4.7 ps, 2 endpoints
Hold at FF                             -10.8 ps, 20              -25.9 ps, 2
Hold at TT                             -4.2 ps, 4                -11.8 ps, 1
Hold at SS                             -0.8 ps, 1                passes
Pins over 200 ps                       2, worst 220.9 ps         1, 244.1 ps
=====================================  ========================  ========================

The rest of the sign-off (DRC, LVS, equivalence, IR drop, gate-level runs
and the others) did not run on this database in this session.

Causes and the change made
==========================

- Hold: both endpoints are register-port flops, launched and captured by
  flops that the ECO's clock-leaf step had given a buffer each; the two
  buffers stand apart, so the scan path between the flops sees their skew.
  The step now reads the violators again after the port buffer and gives the
  pins of one net one shared buffer (commit ``5bc0d17``). A test run of the
  changed step on r23's routed database, stopped before the repair, shows
  that the port buffer alone clears the register-port pins::

      ECO: clock port clk_reg gets BUFx12_ASAP7_75t_L beside its pin
      ECO: 3 clock pins of clknet_3_3_0_g_engine\[0\].u_engine.gated_clk get BUFx12_ASAP7_75t_L at 119.789 141.435
      === before repair: extracted wires over the route estimate
      worst slack max -33.82
      worst slack min -12.76

- Setup: the worst path runs from the feed message register
  ``u_feed_in.msg[58]`` to ``u_dispatch.walk_purpose[1]``, the same endpoint
  as the global-route stage's worst (r20): 1.05 ns of data path through 25
  cells, most of them already SLVT, and the capture flop's clock arrives
  34.0 ps before the launch flop's (324.6 against 358.6 ps, of which the
  reconvergence credit gives back 16.5 ps), so the tree's skew costs this
  path about 17 ps. The ECO's estimate had +29.1 ps after repair; the 34 ps between
  that estimate and the extracted figure was not traced in this session. The
  path is a candidate for a register stage in the dispatch unit's walk
  decision.
- Slew: ``place27415/A`` read 246.0 ps on the routed wires before the ECO
  and 244.1 ps after it; the repair did not buffer that wire, as in B0's
  slew misses (r21).

What was not run
================

The ECO with the changed clock step, and the whole sign-off of the rebuild,
did not run in this session. The next ``make finish`` in the clone reruns
the ECO and the finish stage from the route (about 80 min), and ``make
signoff`` then runs every check.
