=====================================
r11: release run from a clean checkout
=====================================

A fresh clone of commit ``4e77dae``, with nothing in ``build/``, ran::

    make signoff SIGNOFF_FLAGS=--record

on this machine (15 cores, 47 GB of memory and a 40 GB swap file), at the
flow's fixed thread counts: 8 threads for every stage and 14 for detailed
routing. It started at 04:56 UTC on 24 December 2026. A 4-thread trial ran
beside it up to global routing (see "Scan order trial" below) and nothing ran
beside detailed routing.

Synthesis gave the same netlist as r09 and r10 (the same SHA-256), and the
placement and the tree databases equal r10's byte for byte. Global routing
ended with r10's figures. From detailed routing on, this run is new.

The picture is the final GDS, drawn by ``scripts/layout_image.py`` with the
platform's layer colours: twelve SRAMs in two rows, with the routed standard
cells around them.

.. image:: images/r11_final.png
   :width: 600

Stage times
===========

::

    synth: 711 s
    floorplan: 244 s
    global_place: 1639 s
    place: 890 s
    cts: 1828 s
    grt: 5733 s
    route: 7542 s
    finish: 1044 s

Global placement and placement ran beside the trial and took 12% and 34%
longer than in r09. Global routing took 711 s in pin access, 416 s in routing,
844 s in ``repair_design`` and 3,479 s in timing repair. The repair ended as in
r10: setup +6.27 ps at the 40 ps margin, then 846 hold buffers and hold
+10.008 ps at the 10 ps margin. The final global route has no overflow; the
busiest layers are M2 (42.6%) and M3 (40.8%), and M7 is at 3.2%.

Detailed routing
================

Detailed routing ran alone at 14 threads and converged in nine passes and
1 h 55 min, against r06's six passes and 47 minutes::

    [INFO DRT-0199]   Number of violations = 56297.
    [INFO DRT-0199]   Number of violations = 11003.
    [INFO DRT-0199]   Number of violations = 8228.
    [INFO DRT-0199]   Number of violations = 362.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 23:27:40, elapsed time = 01:54:41, memory = 39730.10 (MB), peak = 47512.31 (MB)

The first three passes took 28, 39 and 31 minutes. The second and third ran
at 47.5 GB with the page cache squeezed out, and the second took 7 minutes
longer than the same pass of r10 (31 minutes) on the same database. A memory
log sampled once a minute showed no swap in use. Detailed routing of this
block still needs the machine to itself, and it is now the longest stage of
the flow.


Sign-off
========

