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

B0 repair, route and finish ran on r32's final database; its sign-off had not ended when this record was written.

The picture ``images/r32_layout.png`` is r32's final database.
