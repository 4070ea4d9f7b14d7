=======================
Spikenard-QRT Interface
=======================

Spikenard-QRT is seen through three valid/ready streams on ``clk_core`` (feed
messages in at the west edge, own-order events in and rank records out at the
east edge), a register port on ``clk_reg`` at the south edge, two resets and
the scan ports. Its internal design is described in Spikenard-QRT
Specification. Every figure below is for the default of six engines, and
``N_ENGINES`` changes only the ``ID`` register, the ``ENGINE_FREE`` registers
and the capacity.


Ports
=====

The budget is the share of the clock period that is used outside the block,
as input delay for inputs and output delay for outputs. The block has the
rest. For example, ``feed_data`` settles 722 ps after the ``clk_core`` edge and
leaves the block 389 ps to its first register.

==============  =====  ===  =====  ============  ===========================
Port            Edge   Dir  Width  Clock         Budget
==============  =====  ===  =====  ============  ===========================
``feed_valid``  west   in   1      ``clk_core``  65%
``feed_data``   west   in   128    ``clk_core``  65%
``feed_ready``  west   out  1      ``clk_core``  65%
``own_valid``   east   in   1      ``clk_core``  45%
``own_data``    east   in   72     ``clk_core``  45%
``own_ready``   east   out  1      ``clk_core``  45%
``rank_valid``  east   out  1      ``clk_core``  40%
``rank_data``   east   out  96     ``clk_core``  40%
``rank_ready``  east   in   1      ``clk_core``  40%
``reg_req``     south  in   1      ``clk_reg``   40%
``reg_write``   south  in   1      ``clk_reg``   40%
``reg_addr``    south  in   8      ``clk_reg``   40%
``reg_wdata``   south  in   32     ``clk_reg``   40%
``reg_ack``     south  out  1      ``clk_reg``   40%
``reg_rdata``   south  out  32     ``clk_reg``   40%
``clk_core``    south  in   1      clock         1.111 ns (900 MHz)
``clk_reg``     south  in   1      clock         10 ns, asynchronous
``rst_core_n``  south  in   1      none          asynchronous, active low
``rst_reg_n``   south  in   1      none          asynchronous, active low
``test_mode``   south  in   1      none          constant within a mode
``scan_en``     south  in   1      see below     40%
``scan_in``     south  in   16     see below     40%
``scan_out``    south  out  16     see below     40%
==============  =====  ===  =====  ============  ===========================

In the functional mode ``test_mode`` and ``scan_en`` are low, and the scan
ports are timed against ``clk_core``. In the shift mode both clocks run at
10 ns, ``test_mode`` and ``scan_en`` are high, and both resets are held high
(released). The resets would drive the logic directly without their
synchronisers, so they must not move during a shift. Every other port is timed
at 40% against the clock of the logic behind it. North has no pins.


Transfer rules
==============

A stream transfers one word on a rising ``clk_core`` edge where its valid and
ready are both high. The sender must not drop valid or change the data before
the transfer. Ready may be high without valid and may fall at any edge.

The block's ``feed_ready`` and ``own_ready`` each come from a flop and never
depend on valid in the same cycle. Once ``rank_valid`` is high, it stays high
with ``rank_data`` unchanged until the transfer, with one exception: when a
core reset takes effect, ``rank_valid`` falls and the record is lost.
``rank_ready`` may stay low for any time. No record is lost through it, and
the block then holds back ``feed_ready`` and ``own_ready`` as its queues fill.


Formats
=======

Feed word
---------

=========  ==================================================
Bits       Field
=========  ==================================================
127:64     order ID
63:32      price in ticks, unsigned
31:8       quantity
7:5        reserved, ignored
4          side (0 bid, 1 ask)
3:2        reserved, ignored
1:0        type (0 add, 1 reduce, 2 execute, 3 delete)
=========  ==================================================

For example, an add of 100 shares of order ``0x0123456789abcdef`` on the bid at
100000 ticks is ``0x0123456789abcdef_000186a0_00006400``.

Own event
---------

=========  ==================================================
Bits       Field
=========  ==================================================
71:70      operation (0 bind, 1 unbind, 2 and 3 reserved)
69:64      own slot, 0 to 63
63:0       feed order ID of a bind, ignored by an unbind
=========  ==================================================

A bind of that order to slot 5 is ``0x05_0123456789abcdef``, and an unbind of
slot 5 is ``0x45_0000000000000000``.