``signoff run signoff/qrt.toml --record`` on the final database, both modes,
SS, TT and FF. The excerpts below are its failing and open lines, shortened
to the figures (the full lines also quote the pending row)::

    OPEN  size         fail cells: 1.0311e+05 cells (at most 96000), buffers and ties aside; 64000 planned
    OPEN  electrical   fail slew/func/SS: 27 pins over; worst g_engine[2].u_engine.u_clock_gate.u_cell/CLK 0.2357 ns (at most 0.2),
                            _138182_/C 0.2199 ns (at most 0.2)
                       fail slew/func/TT and FF: 9 pins over; worst the same clock gate pin, 0.2267 and 0.2235 ns
                       (shift: the same figures)
    OPEN  slack        fail setup/func/SS: -0.022785 ns, g_engine[5].u_engine.command[165]$_DFFE_PP_/QN
                            to u_own_table.job_id_hi[15]$_SDFFE_PP0P_/D; 100 of 33691 endpoints miss, by 0.6599 ns in all
                       fail hold/func/FF: -0.006142 ns, g_engine[4].u_engine.rank_shares[3]$_SDFFCE_PN0P_/QN
                            to g_engine[5].u_engine.double_b[119]$_DFFE_PP_/SI; 12 of 33686 endpoints miss, by 0.03114 ns in all
                       fail hold/shift/FF: the same path; 12 of 33684 endpoints miss
    FAIL  rtl          fail pending/*: nothing fails under the pending row qrt:rtl: remove the row
    OPEN  faults       error metrics_clock: the command fails without the fault
    SIGNOFF FAIL qrt (not signed off): 23 passed; failed: rtl; open: size, slack, electrical, faults

The netlist now proves equal to the RTL: ``rtl`` failed only because its
pending row had nothing left under it, and the row is removed. 1,671 of
51,353 compare points rest on 20,000 random cycles, so it is not a full
proof. Routing, DRC (116 of 580 windows, as the command samples), LVS, IR
drop, clocks, constraints, gate-level simulation, coverage and mutants pass.
The sign-off run took 6,616 s.

Against r06, setup at SS improved from -30.1 ps on 945 endpoints to
-22.8 ps on 100, and shift-mode setup now passes, since both resets are held
in shift. Hold at FF is 6.1 ps short on 12 endpoints (r06: 4.8 ps on 9). The report
lists the worst five, each a scan input in engine 5 fed from a register in
engine 4, under another clock gate. The slew
misses grew from 16 to 27 pins at SS, and the worst is now the clock input of
engine 2's clock gate, at the end of the wide top-level leaf that r09 found.

The run was made in a clone outside the work folder, where the specification's
locked limits are not where the command looks for them, so ``lock`` reported
that nothing was compared. ``signoff run --only lock`` in the work checkout,
whose ``signoff/`` folder equals the release commit's, then passed (2 of 2
items).



Routed and extracted, the tree built with the platform's clock wire estimate
is worse than r06's, which was built for M5 wires: ``clk_core`` skew at SS is
138.6 ps against r06's 94.2, insertion reaches 497.4 ps against 460.7, and the
SRAMs of engines 2, 3 and 4 lead the flops by 103.7 to 112.0 ps, over the
specification's 100. The mean flop arrival is 418.9 ps, while the tree stage
expected 496.6 ps with the estimate. The
estimate of 51 ohm/um is pessimistic for the routed clock, as M5's 19 ohm/um
was optimistic in r09, so the tree's balance and the SRAM taps were chosen
against wires that came out faster and unevenly so. Neither wire setting
gives the builder the routed clock. The tree stays open in ``signoff/pending``.


B0 forecast
===========

The session ended before the run's own floorplan, scan shift, four-state and
B0 forecast steps had printed their results, so they are not recorded here.

Scan order trial
================

Most hold misses at global route are scan inputs whose chain neighbour sits
under another clock gate. A trial beside the release, at 4 threads on r10's
``3_place.odb`` (the same database as this run's), measured how much of the
hold repair that order causes. A trial script kept each chain's flops and
its last flop, and ordered the rest by clock gate, keeping the placement
order within each gate. Chain hops between different gates fell from 2,168
to 72. The tree was then built as the flow builds it, without timing repair,
and judged with a global route (no pin access step) and the global-route
estimate, as in r09's trials:

=====================================  ===================  ===================
Global-route estimate, no repair       chains as stitched   ordered by gate
=====================================  ===================  ===================
Hold misses at FF on scan inputs       940, -20.8 ns        106, -1.3 ns
Hold misses at FF on data inputs       698, -15.2 ns        626, -16.3 ns
Setup misses at SS on data inputs      3,315, -92.9 ns      5,279, -249.8 ns
=====================================  ===================  ===================

So the scan order causes most of the hold misses that the repair steps meet. The
trial cannot judge setup. The tree came out as in the flow (the same mean
flop arrival of 496.6 ps and the same SRAM taps), but the new setup misses lie
mostly on paths from engine 0 into dispatch (1,399 endpoints), and the trial
did not find which of its wires causes them. It restitched after placement
repair, so its new scan wires, 51 of them over 60 um against 21 before, are
unbuffered loads on flop outputs that also drive logic. Stitching by gate
inside ``flow/scan_stitch.tcl``, before placement repair, is the change that
this points to. It changes the global placement inputs, so it waits for the
next full run.


What was not checked
====================

The ECO stage has not run on this database. The own clock, utilization, SLVT
and hold-buffer figures above come from ``make metrics`` in the work
checkout, pointed at this run's final database.
