==========================================
r21: B0 repaired and routed on r12 (trial)
==========================================

This trial runs the whole B0 stage of commit ``71760d2`` (``make b0``:
repair, pin access, route, fill and finish) on the final database of run
r12, the last routed A0. It ran in a clone whose A0 results were copied from
r12, at 6 threads for the route (``ROUTE_CORES=6``) beside the tree stage of
r20. Its purpose is to run the B0 stages end to end before the closed A0
exists, so its figures size the ECO and do not ship.

The route now uses the same pin access session and DRT-1231 attempts as the
A0 ECO (commit ``bc5dd60``). Before that change ``make b0`` would have routed
with ``-no_pin_access`` and no access points for the new cells.

Stages
======

::

    b0_repair: 1007 s
    b0_route: 7909 s
    b0_finish: 1066 s

The repair gave the same change as r19 (the script differs only in an error
code)::

    worst slack max 10.72
    worst slack min 5.16
    max slew violations: 29 (7 on clock nets, 22 on data nets)
    B0: 1112 cells added or resized, 1998 nets with new guides

The route kept the wires of every unchanged net and routed the rest in one
attempt. Eight nets whose kept wires land on a pin away from its access
points were routed again (``eco_rerouted_nets.txt``, all for ``access``)::

    ECO route: 129546 nets keep their wires, 2160 nets are routed from their guides (0 clock nets that the repair changed)
    [INFO DRT-0199]   Number of violations = 13502.
    [INFO DRT-0199]   Number of violations = 999.
    [INFO DRT-0199]   Number of violations = 687.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:53:42, elapsed time = 01:46:20, memory = 41571.73 (MB), peak = 45751.11 (MB)

The router alone took 1 h 46 min at 6 threads and peaked at 45.8 GB, which
left the tree stage beside it about 1 GB and pushed 4 GB into swap.

Own checks on the B0 database
=============================

``make b0-metrics``::

    slvt PASS 6_final.odb 4.17% (5474 of 131410 cells, limit 32%)
    hold_buffers PASS 6_final.odb 3.28% (7560 buffers, 576.3 of 17584.3 um2, limit under 8%)
    b0_changes PASS cells 0.85% (1112 of 130356 standard cells: 1054 added, 0 removed, 58 resized, 0 moved; limit 6%)
    b0_changes PASS srams 0 moved or changed
    b0_changes PASS clock_cells 0 of 1729 added, removed, resized or moved
    b0_changes FAIL clock_nets 52 of 1731 with other pins or wires (clk_core_regs, clknet_0_clk_core, clknet_leaf_179_clk_core_regs)
    b0_changes PASS grid 0 supply shapes added, removed or changed, of 290149
    b0_slew FAIL data func slow: 37 of 445521 pins over 140 ps, worst 202.8 ps at place26755/A
    b0_slew PASS clock func slow: 0 of 20951 pins over 200 ps, worst 164.5 ps at clkbuf_leaf_93_g_engine[5].u_engine.gated_clk/A

Two B0 rules fail.

* Clock wires. No clock net lost its wires before the route, yet 52 clock
  nets differ from A0's afterwards. The detailed router moves wires of routed
  nets that it keeps when it clears a violation nearby, clock trunks
  included. Holding them needs the clock nets taken out of the router's
  reach, for example as special nets whose shapes the router treats as
  fixed, with the wire put back after the route. That is not written yet,
  and the row ``b0_changes`` in ``signoff/pending`` lists the failure.
* Data-net slew. 37 pins at SS in ``func`` stay over 140 ps. The worst is a
  long wire between two ``BUFx12f`` buffers that A0's repair put in
  (``wire44869`` to ``place26755``), which B0's repair did not buffer again.
  In r19 the repair reported 22 such pins on its estimate, so the routed
  wires add 15 (row ``b0_slew``). The clock nets pass their 200 ps.

A probe of the repair on r12's database shows why this one is left. The net
is A0's and keeps its extracted wire, 27.2 fF between pins 55 um apart in x
and 25 um in y, and ``repair_design`` with the SPEF read leaves it alone::

    Driver pins
     wire44869/Y output (BUFx12f_ASAP7_75t_R) (127, 97)
    Load pins
     place26755/A input (BUFx12f_ASAP7_75t_SL) 1.80-2.34 (182, 122)
    place26755/A ^ 192.10:202.97 v 190.32:198.47
    [INFO RSZ-0038] Inserted 1003 buffers in 737 nets.
    place26755/A ^ 192.10:202.97 v 190.32:198.47

The repair judges where to buffer from its own estimate of the wire, on which
this net is short. A repair that then put a ``BUFx4f`` halfway along the wire
of each data pin still over the limit (``insert_buffer -load_pins``, 22
buffers) took the worst pin to 146.7 ps on the repair's estimate but left 46
pins a few picoseconds over, and a second slew repair after the hold repair
changed none of them and cost setup (-3.2 ps estimated). It was not kept.

B0 sign-off items
=================

``signoff run signoff/qrt_b0.toml --only frozen,electrical,slack -j 4`` on
this database (extracted by the command itself)::

    PASS  frozen       10 of 10 items passed, 462 s
    OPEN  electrical   7 of 13 items passed, 2837 s
            fail slew/func/SS: 44 pins over; worst place26755/A 0.2028 ns (at most 0.14), _208485_/D 0.1794 ns (at most 0.14)
            fail slew/func/FF: 27 pins over; worst place26755/A 0.197 ns (at most 0.14), _208485_/D 0.1705 ns (at most 0.14)
    FAIL  slack        35 of 36 items passed, 2840 s
            fail setup/func/SS: -0.002981 ns (at least 0), u_dispatch.state[2]$_SDFFE_PP0P_/QN to u_dispatch.head_row[294]$_DFFE_PP_/D; 3 of 33691 endpoints miss, by 0.004313 ns in all
    figures: period_ns=1.111 setup_slack_ns=-0.002981 hold_slack_ns=0.004895

With B0's 10 ps of hold uncertainty, hold passes in both modes at every
corner (worst +4.9 ps), where r12 missed A0's 5 ps by 10.8 ps at FF. Setup
misses by 3.0 ps on 3 endpoints at SS, on r12's own head-row path (A0 read
-6.2 ps there), which the RTL of r14 registers. ``frozen`` passes, as it must,
since [frozen] neither compares wires nor counts changes (the ``tool:`` rows).
The slew items still count clock-tree pins against 140 ps on signoff 1.6d
(the ``qrt_b0:electrical:slew/*`` row): the 44 pins at SS are the own
check's 37 data pins and the inputs of 7 leaf buffers under engine 5's
gate, at up to 166 ps against the clock's 200 ps.

What was not run
================

No full B0 sign-off ran. The trial starts from r12, not from a closed A0, so
none of these figures ships.
