=====================================================================
r32: a fourth ECO round moves a late launch clock up its tree (r31)
=====================================================================

r31's third round left 9 setup misses at SS, down to -11.6 ps, at the level
table's SRAM address, its ``pending_wdata`` registers and
``u_dispatch.more_busy`` (``runs/r31_eco_round3.rst``). Our own OpenSTA
session on r31's final database listed every path under 10 ps of slack, and
all of them start at six flops::

    startpoints with paths under 10 ps: 6
     -11.6 g_engine[4].u_engine.level_req_valid$_SDFFE_PP0P_/QN  D setup 114.5 D hold 16.3 Q hold 36.7 clk 413.2 ends 15
     -11.3 g_engine[5].u_engine.state[1]$_SDFFE_PP0P_/QN         D setup 27.1  D hold 77.7 Q hold 56.4 clk 401.9 ends 2
      -9.7 g_engine[5].u_engine.state[2]$_SDFFE_PP0P_/QN         D setup 29.4  D hold 59.3 Q hold 42.5 clk 402.0 ends 2
      -9.5 g_engine[5].u_engine.state[3]$_SDFFE_PP0P_/QN         D setup 24.4  D hold 72.4 Q hold 40.6 clk 402.0 ends 2
      -5.9 g_engine[5].u_engine.state[4]$_SDFFE_PP0P_/QN         D setup 30.6  D hold 52.1 Q hold 45.8 clk 405.0 ends 1

So the misses are less a matter of the arbitration's 943 ps of logic than of
the launch clock. Engine 4's level-request flop gets its clock at 413.2 ps at
SS, behind the engine's gate, a branch, a relay and four levels of the gated
tree, while the mean ``clk_core`` flop sees 353.8 ps and the level table's
SRAM 316.2 ps. The flop has 114.5 ps of setup at its own input.

Commit ``8c50f2b`` adds a fourth ECO round, which runs only where the third
round's route still misses. In it, a flop that launches a miss takes its
clock from the input net of its leaf buffer, one level up its own tree
behind the same gate. The move stands only while the flop's input keeps the
setup margin, its outputs keep the hold margin (scan paths included), its
clock pin stays within 60 ps of slew at SS and its arrival stays within the
earliest ``clk_core`` flop. The round's capture-delay step takes misses over
5 ps instead of 20 ps. Rounds one to three do not run either change, so they
are those of r31.

The round ran on r31's ECO route in the same clone, through the stage's own
commands (extraction, ``flow/eco_repair.tcl`` with ``ECO_ROUND=4``, pin
access and the route), followed by the finish stage's ORFS targets, without
``make``'s stage stamps. ``make finish`` at ``8c50f2b`` runs the whole ECO
stage again, because its inputs changed. The first attempt stopped in
``repair_design`` with ``EST-0104 inconsistent parasitics state``, because
the pins had been moved in the database without the estimator. The step
then estimated its nets again over the extraction, as the other clock steps
do, and the second attempt ran through.

Round four
==========

::

    === routed database, extracted
    worst slack max -11.64
    tns max -63.29
    worst slack min 10.48
    ECO: g_engine\[4\].u_engine.level_req_valid$_SDFFE_PP0P_ launches -11.6 ps and takes its clock from clknet_3_2__leaf_g_engine\[4\].u_engine.gated_clk: clock 44.1 ps earlier, outputs 25.3 ps, input setup 106.7 ps, output hold 16.0 ps, clock slew 54.6 ps
    ECO: g_engine\[5\].u_engine.state\[1\]$_SDFFE_PP0P_ launches -11.3 ps; one level up would give clock 72.5 ps earlier, outputs 50.9 ps, input setup -23.7 ps, output hold 30.8 ps, clock slew 80.5 ps, left on its leaf
    ECO: u_dispatch.more_busy$_SDFFE_PP0P_ misses setup by 11.3 ps, clock delay allowed 37.6 ps (arrival 405.0 of 471.2, outputs 738.7, hold 37.6)
    ECO: u_dispatch.more_busy$_SDFFE_PP0P_ gets 1 BUFx12_ASAP7_75t_L in front of its clock pin, 23.5 ps later
    === before repair: extracted wires over the route estimate
    worst slack max 7.75
    worst slack min 4.41
    === after repair, changed nets estimated
    worst slack max 12.23
    worst slack min 10.48
    ECO: 2 cells added or resized, 8 nets with new guides