Rank record
-----------

=========  ==================================================
Bits       Field
=========  ==================================================
95:90      own slot
89:87      status
86:79      orders ahead, 0 to 254
78:47      shares ahead
46:23      the own order's remaining quantity after the message
22:0       sequence number of the message or event that caused it
=========  ==================================================

The orders ahead and shares ahead of an order are the number and total
quantity of the orders before it in time priority at its level. A live record
for slot 5 with 3 orders and 1200 shares ahead and 100 shares left, caused by
message 0x123, is ``0x140180000258000032000123``.

====  ===========  ===============================================================
Code  Status       Sent when
====  ===========  ===============================================================
0     live         The own order rests in the book with this rank.
1     incomplete   As live, but orders ahead may be missing (see below).
2     filled       An execute removed the own order.
3     cancelled    A reduce to zero or a delete removed the own order.
4     not found    A bind's ID is not live, but a live order aliases it.
5     unbound      An unbind freed the slot.
6     rejected     A bind to a slot in use, or a bind with no map room.
====  ===========  ===============================================================

Code 7 is never sent. Filled and cancelled records carry the rank the order
had just before it left and quantity 0. Not-found, unbound and rejected records
carry zero ahead and zero quantity.


Sequence numbers
================

Every accepted feed message and own event takes the next value of one 23-bit
counter, which starts at 0 after a core reset and wraps after 2^23. When both
ports accept on the same edge, the feed message takes the lower number. The
block applies messages and events in sequence order, and every record carries
the number of the message or event that caused it.


Operations and records
======================

After a message that was applied, every own order bound at the level after
the message gets exactly one record, and so does a bound own order that the
message removed. No other record is sent for a feed message.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Input
     - Effect on the book
     - Records
   * - add
     - Appended at the tail of its level (side, price), created if needed.
       A quantity of 0 is stored.
     - Live or incomplete for every own order bound at the level, including a
       pending slot that this add binds.
   * - reduce or execute by q, q below the remaining quantity
     - Quantity lowered by q
     - Live or incomplete for every own order bound at the level.
   * - reduce by q, q at least the remaining quantity, or delete
     - Order removed
     - Cancelled for the order if it is own (its slot becomes free), live or
       incomplete for the other own orders at the level.
   * - execute by q, q at least the remaining quantity
     - Order removed
     - Filled for the order if it is own (its slot becomes free), live or
       incomplete for the other own orders at the level.
   * - reduce, execute or delete of an ID not live at that side and price
     - None, ``NOT_FOUND`` counts
     - None
   * - bind, slot in use (pending, bound, a bind in progress, or freed by a
       removal or an unbind that the own table has not yet carried out)
     - None
     - Rejected
   * - bind, ID live
     - Slot bound to the order
     - Live or incomplete for this slot only
   * - bind, ID not live, no live alias
     - Slot pending. A later add of the ID binds it.
     - None
   * - bind, ID not live, a live alias
     - None
     - Not found
   * - bind, no map room for the pending entry
     - None
     - Rejected
   * - unbind
     - Slot free, whatever its state
     - Unbound
   * - own operation 2 or 3
     - None
     - None

An alias is a live order whose scrambled ID agrees with the bind's in bits
27:0 (see Spikenard-QRT Specification, section Hashes). A bind is tried only
on the engine of the first map way that holds a live order, so a bind whose
ID is live on one engine can end not found when an alias on another engine
comes first. A bind whose order has
already left the book stays pending, because the feed will never add it
again. Order entry must unbind it when its own session reports the order
filled or cancelled.

A live record says incomplete (status 1) when its level is marked or
``STATUS.BOOK_INCOMPLETE`` is set, both as they stand after the message in
message order. A level is marked when an add to it is dropped, and the mark
goes with the level. When a marked level is freed, or a dropped add finds no
level to mark, ``BOOK_INCOMPLETE`` is set instead and stays set until software
clears it.

Capacity
--------

An add checks level, engine and node, and map room in that order, and the
first miss drops it with no effect on the book and no record.

==============================================  ===============  ============================
Case                                            Counter          Also
==============================================  ===============  ============================
256 levels in use, new level                    ``LEVEL_DROPS``  ``BOOK_INCOMPLETE`` set
Existing level, its engine has no free node     ``NODE_DROPS``   Level marked
New level, no engine above ``NODE_RESERVE``     ``NODE_DROPS``   ``BOOK_INCOMPLETE`` set
No map way, existing level                      ``MAP_DROPS``    Level marked
No map way, new level                           ``MAP_DROPS``    ``BOOK_INCOMPLETE`` set
==============================================  ===============  ============================

