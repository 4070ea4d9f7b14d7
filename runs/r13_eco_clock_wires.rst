=================================================
r13: ECO routing that keeps the old wires (trial)
=================================================

Run r12's whole-design ECO route drew the clock nets again, and the new
clock wires turned the repaired hold of +15.0 ps at FF into -10.8 ps. This
run tried to keep the wires that the repair had not changed. It ran the ECO
stage again on r11's routed database, in a clone of commit ``1cd3c58`` with
the flow changes below and a copy of the r11/r12 build folder up to the route
stage, so ``make finish`` ran only the ECO stage, at 8 threads
(``ECO_CORES``). The sign-off run of r12 (see its record) ran beside it at 8
cores until 02:00 UTC. The repair made the same change as in r12, so its
placement is r12's (``images/r12_final.png``); the run has no routed
database, so it has no picture of its own.

Extraction re-encodes the wires
===============================

The r12 repair extracted the routed database in its own session and then
wrote that database. ``scripts/wire_entries.tcl`` counted the wire entries of all signal nets of
r12's routed database (``5_2_eco.odb``) before and after
``extract_parasitics`` in one session (``DB=... RULES=$FLOW_HOME/platforms/
asap7/rcx_patterns.rules openroad -exit scripts/wire_entries.tcl``, 4
threads)::

    wired nets 130498 entries 7103891
    [INFO RCX-0045] Extract 130652 nets, 1383414 rsegs, 1383414 caps, 2133337 ccs
    wired nets 130498 entries 1325510

Extraction orders every wire again (odb's ``orderWires``), and OpenROAD issue
11471 reports that the new encoding does not keep the drawn geometry (DRC
faults on a clean route). Run r07 routed only the changed nets among wires
that had been through such an extraction, and diverged to 1.9 million router
violations; this is the likely cause, not a proven one. The ECO stage now
extracts in a session of its own (``flow/eco_extract.tcl``) that writes only
the SPEF, and the repair reads that SPEF onto the database as drawn. The
repair read the same figures as r12 (setup -22.78 ps, hold -6.14 ps, 27 slew
pins; the same 624 STA-1652 warnings on SRAM clock tap nodes) and made the
same change: 1,326 cells added or resized, 2,814 nets with new guides, +10.04
ps setup, +15.00 ps hold and one slew pin over, with changed nets estimated.

First try: keep every unchanged wire
====================================

``flow/eco_route.tcl`` took the wires off nothing more than the changed nets.
The router keeps nets that have wires in its first three passes and routes
the others among them. It worked out pin access for the whole design again
(833 unique instances, 17 min), and then stopped in its first pass at 20%::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_dispatch.free_node\[1073\]$_SDFFE_PP1P_/SE does not have access point
        Completing 20% with 0 violations.
        elapsed time = 00:09:12, memory = 30580.35 (MB).

That flop and its neighbours were not moved or changed by the ECO, and the
net on that pin kept its wires. In this mode the router finds the pins of a
kept net from its wires and takes only the access points inside the current
routing window; the access points of this run's pin access did not all match
the points where r11's wires land, so the pin had none in its window. This
reading comes from the router's source and was not traced further.

Second try: keep only the clock nets' wires
===========================================

The clock nets are what the hold repair depends on, and they have far fewer
pins. ``flow/eco_route.tcl`` now keeps the wires of the clock nets and routes
every other net again from its guides::

    ECO route: 1708 clock nets keep their wires, 125974 nets are routed again

The router worked out pin access in 15 min and then passed the point where the
first try had stopped. Its passes so far, with the r12 whole-design route
(14 threads, alone on the machine) beside them::

    pass   r13 violations   r13 time       r12 violations   r12 time
    1      58,418           1 h 16 min     56,925           35 min
    2      7,266            1 h 36 min     10,800           39 min
    3      4,704            58 min         8,078            30 min

No DRT-1231 or other error came up. The first two passes ran beside r12's
sign-off run and the machine used up to 20 GB of swap; the router's own peak
was 43.3 GB.

Where the run stopped
=====================

The run was stopped in its fourth pass, at 03:14 UTC on 25 December 2026,
after about 4 h of detailed routing, so that this record could land. The
second and third passes ended with fewer violations than r12's route, but
the route had not ended, and nothing after it (fill, finish stage,
sign-off) ran. The next run of ``make eco`` starts the stage again from the
extraction.

What was not checked
====================

There is no routed database from this run, so there are no extracted timing,
slew or clock figures: whether keeping the clock wires holds the repaired
+15.0 ps of hold and +10.0 ps of setup is still open. That the extraction's
re-encoding caused r07's divergence is a reading, not a test: the first try
here routed the changed nets among wires as drawn, with no violation at 20%,
but it stopped there, before the 30% at which r07 had jumped to 1.9 million. The reason for DRT-1231 in
the first try was read from the router's source, not traced in a debugger.
