=======================================
r06: routed pass and first full sign-off
=======================================

The frozen netlist of r05, run again from an empty build folder in the work
checkout with ``make finish`` (8 threads, detailed routing 14 threads), then
``make signoff-run SIGNOFF_FLAGS=--record`` and the project's own checks. It
is the first run with a routed database, a GDS and a complete sign-off report
in both modes. Synthesis, placement, the tree and global routing gave exactly
the figures of r05, so their records there stand.

.. image:: images/r06_final.png
   :width: 600

Detailed routing
================

Three changes came before routing. Filler cells now go in after detailed
routing, and only filler cells, because decaps placed after routing can break
spacing to the wires. The router gets 14 threads, since it runs alone. The
fill step also needs fillers of every flavour, because the first attempt
stopped with ``DPL-0050`` on the RVT rows.

The first attempt at 14 threads was killed by the kernel at 42.5 GB in its
first pass, while a sign-off check beside it held 1.6 GB::

    Completing 70% with 22637 violations.
    elapsed time = 00:08:14, memory = 36073.63 (MB).
    Out of memory: Killed process 6322 (openroad.bin) total-vm:43711436kB, anon-rss:42454756kB

A second attempt with four malloc arenas (``MALLOC_ARENA_MAX=4``) used the
same memory at 40% of the first pass (32.1 against 31.9 GB) but took 2.3 times
as long, with a third of its CPU time in the kernel. We stopped it and did not
keep the setting. The third attempt ran alone with a 40 GB swap file on the
machine, and converged in six passes and 47 minutes::

    [INFO DRT-0199]   Number of violations = 53630.
    [INFO DRT-0199]   Number of violations = 9266.
    [INFO DRT-0199]   Number of violations = 6824.
    [INFO DRT-0199]   Number of violations = 231.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 09:51:35, elapsed time = 00:47:08, memory = 40184.99 (MB), peak = 47260.49 (MB)

The swap file held 76 kB at most, so the run fitted in the 47 GB of memory
with almost nothing to spare. Detailed routing of this block needs the machine
to itself. The fill step was run again by hand after the fix to the filler
list, from the saved routed database, and the route stage was then stamped
with the hash of its committed inputs.

Sign-off
========

The whole run took 76 minutes. The checks that the report lists as failing
only because a pending row of r05 no longer had anything under it passed, and
those rows are gone. The rest::

    OPEN  size         fail cells: 1.0247e+05 cells (at most 96000), buffers and ties aside
    OPEN  slack        fail setup/func/SS: -0.030116 ns, g_engine[3].u_engine.command[165]$_DFFE_PP_/QN
                            to u_own_table.job_orders[6]$_SDFFE_PP0P_/D; 945 of 34015 endpoints miss, by 8.128 ns in all
                       fail hold/func/TT: -0.000535 ns; 1 of 34010 endpoints miss
                       fail hold/func/FF: -0.00479 ns, g_engine[0].u_notice_hold.out_data[12]$_DFFE_PP_/QN
                            to g_engine[2].u_engine.notice[20]$_DFFE_PP_/SI; 9 of 34010 endpoints miss
                       fail setup/shift/SS: -3.7638 ns, rst_core_n to u_reg_if.u_core_reset_sync.first_stage$_SDFF_PP0_/D
                       fail hold/shift/SS: -0.060191 ns, rst_core_n to u_core_reset_sync.first_stage$_DFF_P_/D
    OPEN  electrical   fail slew/func/SS: 16 pins over; worst _181413_/A2 0.2242 ns (at most 0.2)
    OPEN  rtl          fail registers: 3520 of 16967 registers' next states differ from the RTL
    OPEN  faults       error metrics_clock: the command fails without the fault

Routing, DRC and LVS are clean: 0 router violations, 0 opens and shorts over
127,010 signal nets, 0 DRC markers outside the 16 rules that stock blocks
break too (98,557 such markers are not judged), and every port and net traced
from the GDS. The DRC deck ran on 116 of the die's 580 windows, as the command
samples a die of this size. Static IR drop is 2.65% on the worst rail against
the specification's 3%, at 76.4 mW on the workload at TT, of which 50.2 mW is
the SRAMs' stated power. The SRAM timing views are typical only, so every path
through a macro is an estimate.