Each engine holds 255 orders, shared by the levels it owns. A new level goes
to the engine with the most free nodes (the lowest index on a tie), and only
if that count is above ``NODE_RESERVE``. A pending bind with no map room gets
a rejected record and is not counted.


Registers
=========

Registers are 32 bits at word addresses on ``reg_addr``. Reads have no side
effects. Other addresses read 0 and ignore writes, and so do the bits not
listed.

=========  ==================  ======  ==========  ===============================================
Address    Name                Access  Reset       Content
=========  ==================  ======  ==========  ===============================================
0x00       ``ID``              RO      0x51520106  0x515201nn, nn = ``N_ENGINES``
0x01       ``STATUS``          RO      0           bit 0 ``READY`` (out of reset, sweep done),
                                                   bit 1 ``BOOK_INCOMPLETE``
0x02       ``CONTROL``         WO      reads 0     write bit 0 as 1 to clear ``BOOK_INCOMPLETE``,
                                                   bit 1 as 1 to clear 0x04 to 0x0A
0x03       ``NODE_RESERVE``    RW      0           bits 7:0
0x04       ``FEED_COUNT``      RO      0           feed messages accepted
0x05       ``OWN_COUNT``       RO      0           own events accepted
0x06       ``RECORD_COUNT``    RO      0           rank records transferred
0x07       ``MAP_DROPS``       RO      0           adds dropped for map room
0x08       ``NODE_DROPS``      RO      0           adds dropped for a node
0x09       ``LEVEL_DROPS``     RO      0           adds dropped for a level row
0x0A       ``NOT_FOUND``       RO      0           reduce, execute or delete with no live order
0x0B       ``LIVE_LEVELS``     RO      0           level rows in use
0x10+e     ``ENGINE_FREE[e]``  RO      255         free nodes of engine e, 0 for e not below
                                                   ``N_ENGINES``
=========  ==================  ======  ==========  ===============================================

Counters are 32 bits and wrap. Every register except ``ID`` is in the core
and takes its reset value on a core reset.

Register port
-------------

The port is a four-phase handshake on ``clk_reg``:

1. The master sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them stable while ``reg_req`` is high.
2. The block carries out the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``, and the next request may begin.

The request crosses into ``clk_core`` and the acknowledge crosses back, so the
latency is not fixed. It is about five ``clk_reg`` cycles when the core is
running, and longer across a core reset.


Resets
======

Each reset is synchronised in assertion and release by two flops of its own
clock, and both clocks must run while a reset is low. Each reset must be held
low for at least 50 ns. That is enough while the ``clk_core`` period is at
most 1.111 ns and the ``clk_reg`` period at most 10 ns. With slower clocks
each reset is held for four periods of its own clock plus three of the other.

A core reset (``rst_core_n``) takes effect two to three ``clk_core`` edges
after the pin falls. From that edge ``feed_ready``, ``own_ready`` and
``rank_valid`` are low. Transfers on the edges before it complete normally,
and their effects are then cleared with the rest. The reset clears the book,
the own slots, the sequence number, the counters, ``NODE_RESERVE`` and
``BOOK_INCOMPLETE``, and records not yet transferred are lost. After the pin
rises, the reset releases two to three edges later and the block clears its
memories for 256 ``clk_core`` cycles. ``STATUS.READY`` then rises and
``feed_ready`` and ``own_ready`` with it. A word offered in the first cycle
after the reset ends is held by its sender and taken once ready rises.

A register reset (``rst_reg_n``) takes effect two to three ``clk_reg`` edges
after the pin falls. ``reg_ack`` is then low and any request in progress is
dropped. The core, its book and its registers are not affected, and the
streams run on. A request that is high when the reset releases is taken as a
new one. A master whose ``reg_req`` is high during a register reset keeps it
high until it sees ``reg_ack`` after the release, and the access may then be
carried out twice.

When both are low, each does as above. In ``test_mode`` the pins drive the
logic directly.


Requests that meet
==================

Feed and own on one edge
   Both are accepted. The feed message takes the lower sequence number and is
   applied first, so an add and a bind of the same ID on one edge give the
   bind a live or incomplete record, and a delete and a bind of that ID leave
   the slot pending.

