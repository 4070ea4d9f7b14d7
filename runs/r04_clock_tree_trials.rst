=====================================================
r04: clock tree and routing trials on the r01 database
=====================================================

Before the first full pass we tried the new clock tree, global routing and
detailed routing stages on the placed database of r01, which was still in the
build folder. That netlist predates the engine change of r03, so its slack
figures say nothing about the frozen RTL. The trials ran through the ORFS
Makefile with our settings, 4 or 6 threads, while the r05 run placed the
frozen netlist beside them. Three findings changed the flow.

SRAM clock taps
===============

The first tap script wired each SRAM clock pin straight to the tree net whose
driver arrival was about 60 ps ahead of the mean flop arrival. With the
parasitics estimated again, the 25 fF macro pin at the far end of a leaf net
arrived far later than its driver::

    Mean clk_core arrival at 16502 flops: 444.8 ps
    g_engine[0]...u_macro clknet_4_5_0_clk_core_regs driver 373.5 pin 496.7
    g_engine[0]...u_macro clknet_4_4_0_clk_core_regs driver 371.8 pin 526.2

A tap from a distant leaf also slows every flop on that leaf. Each SRAM clock
pin now gets its own ``BUFx12`` beside the pin, fed from the tree net whose
measured arrival comes closest to the target. All twelve taps are chosen
together, with one parasitic estimate a round and each SRAM's prediction
corrected by its own earlier trials, because one estimate takes about 20 s
at this size.

scan_en in the flow constraints
===============================

With the tree built, the worst setup path of the flow SDC ran from
``scan_en`` into the scan enables of the ``clk_reg`` flops (-361 ps). The flow
leaves ``scan_en`` free so that shift paths are timed and repaired for hold,
but its setup was then held to one core cycle on a net with over 16,000
loads. ``scan_en`` only changes in test, at the 10 ns shift period, and the
functional mode holds it at 0, so the flow SDC now bounds it with
``set_max_delay 6000`` from the port. The sign-off modes do not read that
file. The same path then showed 4.7 ns of slack.

Routing
=======

Global routing of the unrepaired tree database ended with no overflow::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2      1107762    478984   43.24%      0
    M3      1399701    575839   41.14%      0
    M4      1107761    327497   29.56%      0
    Total   6573387    1830307  27.84%      0

Pin access took most of its 33 minutes. Detailed routing (6 threads) had
reached 30% of its first pass after 16 minutes, with 12,196 violations open
and 33 GB in use. We stopped it there, because a second router of that size
beside the r05 run would have run the machine out of memory. So detailed
routing of the frozen netlist runs alone, at 8 threads.

=========================  =================================
Figure                     r04 trial (r01 database)
=========================  =================================
Mean clk_core insertion    444.8 ps at SS, estimated wires
SRAM clock lead            55 to 73 ps (direct taps, before
                           the wire was counted)
Global route overflow      0, 27.8% of resources used
Detailed route             stopped at 30% of the first pass
=========================  =================================
