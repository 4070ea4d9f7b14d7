===============================
Spikenard-QRT Integration Notes
===============================

The NIC carries two instances of ``qrt``, one per exchange feed port. The
instances share nothing, and each serves one feed decoder on its west edge and
the order-entry path and strategy engine on its east edge. The block is
hardened once, flat, with ``N_ENGINES`` set to 6, and placed twice. Its
function and ports are specified in Spikenard-QRT Specification and
Spikenard-QRT Interface, and this note covers what the chip needs to place,
clock, reset, test and power it.


Clocks
======

============  ========  ==========================================
Clock         Period    Runs
============  ========  ==========================================
``clk_core``  1.111 ns  everything except the register port
``clk_reg``   10 ns     the register port, asynchronous to core
============  ========  ==========================================

The two clocks have no required relation. Every crossing between them goes
through two-flop synchronisers, so they must be declared asynchronous at the
chip level even when they come from one source. The two instances may share
their clocks or have their own. ``clk_reg`` may stop while no register
request is open and neither reset is low, because the streams do not use it.

The port budgets refer to the clocks as they arrive at the block's pins. If
the chip drives the register bus from a clock that ``clk_reg`` is divided
from, it must time that bus against ``clk_reg`` (or its phase) at the block
boundary, not against the source clock. The block was signed off with 30 ps of
setup uncertainty and 5 ps of hold uncertainty (10 ps for B0), and the chip's
skew between its own registers and the block's clock pins comes out of the
neighbour's share of each budget.

In the shift mode both clocks run at 10 ns (100 MHz).


Resets
======

``rst_core_n`` and ``rst_reg_n`` are active low and may be asserted and
released at any time, alone or together, with no relation to the clocks. Each
must stay low for at least 50 ns, and both clocks must run while either is
low, because the block synchronises each reset into its domain and resets its
flops synchronously. The 50 ns are enough while the ``clk_core`` period is at
most 1.111 ns and the ``clk_reg`` period at most 10 ns. With slower clocks
each reset is held for four periods of its own clock plus three of the
other. At power-up, hold both low for at least that length after the clocks
are running.

After ``rst_core_n`` rises, the block clears its memories for 256
``clk_core`` cycles (about 290 ns) and then raises ``STATUS.READY``,
``feed_ready`` and ``own_ready``. Neighbours need not wait for it, because no
stream accepts a word before then. A reset of one domain alone leaves the
other running. A core reset keeps a register access that is in progress and
finishes it afterwards, and a register reset drops it. Spikenard-QRT
Interface, section Resets, gives the full behaviour.

In ``test_mode`` the reset pins drive the flops directly, so the scan tester
controls them. ``test_mode`` must be low in functional operation.


Pins
====

Every data port is registered next to its pin, and the neighbours should
register theirs too, since the budgets leave the wire to the outside.

=====  ===========================================================  ====  ==============
Edge   Ports                                                        Pins  Budget
=====  ===========================================================  ====  ==============
West   ``feed_valid``, ``feed_data[127:0]``, ``feed_ready``         130   65% in and out
East   ``own_valid``, ``own_data[71:0]``, ``own_ready``             74    45% in and out
East   ``rank_valid``, ``rank_data[95:0]``, ``rank_ready``          98    40% in and out
South  ``reg_req``, ``reg_write``, ``reg_addr[7:0]``,               75    40% of 10 ns
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
South  ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,    38    40% in shift
       ``test_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
North  none                                                         0
=====  ===========================================================  ====  ==============

A budget is the share of the period that the chip side uses. The feed
decoder, for example, has 722 ps of the 1.111 ns cycle for its output and
wire, and the block drives ``feed_ready`` within 389 ps of the edge, which
leaves the decoder 722 ps to take it in. The block's
sign-off assumes each input is driven by a ``BUFx4_ASAP7_75t_R`` and each
output drives 10 fF.


Scan
====