Engine 5's state flops stay on their leaf, because their leaf buffer sits at
the end of a 42 ps wire and moving up would take 72 ps off their own setup.
The log judges engine 5's state[2] to state[4] after state[1]'s trial, on
the estimate that the trial left on their leaf, so their "launches" figures
(+17.9 to +21.3 ps) are not the extracted ones. The step restores the
extraction once it has judged every flop. The later clock of ``more_busy``
took its scan input to 4.4 ps of hold, because the capture-delay step reads
the hold of ``D`` and not of ``SI``, and the hold repair put one buffer on
that scan path.

The route kept 128,396 nets' wires and routed 168 (7 clock nets) in 22.5
min, 0 violations, 47.7 GB peak, 1,066,259 um of wire and 1,564,860 vias.
The finish stage's targets then wrote the final database, SPEF and GDS.

Sign-off
========

``signoff run signoff/qrt.toml --record -j 8`` on r32's final database, its
own output folder, in the clone at ``8c50f2b``:

::

    PASS  bench        15 of 15 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 197 s
    PASS  gatesim      22 of 22 items passed, 857 s
    PASS  lvs          7 of 7 items passed, 1049 s
    PASS  electrical   13 of 13 items passed, 1184 s
    FAIL  slack        36 of 37 items passed, 1190 s
            fail pending/*: nothing fails under the pending row qrt:slack: remove the row
    PASS  drc          3 of 3 items passed, 1400 s
    PASS  clocks       16 of 16 items passed, 1995 s
    PASS  ir           2 of 2 items passed, 2005 s
    PASS  rtl          7 of 7 items passed, 2063 s
            note: not a full proof: 2 of 52411 compare points rest on 20000 random cycles (u_level_table.pending_mask[52], u_level_table.pending_wdata[52])
    PASS  routing      6 of 6 items passed, 2767 s
    OPEN  faults       6 of 7 items passed, 318 s
            error metrics_clock: the command fails without the fault
    SIGNOFF FAIL qrt (not signed off): 26 passed; failed: slack; open: faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

The run took 51 min. ``slack`` meets every limit, and its one failing item
is the pending row, which this run makes stale and which is removed. IR drop
reads 2.48% on VDD and 2.72% on VSS, power 76.2 mW, and the route has 0
opens, shorts and violations on 128,564 nets. The clone had no lock folder
beside it, so ``lock`` read N/A there; it passes in the repository.
``runs/signoff.csv`` holds this run's figures.

Its timing reports, both modes:

=========  ==========  ==========  ==========  ==========  ==========  ==========
Mode       Setup SS    Setup TT    Setup FF    Hold SS     Hold TT     Hold FF
=========  ==========  ==========  ==========  ==========  ==========  ==========
func       +4.5 ps     +103.0 ps   +143.4 ps   +23.6 ps    +19.7 ps    +10.5 ps
shift      +748.5 ps   +834.1 ps   +879.2 ps   +23.6 ps    +19.7 ps    +10.5 ps
=========  ==========  ==========  ==========  ==========  ==========  ==========

The worst func path at SS is now engine 5's state to ``more_busy``::

    Startpoint: g_engine[5].u_engine.state[1]$_SDFFE_PP0P_
    Endpoint: u_dispatch.more_busy$_SDFFE_PP0P_
                                            0.0045   slack (MET)
    Startpoint: g_engine[5].u_engine.state[1]$_SDFFE_PP0P_
    Endpoint: u_own_table.job_id_lo[4]$_SDFFE_PP0P_
                                            0.0073   slack (MET)

Our own OpenSTA session on the final database with the sign-off's
``func.sdc`` read the same +4.51 ps and +10.51 ps, and +19.9 ps at the level
table's SRAM inputs.

=====================================  ===========  ===========
Figure                                 r31          r32
=====================================  ===========  ===========
Setup at SS, func                      -11.6 ps     +4.5 ps
TNS at SS, func                        -63.3 ps     0
Level table SRAM inputs, setup at SS   -11.6 ps     +19.9 ps
Hold at FF                             +10.5 ps     +10.5 ps
clk_core skew at SS                    121.3 ps     121.2 ps
SLVT share                             4.92%        4.92%
Hold buffers                           1.52%        1.52%
=====================================  ===========  ===========

The own checks on the final database::

    slvt PASS 6_final.odb 4.92% (6302 of 128143 cells, limit 32%)
    hold_buffers PASS 6_final.odb 1.52% (3654 buffers, 266.4 of 17481.2 um2, limit under 8%)
    utilization PASS 2_floorplan.odb 54.78%, aspect 1.5000 (limits 54 +/- 1%, 3:2 within 1%)
    clock FAIL slow 6_final.odb: 1 misses; clk_core skew 121.2 insertion 317.5..438.7; clk_reg skew 1.5 insertion 66.2..67.7; SRAM lead 36.0..67.7 ps
    clock FAIL fast 6_final.odb: 1 misses; clk_core skew 87.8 insertion 186.3..274.1; clk_reg skew 1.4 insertion 38.0..39.4; SRAM lead 16.4..38.1 ps

The scan shift simulation (``make scan-shift``) on the final database::

    16 chains, 16561 scan flops, 2302 shift cycles
    SCAN SHIFT PASS

The B0 forecast (``scripts/b0_forecast.tcl``, one corner a session) reads
0.05% of the cells at SS and 0.02% at FF, no endpoint under 10 ps of hold
slack, and 66 data nets over 140 ps at SS, worst 194.5 ps.

The moved flop is one of 933 behind engine 4's gate and sits inside the
skew range, so skew is unchanged. It stays over 80 ps.

B0
==

B0's repair, the route of its changed nets and its finish stage ran on
r32's final database through the commands of ``flow/b0.mk``, without its
stage stamps, which would have run the A0 ECO again. The repair::

    === A0 database, extracted, B0 constraints
    worst slack max 4.51
    worst slack min 5.51
    max slew violations: 198 (20 on clock nets, 178 on data nets)
    Relay: 40 buffers on data nets over the slew limit
    === after repair, changed nets estimated
    worst slack max 11.11
    worst slack min 5.51
    max slew violations: 21 (20 on clock nets, 1 on data nets)
    B0: 1097 cells added or resized, 1911 nets with new guides

The route kept 127,554 nets' wires and routed 2,066 in 25 min, 0
violations, 47.7 GB peak. ``make b0-metrics``::

    b0_changes PASS cells 0.86% (1097 of 128143 standard cells: 1056 added, 0 removed, 41 resized, 0 moved; limit 6%)
    b0_changes PASS srams 0 moved or changed
    b0_changes PASS clock_cells 0 of 1773 added, removed, resized or moved
    b0_changes FAIL clock_nets 40 of 1775 with other pins or wires (clknet_leaf_332_clk_core, clknet_leaf_334_clk_core, clknet_leaf_312_clk_core)
    b0_changes PASS grid 0 supply shapes added, removed or changed, of 290149
    b0_slew FAIL data func slow: 76 of 444634 pins over 140 ps, worst 280.8 ps at _192010_/B
    b0_slew PASS clock func slow: 0 of 21315 pins over 200 ps, worst 158.9 ps at clkbuf_leaf_8_u_dispatch.g_queue[1].u_gate.gated_clk/A
    b0_slew FAIL data func fast: 54 of 444634 pins over 140 ps, worst 276.6 ps at _137686_/A1
    slvt PASS 6_final.odb 4.94% (6385 of 129199 cells, limit 32%)
    hold_buffers PASS 6_final.odb 1.51% (3656 buffers, 266.5 of 17633.0 um2, limit under 8%)

``signoff run signoff/qrt_b0.toml --record -j 8``, 43 min::

    PASS  frozen       10 of 10 items passed, 459 s
    OPEN  electrical   7 of 13 items passed, 1197 s
            fail slew/func/SS: 98 pins over; worst _192010_/B 0.2808 ns (at most 0.14), _137686_/A1 0.2792 ns (at most 0.14)
    OPEN  slack        35 of 36 items passed, 1200 s
            fail setup/func/SS: -0.066412 ns (at least 0), g_engine[4].u_engine.level_req_valid$_SDFFE_PP0P_/QN to u_level_table.pending_wdata[35]$_SDFFCE_PP0P_/D; 199 of 34500 endpoints miss, by 3.506 ns in all
    FAIL  clocks       16 of 17 items passed, 1770 s
            fail pending/*: nothing fails under the pending row qrt_b0:clocks: remove the row
    FAIL  rtl          7 of 8 items passed, 1811 s
            fail pending/*: nothing fails under the pending row qrt_b0:rtl: remove the row
    PASS  routing      6 of 6 items passed, 2521 s
    OPEN  faults       3 of 4 items passed, 47 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row qrt_b0:record: remove the row
    SIGNOFF FAIL qrt_b0 (not signed off): 24 passed; failed: rtl, clocks, record; open: slack, electrical, faults; not applicable: lock, antenna, rebuilt, levels

``rtl`` proves the B0 netlist equal to the RTL but for the same 2 of 52,411
compare points as A0, and ``clocks`` passes every item; their rows, and the
record row, are removed. Hold is met with B0's 10 ps uncertainty: +14.8 ps
at SS, +10.4 ps at TT and +5.0 ps at FF. Setup reads +93.0 ps at TT and
+137.2 ps at FF, but -66.4 ps at SS, where A0 reads +4.5 ps::

    2   13.9951    0.0223    0.0318    0.4848 v place37761/Y (BUFx10_ASAP7_75t_SL)
    1   19.3872    0.0177    0.0380    0.5227 v wire47415/Y (BUFx16f_ASAP7_75t_SL)
    2   24.6537    0.0663    0.0640    0.5867 v b0_slew_relay_2650213/Y (BUFx4f_ASAP7_75t_L)
    1    1.2269    0.0170    0.0860    0.6727 v rebuffer49169/Y (BUFx2_ASAP7_75t_L)
    ...
    1    1.3221    0.0237    0.1026    1.1937 v _133536_/Y (OA211x2_ASAP7_75t_R)
    ...
    1    3.5652    0.0369    0.1013    1.4524 ^ _133541_/Y (OA21x2_ASAP7_75t_R)
                                       -0.0664   slack (VIOLATED)

The level-request net reached 148 ps of slew at SS in A0, so B0's slew step
relayed it with a BUFx4f, which costs 64 ps, and gates that drive nets
routed again by B0 take about 100 ps each. The repair's estimate had read
+11.1 ps and one data net over the limit. The wires of the nets that B0
routes come out much longer or more resistive than their placement
estimate (net49268 of the B0 buffer ``wire49284`` carries 35.6 fF of wire to
a load 74 um away, and its far pin reads 280.8 ps), which the B0 flow, with
one round, does not repair. A second B0 round on B0's own extracted route,
as in A0, has not been tried.

The hand-off views of both revisions (GDS, netlist, SPEF, SDC by mode, LEF
and Liberty for SS and FF) were written from r32 and its B0 through the
commands of ``make handoff``.

The picture ``images/r32_layout.png`` is r32's final database.
