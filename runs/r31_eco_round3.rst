=====================================================
r31: a third ECO round with a later SRAM clock on r30
=====================================================

r30's sign-off missed setup at SS by 39.8 ps, at the level table's SRAM
address inputs (``runs/r30_eco_signoff.rst``). Their paths run from an
engine's level request through the table's arbitration and address select,
943 ps from ``g_engine[4].u_engine.level_req_valid``'s clock pin, and the
second round's repair had stopped at -20.3 ps on its estimate. The macro's
clock leads the flops by 60.5 ps at SS, where the Specification asks for 30
to 100 ps, its outputs have 380.7 ps of setup slack, and its inputs 31.4 ps
of hold at FF (our own OpenSTA session on r30's final database with the
sign-off ``func.sdc``, which read the same -39.80 ps as the sign-off).

Commits ``e519007`` and ``2aeef09`` add a third round to the ECO stage. It
runs only where the second round's route still misses, with margins of 10
ps, and from that round on an SRAM whose inputs miss setup by more than 20 ps
gets buffers of the tree's type in front of its clock pin, while its lead
over the mean flop arrival stays at least 35 ps and its outputs keep the
setup margin. A buffer that leaves an input under the hold margin is taken
out again. Rounds one and two do not run the step, so they are those of r30.

The third round ran on r30's ECO route in the same clone, through the
stage's own commands (``flow/eco_extract.tcl``, then ``flow/eco_repair.tcl``
with ``ECO_ROUND=3``, then pin access and the route), followed by the finish
stage's ORFS targets, without ``make``'s stage stamps: ``make finish`` at
commit ``2aeef09`` runs the whole ECO stage again, because its inputs
changed. The first attempt stopped on the step's first macro (``clock_domain``
reads a flop's ``CLK`` pin; fixed in ``2aeef09``).

Round three
===========

::

    === routed database, extracted
    worst slack max -39.80
    tns max -157.44
    worst slack min 10.22
    ECO: macro u_level_table.u_sram.u_macro inputs miss setup by 39.8 ps, clock delay allowed 30.5 ps (lead 65.5 ps, outputs 370.7), hold 31.4 ps
    ECO: macro u_level_table.u_sram.u_macro gets 1 BUFx12_ASAP7_75t_L in front of its clock pin, 23.1 ps later, inputs now -19.2 ps, hold 17.7 ps
    === after repair, changed nets estimated
    worst slack max 12.41
    worst slack min 10.22
    ECO: 3 cells added or resized, 17 nets with new guides

The ECO reads the lead against its own mean of the ``clk_core`` flop
arrivals (65.5 ps), the own clock check against all registers (60.5 ps). A
second buffer would have passed the 30.5 ps allowed. The route kept 128,390
nets' wires and routed 172 (2 clock nets) in 33 min, 0 violations, 47.0 GB
peak, 1,066,252 um of wire and 1,564,773 vias. The finish stage's targets
then wrote the final database, SPEF and GDS.

Timing
======

Our own OpenSTA session on the final database, with the sign-off's
``func.sdc`` and the finish stage's SPEF at SS and FF::

    worst slack max -11.64
    worst slack min 10.48
    tns max -63.29
    u_level_table.u_sram.u_macro/addr_in[3] (fakeram_256x64) 1337.94 1349.58  -11.64 (VIOLATED)
    u_dispatch.more_busy$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1418.97 1430.26  -11.29 (VIOLATED)
    u_level_table.u_sram.u_macro/addr_in[5] (fakeram_256x64) 1337.94 1347.95  -10.01 (VIOLATED)
    u_level_table.pending_wdata[39]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1396.57 1404.62   -8.05 (VIOLATED)
    u_level_table.pending_wdata[33]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1408.80 1415.52   -6.73 (VIOLATED)
    u_level_table.u_sram.u_macro/addr_in[0] (fakeram_256x64) 1337.94 1344.26   -6.32 (VIOLATED)
    u_level_table.pending_wdata[43]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1400.47 1404.97   -4.50 (VIOLATED)
    u_level_table.pending_wdata[38]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1400.49 1403.48   -2.99 (VIOLATED)
    u_level_table.pending_wdata[45]$_SDFFCE_PP0P_/D (SDFHx1_ASAP7_75t_L) 1400.80 1402.55   -1.75 (VIOLATED)
    u_level_table.u_sram.u_macro: outputs setup slack 380.681976, inputs setup -11.641577, inputs hold 16.709856

The repair's +12.4 ps estimate came out at -11.6 ps once routed. The paths
that miss are the same arbitration: the SRAM address, the table's
``pending_wdata`` registers that take ``granted.wdata`` in the same cycle,
and dispatch's overflow-register decision. No data-path mend of this
arbitration was tried; the RTL registers neither the grant nor the address.

Sign-off checks
===============

``signoff run signoff/qrt.toml --only slack,clocks,electrical -j 12`` on
r31's final database, its own output folder; a run with ``--only`` is no
sign-off::

    PASS  electrical   13 of 13 items passed, 916 s
    OPEN  slack        35 of 36 items passed, 917 s
    FAIL  clocks       16 of 17 items passed, 1630 s
            fail pending/*: nothing fails under the pending row qrt:clocks: remove the row
            fail setup/func/SS: -0.011642 ns (at least 0), g_engine[4].u_engine.level_req_valid$_SDFFE_PP0P_/QN to u_level_table.u_sram.u_macro/addr_in[3]; 9 of 34500 endpoints miss, by 0.06329 ns in all

Its reports: func setup -11.6 ps at SS, +103.4 ps at TT and +143.6 ps at FF;
shift setup +748.5 ps at SS; hold +23.9 ps at SS, +19.8 ps at TT and +10.5 ps
at FF in both modes. ``clocks`` passes every item; the clone was at commit
``2aeef09``, whose pending list still held the ``qrt:clocks`` row that
commit ``2d7cf14`` removes.

The own checks on the final database::

    slvt PASS 6_final.odb 4.92% (6302 of 128141 cells, limit 32%)
    hold_buffers PASS 6_final.odb 1.52% (3653 buffers, 266.3 of 17480.9 um2, limit under 8%)
    clock FAIL slow 6_final.odb: 1 misses; clk_core skew 121.3 insertion 317.7..439.0; clk_reg skew 1.5 insertion 66.3..67.8; SRAM lead 35.9..67.7 ps
    clock slow u_level_table.u_sram.u_macro/clk: arrival 316.2 ps, lead 37.7 ps

Not run
=======

The whole sign-off command, B0, ``make handoff`` and the scan shift
simulation have not run on r31. ``rtl``, ``equiv``, ``gatesim``, routing,
DRC and LVS passed on r30 (``runs/r30_eco_signoff.rst``), whose netlist
differs from r31's by one clock buffer, one inserted and one resized cell.

The picture ``images/r31_layout.png`` is r31's final database.