The block has 16 scan chains, chain i from ``scan_in[i]`` to ``scan_out[i]``.
In the shift mode both clocks run at 10 ns with ``scan_en`` and
``test_mode`` high, and the tester holds ``rst_core_n`` and ``rst_reg_n`` high
from before the first shift edge to after the last. No chain mixes clocks. One chain holds the ``clk_reg``
flops and the other fifteen the ``clk_core`` flops, balanced in length. Every
flop except the reset synchronisers is on a chain, and every clock gate is
open while ``scan_en`` is high. Chain order and length are in the routed
netlist. Capture is not a separately timed mode in this release.


Hand-off views
==============

``make handoff`` builds these views from the final database of each
revision, A0 into ``build/handoff/a0`` and B0 into ``build/handoff/b0``. None
is kept in the repository.

=================  =============  ===========  =====================================================
View               Corner         Mode         Content
=================  =============  ===========  =====================================================
``qrt.gds``        n/a            n/a          Layout of the block, merged with the cell layouts
``qrt.lef``        n/a            n/a          Abstract: outline, pins and routing obstructions
``qrt_slow.lib``   SS             ``func``     Timing model of the ports, without driving cells
``qrt_fast.lib``   FF             ``func``     The same at the fast corner
``qrt.v``          n/a            n/a          Netlist with scan chains, clock gates and macros
``qrt.spef``       one RC corner  n/a          Parasitics of the routed block, from the flow's extraction
``qrt_func.sdc``   n/a            ``func``     Constraints of the functional mode
``qrt_shift.sdc``  n/a            ``shift``    Constraints of scan shift
=================  =============  ===========  =====================================================

Each Liberty view is written in a session with only its own corner loaded, so
the fast view carries the fast clock-to-output, and from the revision's
functional SDC as handed off, so ``scan_en`` has no timing arc. The SDC files are the mode
constraints resolved on the final database: the clocks are propagated, the
port budgets are counted from the built tree (``-reference_pin`` on a flop
at the mean clock arrival), and the inputs have an ideal drive in place of
the sign-off's ``BUFx4_ASAP7_75t_R``, since the chip's own drivers apply.
The B0 files carry its 10 ps of hold uncertainty and its 140 ps limit on
data paths.

The clock latencies that the chip must allow for are those of the routed
tree (Spikenard-QRT Specification, section Clock trees): the port budgets
refer to the flops at the mean ``clk_core`` arrival, so the chip should
balance its own registers at the block's ports to that point.


Power
=====

The block has one supply pair, VDD and VSS, with no power gating. Setup is
signed off at 0.63 V at the slow corner.

The chip's IR-drop budget is shared out between the levels, because their
drops add. The block's share is 3% of the supply per rail, 19 mV at 0.63 V,
measured from ideal source points on its M9 straps under a flip-chip bump
array of 50 um pitch per rail. Drops in the package, the bumps and any chip
grid above the block come on top and must fit the chip's own share. The
chip's bumps over the block must therefore be at 50 um pitch per rail or
finer.

The sign-off power check measures 75.8 mW on the final database of run r28,
at the typical corner, with the activity of the testbench's sustained
workload run at the signed-off period (1.111 ns, 900 MHz). The SRAM share of
that figure rests on estimates, because the macros' Liberty views are
abstract models. Each 256x128 macro is assumed to take 2.0 mW, and each
256x64 or 64x256 macro 1.2 mW.


Conditions of use
=================

The block's outcomes hold only under these conditions, which the neighbours
must keep:

* Live order IDs on one feed are unique.
* Every reduce, execute and delete carries its order's price and side.
* Order entry binds a feed ID to at most one own slot at a time, and unbinds
  a pending slot once its own session reports the order filled or cancelled.
* Order entry binds a slot again only after that slot's last record, which
  is filled, cancelled, not found or unbound (Spikenard-QRT Interface,
  section Requests that meet).
* Software clears ``BOOK_INCOMPLETE`` only when the book is empty.
* The register master follows the four-phase handshake and holds its inputs
  while ``reg_req`` is high.
* Each reset is held low for its minimum length (section Resets) with both
  clocks running.
