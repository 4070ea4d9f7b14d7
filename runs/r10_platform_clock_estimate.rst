================================================
r10: tree built with the platform clock estimate
================================================

The release build of r09 was copied and continued at commit ``d1f0b9c``, in
which the tree is built and tapped with the platform's clock wire estimate.
Synthesis, floorplan and placement had the same inputs and were kept, so the
run started at the tree stage. The question was whether a tree built for
realistic clock wires ends the long hold repair at global route that stopped
r08 and r09.

Its placement is r07's. The picture is its global-routed database
(``5_1_grt.odb``, drawn by ``flow/place_image.py``), with the tree and the
repair buffers in place: SRAMs in dark grey with their pin edge in red,
standard cells in blue, and the placement density caps between SRAM pairs in
yellow, as the picture script draws them.

.. image:: images/r10_global_route.png
   :width: 600

Tree stage
==========

The SRAM leads landed at 53.6 to 68.4 ps for the 60 ps aim. The tree builder
now believes in longer wires, so before repair the placement estimate read
setup -114.1 ps and hold -100.9 ps. Repair inserted 4,428 hold buffers (3,024
in r08) and ended at setup +4.41 ps and hold +9.28 ps. The stage took 1,689 s.

The project's clock check on ``4_cts.odb``, with the placement estimate that
the tree was built with::

    clock FAIL slow 4_cts.odb: 2 misses; clk_core skew 95.9 insertion 427.8..523.7; clk_reg skew 1.8 insertion 64.9..66.8; SRAM lead 49.7..61.4 ps
    clock FAIL fast 4_cts.odb: 1 misses; clk_core skew 80.4 insertion 273.7..354.1; clk_reg skew 2.1 insertion 37.5..39.6; SRAM lead 13.8..35.0 ps
    hold_buffers PASS 4_cts.odb 1.90% (4428 buffers, 322.8 of 16987.9 um2, limit under 8%)

These figures use 51 ohm/um on every clock wire, so they are a pessimistic
view of the tree. The routed figures below are the ones that count.

Global route
============

No overflow. repair_design added 1,042 buffers on 547 nets. Setup repair to
the 40 ps margin and then hold repair to the 10 ps margin, against r09 at the
same step:

===================================  ==================  ==================
Global-route repair                  r09 (M5 estimate)   r10
===================================  ==================  ==================
Setup before repair                  -219.3 ps           -199.3 ps
Setup after repair                   +5.0 ps             +6.3 ps
Endpoints inside the setup margin    1,589               1,358
Hold before repair                   -99.8 ps, -61.9 ns  -71.0 ps, -13.8 ns
Endpoints under the hold margin      1,617               1,072
Hold after repair                    stopped at -79.4    +10.0 ps
Hold buffers at this stage           483 when stopped    846
===================================  ==================  ==================

::

    final |  0 | 846 |  0 | +0.5% | 10.008 | 0.000 | g_engine[4].u_engine.command[40]$_DFFE_PP_/D
    [INFO RSZ-0032] Inserted 846 hold buffers.
    Took 3029 seconds: repair_timing -setup_margin 40 -hold_margin 10 -repair_tns 100 -verbose

Hold repair now ends, but it still takes 50 minutes. For most of that time
the worst endpoint (``g_engine[2].u_engine.event_delta[23]``, a scan input)
stayed at -55.2 ps while the total fell slowly. The stage took 4,749 s.

Detailed routing
================

Detailed routing started from this database at 14 threads, with the machine
to itself. The first pass took 30 minutes and ended with 56,297 violations
at a peak of 44.6 GB::

    [INFO DRT-0199]   Number of violations = 56297.
    [INFO DRT-0267] cpu time = 06:16:34, elapsed time = 00:29:44, memory = 41654.43 (MB), peak = 44579.04 (MB)

The second pass took 31 minutes, peaked at 47.7 GB and cut that to 11,003::

    [INFO DRT-0199]   Number of violations = 11003.
    [INFO DRT-0267] cpu time = 06:31:21, elapsed time = 00:31:13, memory = 41657.96 (MB), peak = 47701.41 (MB)

The run was stopped there, at the end of the session's time. r06 converged in
six passes and 47 minutes from a netlist about as large, so this route is on
the slow side but was converging.

What was not checked
====================

The run did not reach the final database, so it has no extracted timing,
sign-off run, routed clock figures or B0 forecast. The ECO stage, which now
routes the whole design again from the guides, has not run on it. Whether the
routed tree meets the specification's skew and insertion limits is open,
because the tree-stage figures above use the pessimistic wire estimate.
