====================================================
r09: clean release attempt and the clock wire model
====================================================

A fresh clone of commit ``4cfdb32`` ran ``make signoff SIGNOFF_FLAGS=--record``
on a new machine with nothing in ``build/``. It reproduced r08 exactly up to
global routing and was stopped in the hold repair of that stage, because at
its pace the run could not have reached sign-off in the session. While it ran,
two tree-stage trials on its placement found why the routed tree differs so
much from the tree builder's view.

Its placement is r07's and r08's (``images/r07_place.png``).

The release run
===============

Stage times, with a 4-thread trial beside the tree stage::

    synth: 825 s
    floorplan: 195 s
    global_place: 1462 s
    place: 664 s
    cts: 2416 s

The tree stage gave r08's SRAM leads (48.6 to 73.0 ps) and r08's repair
(3,024 hold buffers, setup +3.63 ps and hold +9.75 ps with the placement
estimate). Global routing took 640 s in pin access and 444 s in routing,
and repair_design added 1,063 buffers on 565 nets in 1,062 s. Setup repair to
the 40 ps margin ended as in r08::

    final |  0 | 3056 | 109 | 5 | 97 | +0.1% | 5.023 | -104556.8 | 0.0 | 1589 | u_own_table.capture_scr\[1\]$_SDFFE_PP0P_/D
    [INFO RSZ-0046] Found 1617 endpoints with hold violations.

Hold repair started from -99.8 ps and a total of -61.9 ns, and after 200
iterations (483 buffers, about 20 iterations a minute) stood at -79.4 ps and
-55.3 ns, with the worst endpoint no longer moving::

    200 | 0 | 483 | 0 | +0.1% | -79.369 | -55290.477 | g_engine[3].u_engine.notice[35]$_DFFE_PP_/SI

At that rate the stage alone needed more than another hour, so the run was
stopped. Nearly every endpoint on the list is a scan input (``SI``) in an
engine, launched from a register under another clock gate.

Why the routed tree is late
===========================

Two tree-stage trials ran on the release's ``3_place.odb`` without timing
repair. Each was judged with the placement estimate, then with a global route
(no pin access step) and the global-route estimate. The clock arrival at the
engine clock gates tells the story:

=================================  =============  =============
Clock gate input at SS (ps)        M5 estimate    platform estimate
=================================  =============  =============
``g_engine[0]`` gate               240.9          252.5
``g_engine[1]`` gate               271.5          283.3
``g_engine[2]`` gate               355.7          318.8
``g_engine[3]`` gate               400.1          333.3
``g_engine[4]`` gate               255.5          315.8
``g_engine[5]`` gate               275.6          297.6
queue and own-table gates          289.4 to 312.1 299.6 to 350.2
hold WNS, TNS                      -150.0, -84.6  -77.8, -36.0
setup WNS, TNS                     -267.9, -144.7 -229.8, -110.9
=================================  =============  =============

"M5 estimate" is the flow as it stood, in which the tree builder and the SRAM
taps saw clock wires at M5's 19 ohm/um. "Platform estimate" builds the tree
with the platform's clock wire figure of 51 ohm/um and 0.145 fF/um.

With the M5 figure the builder believed the engine gates were within 40 ps of
each other (227.6 to 265.8 ps with the placement estimate). Routed, engine 3's
gate was 160 ps behind engine 0's. The worst step is the top-level leaf that
feeds three engine gates and the delay buffer of the fourth::

    clkbuf_leaf_1_clk_core/Y (BUFx12_ASAP7_75t_L)   4   54.82   32.33   42.48  237.10 ^
    delaybuf_0_clk_core/A (BUFx12_ASAP7_75t_L)                 297.04   97.58  334.68 ^

Its guides add up to 382 um on M2 to M7 against a bounding box of 114 um,
with 84 um on M2 and M3. The same holds across the tree. Leaf nets of 40 to
60 um get 145 to 160 um of guides, so the router's clock wires are about twice
the Steiner length. The platform's figure, which
comes from a correlation on routed designs, carries that detour, and the M5
figure does not.

Fix
===

The tree is now built and tapped with the platform's clock wire estimate, and
the own clock check uses it too on unrouted stages. The top-level leaf still
reaches ``g_engine[2]``'s gate with 54 ps of wire delay in the second trial,
so one wide leaf remains. Run r10 takes the fix through routing.

What was not checked
====================

The trials had no pin access step and no timing repair, and their figures are
global-route estimates. The release run was stopped before detailed routing,
so it gives no sign-off figures.
