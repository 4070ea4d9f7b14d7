============================================
r03: placement after the engine adder split
============================================

The same flow as r01 (``make place``, flow run ``base``, 8 threads), run by
``make check`` in a clean clone at commit "Dispatch: one free-node bitmap
write a cycle, map rows chosen by the pending notice". It carries the three
RTL changes made since r01: the map-bank writes of r02, the engine's
registered removed-node compare with its own adders, and dispatch taking the
map rows of a notice from the pending notice.

Cause and fix
=============

In r01 the worst paths ran inside the engines from an address compare
through the operand select of one shared 32-bit adder into the node cache,
and from an engine's notice into a map-bank address. The compare is now a
flop loaded with each cache address, every sum has its own adder with
operands chosen a state ahead, and the notice's rows no longer wait for the
window's decision. The engine alone grew by about 12% in area, yet the whole
netlist came out 3,662 cells smaller. We did not break that difference down
by unit.

Lines from ``3_place_timing.rpt``::

    wns max -13.89
    tns max -619.22
    worst slack min -4.28
    u_dispatch.free_node[495] -> u_dispatch.next_free_node[11]                -13.89
    scan_en -> u_feed_in.u_feed_buffer.entry[16]/SE                           -10.36
    _209842_/QN -> u_dispatch.u_map.g_bank[3].u_sram.u_macro/addr_in[0]       -10.09
    u_dispatch.free_node[482] -> u_dispatch.next_free_node[8]                  -9.88

The worst path is now the 256-bit priority encoder that picks an engine's
next free node in dispatch. The next group is ``scan_en`` into the scan
enables of the west input registers, whose port budget leaves 60% of the
cycle to a net with over 16,000 loads. Hold is judged with ideal clocks here,
so the -4.28 ps says little until the clock tree is built.

.. image:: images/r03_place.png
   :width: 600

======================  ======================  ======================
Figure                  r01                     r03
======================  ======================  ======================
Cells after synthesis   117,545                 113,883
Without buffers         105,891                 102,485
Cell area (um2)         14,479                  14,321
Outline (um)            291.6 x 194.4           288.36 x 192.24
Utilisation             54.0% / 56.1%           54.3% / 56.1%
WNS at SS (ps)          -234.4                  -13.9
TNS at SS (ns)          -362.5                  -0.62
Hold, ideal (ps)        -5.4                    -4.3
Scan chains             15 x 1,100, 1 x 59      15 x 1,084 to 1,085, 1 x 59
Stage times (s)         649, 406, 1,379, 1,317  678, 172, 1,131, 676
======================  ======================  ======================

The floorplan and scan check passed, and the early sign-off on
``3_place.odb`` passed lock, placement, exceptions, constrained (19 items)
and sdc (23 items). The clean-clone run of ``make check`` ended with
``8 passed, 0 failed``. Not done: clock tree, routing and every check after
placement. The size stays over the bar (102,485 against 96,000).
