======================================
r12: A0 timing ECO on the r11 database
======================================

The ECO stage ran for the first time to its end, on the routed database of
r11, in r11's clone updated to commit ``2c2cab8``. The stages before it had
the same inputs, so ``make signoff SIGNOFF_FLAGS=--record`` ran only the
ECO, the finish stage, the sign-off run and the own checks. The own checks
ran beside the sign-off run. Nothing else ran beside the ECO's detailed
route.

.. image:: images/r12_final.png
   :width: 600

The stage has two sessions. ``flow/eco_repair.tcl`` extracts the routed
database with the platform's rules, buffers any clock leaf over the slew
limit, repairs slew, setup and hold on the extracted wires, legalises only
the new and resized cells and writes ``5_2_eco_placed.odb``.
``flow/eco_route.tcl`` then takes the wires off every net and routes the whole
design again from the guides, adds fillers and writes the database that the
finish stage reads.

Repair
======

The extraction gave sign-off's r11 figures exactly::

    === routed database, extracted
    worst slack max -22.78
    tns max -660.03
    worst slack min -6.14
    tns min -31.15
    max slew violations: 27

The clock input of engine 2's clock gate (235.7 ps in r11) got a
``BUFx12_ASAP7_75t_L`` halfway along its 61 um leaf wire. That made engine 2's
gated clock later and hold at FF fell to -21.7 ps, which the hold repair
then took up::

    [INFO RSZ-0038] Inserted 325 buffers in 309 nets.          (slew, 30% margin)
    [INFO RSZ-0051] Resized 95 instances: 13 up, 0 up match, 0 down, 82 VT
    [INFO RSZ-0032] Inserted 869 hold buffers.
    === after repair, changed nets estimated
    worst slack max 10.04
    worst slack min 15.00
    max slew violations: 1
    ECO: 1326 cells added or resized, 2814 nets with new guides

Legalisation moved no cell more than 10.8 um. The repair session took 16
minutes.

A first try stopped at ``estimate_parasitics -global_routing`` with
EST-0005, because a database read from disk holds no global route in memory.
The changed nets are now estimated from placement, and the extraction covers
every other net.

Routing
=======

Detailed routing from the guides converged in six passes and 2 h 2 min at 14
threads, with a peak of 47.7 GB and 0.9 GB of swap during the second pass::

    [INFO DRT-0199]   Number of violations = 56925.
    [INFO DRT-0199]   Number of violations = 10800.
    [INFO DRT-0199]   Number of violations = 8078.
    [INFO DRT-0199]   Number of violations = 325.
    [INFO DRT-0199]   Number of violations = 13.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 25:05:53, elapsed time = 02:01:54, memory = 38615.87 (MB), peak = 47668.52 (MB)

The stage took 8,861 s in all and the finish stage 980 s.

Sign-off
========

``signoff run signoff/qrt.toml --record`` on the final database, both modes,
SS, TT and FF. Its open lines, shortened to the figures::

    OPEN  slack        fail setup/func/SS: -0.006249 ns, u_dispatch.state[2]$_SDFFE_PP0P_/QN
                            to u_dispatch.head_row[294]$_DFFE_PP_/D; 13 of 33691 endpoints miss, by 0.03424 ns in all
                       fail hold/func/SS: -0.000768 ns, g_engine[5].u_engine.event_out[12]$_DFFE_PP_/QN
                            to u_dispatch.g_queue[4].u_queue.entry[87]$_DFFE_PP_/SI; 1 of 33686 endpoints miss
                       fail hold/func/TT: -0.004185 ns; 4 of 33686 endpoints miss
                       fail hold/func/FF: -0.010824 ns, g_engine[5].u_engine.event_qty[1]$_DFFE_PP_/QN
                            to g_engine[4].u_engine.event_qty[1]$_DFFE_PP_/SI; 20 of 33686 endpoints miss, by 0.0674 ns in all
                       (shift: the same hold figures; shift setup passes)
    OPEN  electrical   fail slew/func/SS: 2 pins over; worst place37444/A 0.2209 ns, place26755/A 0.203 ns
                       fail slew/func/TT: 1 pins over; worst place37444/A 0.2035 ns (shift: the same)
    OPEN  size         fail cells: 1.0311e+05 cells (at most 96000), buffers and ties aside

Design, bench, structure, coverage, equivalence, mutants, crossings,
gate-level simulation, DRC, placement, power, LVS, ``rtl``, grid, parasitics
and corners pass.

