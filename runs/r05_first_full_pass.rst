=========================================
r05: first full pass of the frozen netlist
=========================================

The first run of the whole flow on the frozen RTL: ``make finish`` in flow run
``base``, 8 threads, from an empty build folder, with the outline fixed at
288.36 x 192.24 um. The stages ran one after the other in the work checkout,
each stamped with the hash of its committed inputs. Before it we added the
bench cases that catch three of the six surviving mutants of r02.

Bench, coverage and mutants
===========================

``signoff run --only lock,design,bench,coverage,mutants,size,goals`` on the
frozen RTL::

    PASS  bench        14 of 14 items passed, 37 s
    PASS  coverage     4 of 4 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 266 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_rank_latency=56 bench_msg_cycles=7.15 bench_engines=6 synth_cells=1.1387e+05

Line coverage is 99.4% and branch coverage 99.3%, with one exclusion (a
notice branch that no notice reaches, because every notice carries a map
clear). Mutants 22, 90 and 103 are now caught by directed cases in the runs
basic and hazards. Three survive:

* 12, a bit of the own table's level-count queue pointer. The own count in
  the level row is written but never read by any unit, so the mutant only
  shifts some records by a cycle, which the interface leaves free. The count
  and its queue serve no output. That is an RTL fault, listed in
  ``signoff/pending`` for the next RTL change.
* 19, ``core_ready`` without the engines' sweep. Every SRAM sweep starts on
  the same reset edge and lasts 256 cycles, so the engines' term never
  decides.
* 91, the engine's ``candidate_any`` condition. No reduce, execute, delete
  or bind reaches an engine without a candidate, so the condition never
  decides.

``size`` stays open: 113,870 cells after synthesis against the bar of 96,000.

Clock tree
==========

The tree (``BUFx12`` only, clock wires estimated on M5) gave a mean
``clk_core`` arrival of 437.7 ps at the flops. The twelve SRAM clock taps
landed between 38.5 and 94.9 ps ahead of it::

    Mean clk_core arrival at 16265 flops: 437.7 ps
    g_engine[0]...u_macro/clk from delaynet_8_clk_core: 397.7 ps, 40.1 ps ahead of the flops
    g_engine[3]...u_macro/clk from delaynet_1_clk_core: 353.5 ps, 84.2 ps ahead of the flops
    u_own_table...u_macro/clk from clknet_2_3_0_clk_core_regs: 342.8 ps, 94.9 ps ahead of the flops

The first attempt stopped because one tap stayed 46 ps off its target after
five rounds; the search now remembers each SRAM's own trials and accepts a
lead of 30 to 100 ps. The spread comes from the coarse choice of tree nets
near each pin, and a buffer size step would narrow it.

After the tree, setup at SS was -154.7 ps and hold -83.4 ps. Repair with a
setup margin of 5 ps and a hold margin of 10 ps (for the 5 ps that B0 adds)
ended at +4.69 ps setup and +9.80 ps hold, with 3,179 hold buffers (+0.8% of
area). The worst hold endpoints before repair were the west input registers,
whose inputs have a minimum delay of 0 at the mean flop arrival, and scan
paths.

The own clock check on the global-route database, with placement-estimated
clock wires, misses two of its limits at SS::

    clock FAIL slow 5_1_grt.odb: 2 misses; clk_core skew 81.4 insertion 390.0..471.4;
        clk_reg skew 1.6 insertion 65.9..67.5; SRAM lead 44.9..98.4 ps
    clock PASS fast 4_cts.odb: clk_core skew 57.5 insertion 240.1..297.7

About 150 ps of the insertion is the trunk from the ``clk_core`` pin on the
south edge to the root of the tree at the centre, through three wire buffers.

Global routing
==============

Global routing ended with no overflow and 27.5% of the routing resources in
use (M2 42.2%, M3 39.0%). Repair with global-route parasitics, aiming 30%
under the slew limit, took the design to::

    final |  13 | 935 | 134 | 8 | 114 | +0.1% |  5.000 | ... | 0 | u_level_table.u_sram.u_macro/addr_in[0]
    final |   0 | 615 |   0 | +0.1% | 10.030 | 0.000 | u_dispatch.g_queue[4].u_queue.entry[301]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 615 hold buffers.

The own checks on ``5_1_grt.odb``::

    slvt PASS 5_1_grt.odb 3.54% (4488 of 126749 cells, limit 32%)
    hold_buffers PASS 5_1_grt.odb 1.61% (3794 buffers, 276.6 of 17173.2 um2, limit under 8%)

Scan
====