Setup at SS lost 35 ps from the flow's global-route estimate (+5.0 ps) to the
extracted layout, over 945 endpoints. The shift-mode misses are a constraint
fault: in shift, ``rst_core_n`` has a 4 ns input delay against ``clk_core``,
and the 1 ns bound on paths from ``clk_core`` to ``clk_reg`` then applies to its
path into the ``clk_reg`` copy of the core-reset synchroniser. Its hold into the
``clk_core`` synchroniser is 60 ps short, because the flow's SDC does not time
the reset port for hold. Both need a change to the constraints, which are
synthesis inputs, so they wait for the next full run.

Netlist against the RTL
=======================

``rtl`` failed as in r05. The same check on the synthesised netlist alone
failed the same way, so the difference lies in synthesis. Two causes showed up:

* Yosys's FSM pass recodes state registers, for example the engine state to one
  hot and the map's two-bit bank select to four bits. A synthesis run with
  ``-nofsm`` removed every difference in the engines and the own table
  (114,629 cells against 113,883, area +0.2%).
* Bits 45 and 46 of each engine notice hold (``map_clear`` and ``node_free``)
  are loaded only with 1 and have no reset, so synthesis replaced them with
  constants. With those 12 registers under ``[[retimed]]`` the check then
  passed on the ``-nofsm`` netlist, with 1,680 of 51,353 compare points resting
  on random cycles and 1,286 registers behind the listed ones never changing
  in those cycles::

      PASS  rtl          7 of 7 items passed, 1456 s

Neither change is in this run. They go into the next full run, and the weak
random coverage behind the removed bits stays listed until the RTL drops the
two constant fields.

Own checks
==========

On ``6_final.odb`` with its SPEF::

    utilization PASS 2_floorplan.odb 54.82%, aspect 1.5000 (limits 54 +/- 1%, 3:2 within 1%)
    slvt PASS 6_final.odb 3.54% (4488 of 126749 cells, limit 32%)
    hold_buffers PASS 6_final.odb 1.61% (3794 buffers, 276.6 of 17173.2 um2, limit under 8%)
    clock FAIL slow 6_final.odb: 4 misses; clk_core skew 94.2 insertion 366.5..460.7;
        clk_reg skew 2.2 insertion 62.7..64.8; SRAM lead 55.6..109.5 ps
    clock PASS fast 6_final.odb: clk_core skew 60.8 insertion 230.6..291.5; SRAM lead 29.6..65.1 ps
    16 chains, 16322 scan flops, 2270 shift cycles
    SCAN SHIFT PASS
    FOURSTATE PASS
    check_floorplan: floorplan and scan targets met

With extracted wires the ``clk_core`` tree is worse at SS than the estimate of
r05 (skew 94.2 against 81.4 ps). The sign-off ``clocks`` check passes, with port
register skew at most 41 ps against its 55.6 ps, but the specification's own
tree limits are missed.

B0 forecast
===========

Finding R11 asks for the forecast on each routed run. ``make b0-forecast`` on
the final database, one corner a session:

=====================================  ==========  ==========
Figure                                 SS          FF
=====================================  ==========  ==========
Endpoints under 10 ps of hold slack    6           344
Worst hold slack (ps)                  +6.3        -4.8
Data nets over 140 ps                  265         22
Worst data-net slew (ps)               224.2       171.2
Cells that B0 would touch              0.21%       0.29%
=====================================  ==========  ==========

Even counted together, the changes are about 0.5% of the 126,623 cells, far
inside the 6% that B0 allows.

Hand-off views
==============

``make handoff`` collected the GDS, netlist, SPEF, SDC and an abstract LEF of
the final database, and wrote one Liberty view per corner, each in a session
of its own (``qrt_slow.lib``, ``qrt_fast.lib``). The views were written from
the final SDC, which keeps ``set_driving_cell`` on every input, so the clock
port's driver is counted into each arc. The views have not been read back into
a top-level run.

=========================  ============  =================
Figure                     r05 (GRT)     r06 (routed)
=========================  ============  =================
WNS func SS (ps)           +5.0 (flow)   -30.1 (sign-off)
TNS func SS (ns)           0             -8.13
Hold func FF (ps)          +10.0 (flow)  -4.8 (sign-off)
Router violations          30,453 open   0
DRC markers judged         not run       0
IR drop (worst rail)       not run       2.65%
Cell area (um2)            17,173        17,173
Detailed route time        stopped       47 min
=========================  ============  =================

Stage times: synthesis 340 s, floorplan 102 s, global placement 690 s,
placement 389 s, tree 815 s, global route 1,434 s, detailed route 3,053 s,
finish 439 s. The sign-off figures are in ``runs/signoff.csv``, which
``signoff run --record`` wrote.
