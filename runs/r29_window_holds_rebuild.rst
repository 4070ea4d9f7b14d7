==========================================================================
r29: dispatch waits, bucket-head select, mirror names, clock relays, rebuild
==========================================================================

Directed cases showed dispatch hanging when its window waited, with notices
shut out, for something that needed those notices to move. The RTL changes
below mend every such wait, and one more takes the state decode off the
bucket-head read of the worst setup path of r28. Synthesis, the clock tree
stage and the utilization check changed as well. The block was then built
again from synthesis in a fresh clone (``/var/cache/qrt-rel17``, build folder
empty at its start) at commit ``41154b6``. Later commits change only test
cases and documents, so the layout is that of the present RTL.

RTL changes
===========

Each test is part of the top-level testbench's cases (``model/gen_cases.py``
writes them, and the model gives the expected records). Each failed on the
RTL of r28 (commit ``ed86eb1`` for the first and ``4c468b0`` for the rest,
the same RTL) and passes now.

Second command for the overflow register (commit ``ed86eb1``)
   A removal or bind with more than four candidates lends the rest to its
   engine through one overflow register. A second such command waited for
   the register inside the window, which then took no notices, while the
   engine could release the register only after handing over the notices
   of the commands ahead of the lending one. A removal or bind now waits
   outside the window while the register is lent, or while the operation in
   the window has five or more map hits and may lend it. Case ``alias``,
   delete, delete, bind, bind on one engine, and the bind-reduce and
   two-engine forms::

       BENCH FAIL alias: watchdog: no transfer for 20000 cycles at line 875 (feed_ready 1 own_ready 1 rank_valid 0), slot 40 still waits for the record of line 870

Waits on the own table's notice queue (commit ``41154b6``)
   The own table takes a new event or direct request only once its job in
   progress has queued its map-clear notices, in a queue of four. Dispatch
   waited for the own table to take a direct answer (``S_DIRECT``) and for
   room in an engine's queue (``S_ENQUEUE``, ``S_ADD_COMMIT``) with the
   window closed, and the engine frees room only after the own table has
   taken its event. Five adds of pending IDs finishing on five engines fill
   the queue and stop the sixth job. A direct answer now goes to an answer
   holding register, and a command that finds its queue full to a command
   holding register, so the window never waits for an engine or the own
   table. Messages wait outside the window while either register is full,
   and a level-empty notice counts the held command as a user of its level.
   Case ``hazards``, 11 sequences with a direct answer behind five pending
   binds, for example::

       BENCH FAIL hazards: watchdog: no transfer for 20000 cycles at line 1998, slot 44 still waits for the record of line 1995

   and 8 with engine 0's queue full (reduces, deletes, unbinds and a new
   level), each on its own::

       watchdog: no transfer for 20000 cycles at line 342, slot 0 still waits for the record of line 157

   A scratch probe of 118 such sequences hung 95 times on ``ed86eb1`` and
   never on ``41154b6``.

Bucket-head read index (commit ``ed86eb1``)
   The read index of the 128 bucket heads was the waiting message's bucket
   unless a decode of the state chose the commit or unlink step. On r28 the
   decode took 242 ps of the 1,005 ps of logic on the worst setup path (from
   ``u_dispatch.state[0]`` through three buffers, ``OR3x4``, ``AO21`` and
   ``OA21`` to the index). Two flops, set on the edge that enters each step,
   now choose the index. The function is unchanged, and the whole bench
   passes on it.

The control mutant draw left the notice queue's full count (mutant 90)
unexercised once the window took every notice at once. A ``hazards``
section now fills the queue to four entries while dispatch walks a 30-level
bucket chain, and the mutant is caught.

=========================== ==================== ====================
Check                       RTL of r28           RTL of r29
=========================== ==================== ====================
Bench runs                  11 of 11             11 of 11
msg_cycles, rank latency    7.11, 56             7.10, 56
Coverage, lines / branches  99.4% / 99.1%        99.3% / 99.0%
Mutants, all / control      28 of 30, 19 of 20   28 of 30, 19 of 20
Four-state reset            pass                 pass
Unit benches (Verilator)    10 of 10             10 of 10
=========================== ==================== ====================

