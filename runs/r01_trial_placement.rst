=====================================
r01: trial netlist through placement
=====================================

The first full-size run: six engines, 1.111 ns from the first step, scan
flops swapped in after the floorplan and 16 chains stitched after global
placement (``make place``, flow run ``base``, 8 threads). The RTL was a
working copy of the afternoon it was written, before the two RTL fixes of r02
(the map-bank write and the direct unbind). Those fixes change a few dozen
gates, so the figures below stand for the structure, not for the final
netlist.

Synthesis
=========

The first synthesis gave 120,165 cells (28,200 um2, buffers included). The
netlist that this run placed gave 117,545 cells, of which 11,654 are
buffers, 16,563 are flip-flops and 14,479 um2 is cell area. A second
synthesis with ``N_ENGINES = 4`` (flow run ``n4``, same settings) gave
85,657 cells.

=================  =========  ==========================================
Item               Count      Note
=================  =========  ==========================================
Plan               48,000     about, with six engines
Size bar           96,000     1.5 times the specification's 64,000
Six engines        117,545    105,891 without buffers
Four engines       85,657     about 17,000 cells per engine
=================  =========  ==========================================

``N_ENGINES`` stays at 6. Four engines come nearest to 48,000 cells, but
the model drops 1,105 adds at the workload's 1,000 live orders with four
engines (see the specification, section Capacity), so the sustained
workload and the book size of the plan would fail. Most of the excess is
outside the engines: dispatch holds 5,801 flip-flops (command queues 1,992,
free-node bitmaps 1,536, bucket heads 1,152) and the own table 2,751. The
size is an open item.

Placement
=========

The outline is 291.6 x 194.4 um (3:2) at 54.0% utilisation after the
floorplan and 56.1% after placement. The picture shows the node SRAMs in
three facing pairs on the north edge with their engines in the shaded
channels, and the map banks, level table and own table on the south edge.

.. image:: images/r01_place.png
   :width: 600

Lines from ``3_place_timing.rpt``::

    wns max -234.36
    tns max -362477.97
    worst slack min -5.43
    g_engine[4].u_engine.x_addr[3] -> g_engine[4].u_engine.cur[66]       -234.36
    g_engine[4].u_engine.x_addr[3] -> g_engine[4].u_engine.pivot[62]     -222.93
    g_engine[4].u_engine.x_addr[3] -> g_engine[4].u_engine.rank_shares[31] -221.48
    g_engine[1].u_engine.x_left[4] -> u_dispatch.u_map.g_bank[0]/addr_in[3] -189.03

The worst paths stay inside an engine: from its address register through
the node compare and the 32-bit share adder into the node cache, about 35
gates deep. The next group runs from an engine's notice into the map bank
address in dispatch. Timing repair brought the slack from -542 ps after
detailed placement to -234 ps, and the rest needs pipelining in the RTL.
Global placement ended with a weighted congestion of 1.076, above its target.

============================  ==================
Figure                        Value
============================  ==================
Scan chains                   15 x 1,100 (clk_core), 1 x 59 (clk_reg)
SLVT cells                    3,142 of 124,288 (2.5%)
Floorplan and scan check      passed (``make flow-check``)
Early sign-off                PARTIAL: lock, placement, sdc, constrained and exceptions passed
Stage times (s)               synth 649, floorplan 406, global place 1,379, place 1,317
============================  ==================

Not done in this run: clock tree, routing and every sign-off check after
placement. The placed slack is 180 ps short of the -55 ps that the trial
netlist aims at.