===================================  ==================  ==================
Sign-off figure                      r11                 r12
===================================  ==================  ==================
Setup at SS, func                    -22.8 ps, 100       -6.2 ps, 13
Hold at FF, func                     -6.1 ps, 12         -10.8 ps, 20
Hold at SS, func                     met                 -0.8 ps, 1
Slew pins over 200 ps at SS          27, 235.7 ps        2, 220.9 ps
===================================  ==================  ==================

The repair met every target on r11's wires, but the whole-design route
draws every net again, the clock nets too, and the arrivals moved with them.
The worst hold path runs from an engine 5 register into a scan input in
engine 4. The capture leaf of engine 4 now takes 67.8 ps against 43.4 ps for
the launch leaf in engine 5, so the two registers are 72 ps apart. The worst
setup paths run from dispatch's state register into its ``head_row``
registers. The two slew pins are the inputs of placement buffers
``place37444`` (220.9 ps) and ``place26755`` (203.0 ps), whose nets the repair
judged on the old wires.

Own checks
==========

=====================================  ====================  ====================
Figure                                 r11                   r12
=====================================  ====================  ====================
Utilization, final                     58.17%                58.41%
SLVT share of cells                    4.09%                 4.12%
Hold buffers, share of cell area       2.79% (6,629)         3.28% (7,498)
``clk_core`` skew at SS, FF            138.6 ps, 113.3 ps    128.1 ps, 96.0 ps
``clk_core`` insertion at SS           358.8 to 497.4 ps     360.0 to 488.1 ps
SRAM clock lead at SS                  40.5 to 112.0 ps      41.9 to 103.5 ps
=====================================  ====================  ====================

The clock check still fails, on skew, insertion and the SRAM taps of engines
3 and 4. Scan shift passed on the final netlist (16 chains), and the
four-state simulation passed. The B0 forecast:

=====================================  ==========  ==========
Figure                                 SS          FF
=====================================  ==========  ==========
Endpoints under 10 ps of hold slack    4           38
Worst hold slack (ps)                  -0.8        -10.8
Data nets over 140 ps                  89          11
Worst data-net slew (ps)               220.9       197.1
Cells that B0 would touch              0.07%       0.04%
=====================================  ==========  ==========

Together about 0.11% of 130,230 cells, against 0.55% in r11.

Next step
=========

A second round of the same ECO would meet the same problem, since each round
routes the clock again. The next change keeps the clock nets' wires and
routes only the signal nets from their guides, and the scan chains are to be
ordered by clock gate (see r11), so that fewer scan inputs cross between
gates whose leaves differ.

What was not checked
====================

The first sign-off run had not ended when the session had to stop, after 2 h
27 min. In the next session ``make signoff SIGNOFF_FLAGS="--record -j 8"``
ran again in the same clone, updated to commit ``1cd3c58`` (records and
``signoff/pending`` only). Every flow stage reported its inputs unchanged, so
it ran the whole sign-off on the same final database, at 8 cores beside the
r13 trial, in 11,644 s. It ended::

    PASS  routing      6 of 6 items passed     0 of 130652 signal nets open, 0 violations, 0 shorts
    PASS  ir           2 of 2 items passed     VDD 2.4831 %, VSS 2.6607 % (at most 3)
    PASS  macros, exceptions, clocks, constrained, sdc, goals
    OPEN  faults       6 of 7 items passed     metrics_clock: the command fails without the fault
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN qrt (not signed off): 24 passed; open: size, slack, electrical, faults;
                 not applicable: lock, frozen, antenna, rebuilt, levels, record

The slack, electrical and size lines were the same as in the first run, and
every failed item is on the pending list. ``runs/signoff.csv`` now holds
r12's figures. The wire length is 1,057,623 um with 1,556,904 vias.

The ``lock`` check reported that nothing was compared, as in r11, because the
clone does not hold the specification's locked limits. ``signoff run --only
lock`` in the work checkout, whose ``signoff/`` folder is the same, passed (2
of 2 items). The own-check figures above come from the first session, where they ran
beside the sign-off run from their make targets; the second ``make signoff``
ran them again after the sign-off and gave the same figures. It ended with
``6 passed, 1 failed``: the floorplan check, the sign-off run (exit 0 on
SIGNOFF OPEN), scan shift, the four-state simulation and the B0 forecast
passed, and ``metrics`` failed on the clock check alone, which stands in
``signoff/pending`` as ``clock_tree``.