Scan flops replace every flop but the reset synchronisers after the
floorplan, and the chains are stitched by location after global placement:
15 chains of 1,084 or 1,085 ``clk_core`` flops and one of 59 ``clk_reg``
flops. The scan shift simulation ran on the netlist of the global-route
database (with the clock tap nets renamed as the finish stage does, see
below), 2 threads::

    chain  clock     flops  inverting  buffers  compared  mismatches  record   result
        0  clk_core   1084       1084      481      1186           0  match    pass
       14  clk_core   1085       1085      273      1185           0  match    pass
       15  clk_reg      59         59        4      2211           0  match    pass
    16 chains, 16322 scan flops, 2270 shift cycles
    SCAN SHIFT PASS

Its first attempt on the tree database failed in Verilator, because each SRAM
clock tap buffer and its net had the same name. The finish stage now gives
those nets a suffix.

Detailed routing
================

Detailed routing started from the global-route database with the filler and
decap cells already placed (166,648 instances). Its first pass had reached
90% after 51 minutes with 30,453 violations open, while the router's memory
had grown to 42.7 GB of the machine's 47 GB::

    Completing 80% with 30453 violations.
    elapsed time = 00:41:50, memory = 42461.97 (MB).
    Completing 90% with 30453 violations.
    elapsed time = 00:50:45, memory = 42724.40 (MB).

We stopped it there, because it could not converge in the time left and a
few more gigabytes would have ended it anyway. So this run has no final
database, GDS, B0 forecast or full sign-off run.

Two probes point away from the obvious suspects. The r04 trial at 6 threads
used 27.4 GB at 20% of its first pass against 27.7 GB here at 8 threads, so
the thread count is not the cause. A probe from the same global-route
database without the filler cells (8 threads, stopped at 20%) used 25.8 GB
there, about 7% less, and reached that point in 7:05 against 8:28. The
router's memory follows the design itself, so the next attempt runs detailed
routing with nothing else on the machine and watches its peak.

Sign-off checks on the global-route netlist
===========================================

To use the time, we pointed a scratch copy of the configuration (not kept) at
the global-route database, with the clock tap nets renamed, and ran the
checks that need no routing::

    PASS  gatesim      20 of 20 items passed, 449 s
    PASS  equiv        6 of 6 items passed, 104 s
    PASS  crossings    8 of 8 items passed, 126 s
    PASS  structure    7 of 7 items passed, 83 s
    PASS  placement    4 of 4 items passed, 39 s
    PASS  macros       15 of 15 items passed, 142 s
    FAIL  grid         6 of 7 items passed, 114 s
            fail pins: 48300 supply pins are on no net of their kind (global_connect
            ties cells that were added late): place40302/VDD, place40302/VSS, ...
    figures: die_area_um2=55434 core_area_um2=53377 cell_area_um2=17173

The ``rtl`` check ran last and failed after 2,362 s::

    FAIL  rtl          4 of 6 items passed, 2362 s
            fail registers: 3520 of 16967 registers' next states differ from the RTL:
                 g_engine[0].u_engine.cur[0], g_engine[0].u_engine.cur[100], ... and 3515 more
            fail macros: 296 of 1474 macro inputs differ from the RTL:
                 u_dispatch.u_map.g_bank[2].u_sram.u_macro/addr_in[0], ... and 291 more
            note: 12 registers of the RTL have no partner: g_engine[5].u_notice_hold.out_data[46], ...
            note: 132 registers of the final netlist have no partner: u_dispatch.u_map.direct_bank[2], ...

We have not investigated it yet. The netlist equals the synthesised one
(``equiv``) and passes the whole bench, so the difference lies between the RTL
as the check reads it and the synthesised netlist. Registers that synthesis
merged or renamed, which leave partners unmatched, are one candidate; a
mistranslation by the synthesis front end, as found in r02, is another.

The bench passes on the synthesised and the global-route netlists from three
random starts and from all ones, which is the gate-level test of finding R3.
``structure`` first failed on five unread inputs, the reserved bits 7:5 and
3:2 of the feed word, which are now listed with that reason. The ``grid``
miss is the supply pins of cells added by repair and filling, which only the
final stage connects (``global_connect``); it is judged again on the final
database.

======================  ============  ============  ============
Figure                  placed        clock tree    global route
======================  ============  ============  ============
WNS at SS (ps)          -13.9         +4.7          +5.0
TNS at SS (ns)          -0.14         0             0
Hold (ps)               ideal clocks  +9.8          +10.0
Hold buffers            0             3,179         3,794
Cells                   118,836                     126,749
Overflow                                            0
Stage time (s)          901           1,547         3,022
======================  ============  ============  ============

.. image:: images/r05_global_route.png
   :width: 600

Slack here is the flow's own, with estimated or global-route parasitics and
both corners loaded in one session. Synthesis took 734 s, the floorplan 211 s
and global placement 1,639 s, with a second run beside it.