Records of one message, and of different slots
   The records of one message can leave in any order. Records of different
   slots can interleave freely. The records of one slot leave in sequence
   order, with one exception: a bind to a slot in use is rejected as soon as
   it is dispatched, so its rejected record can overtake
   records of that slot caused by earlier messages still in the engines.

A bind of a slot that is being freed
   A slot stays in use until the own table has carried out the message or
   event that frees it, which it does before it sends the slot's last record
   (filled, cancelled, not found or unbound). A bind of the slot dispatched
   before then is rejected. For example, a bind of slot 42 accepted on the same edge as
   an execute that fills slot 42's order gets a rejected record, which can
   overtake the filled record. To bind a slot again, order entry waits for
   its last record. This is also a condition of use for a pending slot whose
   order has not been added. Its unbind frees the slot at once, but the own
   table clears the pending map entry later, from the ID that it reads from
   the slot's row. A new bind of that slot whose row write comes first (for
   example while ``rank_ready`` is held low) leaves the new bind's map entry
   cleared and the old one in place, so the new bind never resolves.

Removals in flight
   Nodes, map ways and level rows freed by a removal count as free only once
   the engine has carried out the removal. An add shortly after a removal,
   near capacity, can be dropped even though the removal came first.

A level that empties and refills
   A level that empties and gets an add at the same side and price before
   the emptying removal has been carried out (about 70 cycles with no other
   traffic) may be kept rather than freed and created again. It then keeps its engine and its incomplete mark, where a
   freed and recreated level would take a new engine and move a mark to
   ``BOOK_INCOMPLETE``.

Map placement with removals in flight
   Which ways an add takes depends on when earlier removals' entries are
   cleared. Which add is dropped for map room is therefore exactly
   predictable only when no removal is in flight.

A bind for an order that has just left
   A bind waits until every earlier reduce, execute or delete of the same
   scrambled ID (bits 27:0) has been carried out. It therefore always sees
   the book after the removal, and the slot becomes pending with no record
   (not found if a live order aliases it). This does not depend on how close
   the two messages are.

Register requests across a core reset
   A request that the port has taken is kept through a core reset, carried
   out once the core is out of reset, and then acknowledged. A request that
   the core carried out before the reset took effect may instead be
   acknowledged within three ``clk_reg`` cycles of that edge. A read then
   returns the value before the reset, and a write is undone by the reset.
   Any other request is carried out after the reset. A read then returns the
   value after the reset, and a write to ``NODE_RESERVE`` stays.

A register write during traffic
   A write takes effect on one ``clk_core`` edge, with no fixed relation to
   the streams. A ``NODE_RESERVE`` write applies to the new levels of messages
   dispatched after that edge, so its cut in the stream is free. A clear of
   ``BOOK_INCOMPLETE`` loses to a drop or a freed marked level on the same
   edge, and records of messages dispatched before the clear still say
   incomplete when they are sent after it. A counter clear keeps the counts
   of its own edge, which then stand in the cleared counter, and which events
   fall before the clear is free. For an exact
   outcome, software writes while the streams are idle, and clears
   ``BOOK_INCOMPLETE`` only when the book is empty.

Counters read during traffic
   A read returns each register as it stood at one ``clk_core`` edge between
   the request reaching the core and the acknowledge. The 32 bits of one
   register are taken together, but two registers read one after the other
   come from different edges. ``LIVE_LEVELS`` and ``ENGINE_FREE`` change only
   once a removal has been carried out. ``MAP_DROPS``, ``NODE_DROPS``,
   ``LEVEL_DROPS`` and ``NOT_FOUND`` count when the message is carried out,
   which can be long after it was accepted.


Conditions of use
=================

The outcomes above hold when the following conditions are met. Where one is
not met, the records of the orders and levels involved are undefined.

* Order IDs are unique among live orders. An add of an ID that is already
  live gives undefined records for that ID, but never stops the ports.
* Every reduce, execute and delete carries the price and side of its order.
* Order entry binds a feed ID to at most one slot at a time, and unbinds a
  pending slot whose order its own session reports filled or cancelled.
* Order entry binds a slot again only after that slot's last record
  (filled, cancelled, not found or unbound).
* Software clears ``BOOK_INCOMPLETE`` only when the book is empty.
* The register master follows the handshake above and holds its inputs while
  ``reg_req`` is high.
* Each reset is held low for its minimum length (section Resets) with both
  clocks running.