Survivors are 19, 26 and 91, as on r27's RTL.

Synthesis
=========

Yosys read the own table's 64-entry mirrors as memories with a read port at
every address, merged those ports into wide words and widened the memories
by 32, so each netlist flop carried the name of another slot, which the
sign-off's ``rtl`` check pairs by name. The canonicalization step now maps
the mirrors to flops port by port (``flow/synth_memories.tcl``), and the
synthesis log has no widening::

    $ grep -c Widening 1_2_yosys.log
    0

Utilization
===========

The outline record and the CI floorplan check measured utilization without
the tap cells, and the project's own check with them. All three now leave
tap, fill and decap cells out, as the Specification's Floorplan section
defines, since their number follows from the outline.

Clock-pin relays
================

The tree stage now gives flop clock pins over 50 ps at SS on its global
route a relay buffer of their driver's type halfway along the leaf, in up
to two rounds, with pins more than 40 um apart in separate groups. The
ECO's clock-leaf step uses the same grouping. On r28's global-route
database with the placement estimate, 64 pins on 10 leaf nets of command
registers were over 50 ps. One relay a net left two pins of an engine 5
leaf, 150 um from the rest, at 71.5 ps, and with groups two rounds (13
relays) left the worst flop clock pin at 46.4 ps.

Rebuild
=======

Stage times at 8 threads (detailed routing at 14), with a CI dry run of
commit ``3c17643`` on 6 cores beside the tree stage::

    synth: 556 s
    floorplan: 160 s
    global_place: 1022 s
    place: 530 s
    cts: 3566 s
    grt: 3028 s
    route: 5680 s

The floorplan, by the outline record and by the own utilization check::

    Cells 14533.7 um2 (scan adds 1207.3), SRAMs 13494.2 um2, utilization 54.8%
    utilization PASS 2_floorplan.odb 54.78%, aspect 1.5000 (limits 54 +/- 1%, 3:2 within 1%)

Synthesis gives 114,835 cells. Scan chains after global placement: 15
chains of 1,100 or 1,101 ``clk_core`` flops and one of 58 ``clk_reg`` flops
(16,561 flops), with 19 hops between clock nets.

Placement repair ended at ``wns max -96.86``, all of it on one port path:
``feed_ready`` is driven from the core reset synchroniser through the
``core_ready`` gate, whose net also feeds the rest of the block, and the
port's branch sat at the end of a 160 ps wire. The bucket-head write decision
read +38.0 ps at placement, from ``u_dispatch.head_unlink`` now.

The tree stage relayed flop clock pins over 50 ps on its global route: 10
relays in the first round and 9 in the second. The second round found the
same pin groups again behind the first relays, so those leaves now have two
relays in series. Every gate group came within 17 ps of the flop mean (399.9
ps) and every SRAM lead within 43.5 to 72.8 ps::

    g_engine\[0\].u_engine.u_clock_gate.u_cell from clock_pad_net_1 with a relay: flops at 383.1 ps, -16.7 ps from the mean
    g_engine\[4\].u_engine.u_command_gate.u_cell from clknet_1_1_0_clk_core: flops at 413.8 ps, +13.9 ps from the mean
    g_engine\[3\].u_engine.u_sram.u_macro/clk from clknet_1_1_0_clk_core: 356.3 ps, 43.5 ps ahead of the flops

The stage's repair on the placement estimate inserted 2,961 hold buffers and
ended at ``worst slack max -100.21``, ``feed_ready`` again.

Global route
============

No overflow after the route and the repair (1,297,630 um on the global
route). The repair inserted 876 buffers for slew, 185 for setup and 144 for
hold, and ended at::

    final |       0 |    3913 |      185 |     13 |   224 |    +0.1% |  -17.041 |  -104420.8 |      -17.0 |    686 | feed_ready
    final |       0 |     144 |            0 |    +0.0% |  10.013 |   0.000 | u_own_table.mirror_level[51][5]$_SDFFCE_PN0P_/SI

The endpoint TNS of -17.0 ps is ``feed_ready`` alone.

Detailed route
==============

The router ended with 0 violations (57,521 after the first pass, 10,889 and
8,341 after the next two, then 338 down to 0 as on r27), 1,063,483 um of wire
and 1,556,664 vias, at a peak of 48.6 GB.

Before the ECO, the route was extracted in a session of its own (the ECO's
``flow/eco_extract.tcl``) and timed in our own OpenSTA session with the
sign-off's ``func.sdc`` at SS and FF::

    worst slack max -48.37
    worst slack min -8.38
    tns max -1117.86
    u_dispatch.more_busy$_SDFFE_PP0P_/D                      -48.37 (VIOLATED)
    u_own_table.job_delta[8]$_SDFFE_PP0P_/D                  -44.93 (VIOLATED)
    feed_ready (output)                                      -24.96 (VIOLATED)
    flop clock pins over 60 ps at SS: 0, worst 47.0 ps

The bucket-head write decision now reads +56.4 ps from
``u_dispatch.head_unlink``, where r27's route read -61.8 ps from the state
register before its ECO. The worst paths are now the overflow register's
lend decision, the own table's job registers and the feed buffer, and 74 data
pins are over 200 ps of slew (worst 374.1 ps), which the ECO's relays are
for. The own checks on the routed database::

    clock FAIL slow 5_2_route.odb: 1 misses; clk_core skew 110.0 insertion 317.0..427.0; clk_reg skew 1.5 insertion 66.2..67.6; SRAM lead 36.4..68.0 ps
    clock FAIL fast 5_2_route.odb: 1 misses; clk_core skew 87.4 insertion 185.1..272.5; clk_reg skew 1.4 insertion 38.0..39.4; SRAM lead 17.7..38.6 ps
    slvt PASS 5_route.odb 4.75% (6038 of 127168 cells, limit 32%)
    hold_buffers PASS 5_route.odb 1.30% (3105 buffers, 226.4 of 17370.3 um2, limit under 8%)

============================  ==================  ====================
Figure                        r27 route           r29 route
============================  ==================  ====================
Setup at SS, before the ECO   -61.8 ps            -48.4 ps
TNS                           -0.09 ns            -1.12 ns
Hold, before the ECO          +0.4 ps             -8.4 ps
Bucket-head write decision    -61.8 ps            +56.4 ps
Flop clock pins over 60 ps    (r28: 17 at TT)     0 at SS, worst 47.0
Skew at SS, before the ECO    116.3 ps            110.0 ps
Floorplan utilization         54.84%              54.78%
============================  ==================  ====================

ECO repair trial
================

The ECO's first repair round (``flow/eco_repair.tcl`` of commit ``41154b6``)
ran once on the extracted route in a session of its own, without its route,
so that its clock steps ran on a real database. It relayed three clock leaf
groups, gave seven flops a later clock (``u_dispatch.more_busy`` one buffer,
26.3 ps), and on its estimate ended at::

    final |       0 |    195 |       20 |      0 |    60 |    +0.0% |  -33.157 |  -104028.4 |      -33.2 |      6 | feed_ready
    worst slack max -33.16
    worst slack min 15.00

Every endpoint but port ``feed_ready`` met setup there. That port's path
starts at the core reset synchroniser and runs through the ``core_ready``
gate, whose net spans the block, to the west edge. A later capture clock
cannot help a port, and the repair did not shorten the path. The trial's
database is not used further, and the ECO stage starts again from the route.

Not run and open
================

The timing ECO, the finish stage, ``make handoff``, B0 and the sign-off
command have not run on r29, so every sign-off figure of the README's table
that names r28 belongs to the RTL before these changes. The ``rtl`` check
passed on r29's placed netlist only, through a copy of the configuration
that names ``3_place.odb`` (7 of 7 items, 2 of 52,411 compare points on
20,000 random cycles); the final netlist has not been checked. The tree
stage's second relay round found the same pin groups as the first, so a
relay halfway along the leaf did not bring those pins under 50 ps on the
global route, and those leaves carry two relays in series. The skew before
the ECO is 110.0 ps at SS, which the ECO's gate delay step must bring to 80
ps, and the pre-ECO TNS is spread over more endpoints than on r27. The
four-engine build is not simulated by the bench.
