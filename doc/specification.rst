===========================
Spikenard-QRT Specification
===========================

Spikenard-QRT follows the queue position of our own orders in an exchange's
market-by-order book. It takes the decoded add, reduce, execute and delete
messages of one feed, keeps every live order of up to 256 price levels in time
priority, and after each message that touches a level holding own orders it
sends out the orders ahead and shares ahead of each of those orders. The NIC
carries two copies, one per exchange feed port. Each copy is one flat block on
ASAP7, closed at 900 MHz at the slow corner (SS, 0.63 V, 100 C).

The size is set by the parameter ``N_ENGINES``, the number of tree engines.
Six are planned and 4 to 7 are legal. Figures in this document are for six
engines unless stated otherwise. The ports, registers and every outcome seen
at them are specified in Spikenard-QRT Interface, and the chip-level view is
in Spikenard-QRT Integration Notes.


Data flow
=========

A feed word enters at the west edge into a pin register and a two-entry skid
buffer. Own-order events (bind and unbind, from order entry) enter at the east
edge the same way. The ingress unit numbers both streams with one sequence
counter, merges them in acceptance order, scrambles the order ID and computes
the map rows and the level bucket.

Dispatch then takes one message at a time. It reads the ID map and the level
table, allocates nodes and level rows, writes the map, and queues a command
for the engine that owns the level. Each engine keeps the orders of its levels
as AVL order-statistic trees in its own node SRAM, and the walk that finishes
every operation also gives the rank of the order it touched. The own-order
table then brings every own order at that level up to date from its stored
rank, without a walk of its own, and passes the records to the rank output at
the east edge.

=====================  =================  ============================================
Module                 Memories           Job
=====================  =================  ============================================
``qrt``                                   Top level, wiring only
``qrt_feed_in``                           Pin registers and skid buffers of both input
                                          streams, sequence numbers, merge, ID scramble,
                                          map and level hashes
``qrt_id_map``         four 256x64        Eight-way hashed ID map, tag compare, insert
                                          with one move, clear by lookup
``qrt_dispatch``                          Message order, hazard check, level chains and
                                          free rows, node free lists, engine choice,
                                          engine queues, own-slot mirror
``qrt_engine``         one 256x128 each   AVL order-statistic trees of its levels, rank
                                          of the touched order
``qrt_level_table``    one 256x64         Level rows, SRAM sweep after reset, arbiter
                                          with atomic read-modify-write
``qrt_own_table``      one 64x256         64 own orders with their stored ranks, rank
                                          update arithmetic
``qrt_rank_out``                          Output queue and east skid buffer
``qrt_reg_if``                            Register port in ``clk_reg``, clock crossing
``qrt_regs``                              Limits and counters in ``clk_core``
=====================  =================  ============================================

The wrappers ``qrt_sram_256x128``, ``qrt_sram_256x64`` and ``qrt_sram_64x256``
hold the SRAM macros, ``qrt_clock_gate`` the kit's clock-gate cell, and
``qrt_sync`` and ``qrt_reset_sync`` the synchronisers.

The block holds ``N_ENGINES + 6`` SRAMs, that is 12 with six engines: six
``fakeram_256x128``, five ``fakeram_256x64`` and one ``fakeram7_64x256``. Every
macro reads before it writes, and its read data is valid only in the cycle
after the read edge, so the design never uses ``rd_out`` later than that.


Formats
=======

Feed word
---------

Every message type carries its order's price and side.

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

====  ===========  ============================================================
Code  Status       Meaning
====  ===========  ============================================================
0     live         The order rests in the book with this rank.
1     incomplete   As live, but orders ahead of it may be missing.
2     filled       An execute removed the order, rank as just before.
3     cancelled    A reduce to zero or a delete removed it, rank as just before.
4     not found    A bind found no live order, but a live order shares its
                   map position.
5     unbound      An unbind freed the slot.
6     rejected     A bind to a slot in use, or a bind with no map room.
====  ===========  ============================================================

Code 7 is not used. The ahead fields and the quantity are zero in not-found,
unbound and rejected records, and the quantity is zero in filled and cancelled
records.

Node word
---------

Each engine's ``fakeram_256x128`` holds one order per row. Node 0 is the null
pointer and never holds an order, so an engine holds 255 orders.

=========  ==================================================
Bits       Field
=========  ==================================================
7:0        left child
15:8       right child
23:16      parent, or the level row when the node is the root
25:24      balance (0 even, 1 left high, 2 right high)
26         root
27         live
35:28      order count of the left subtree
67:36      share total of the left subtree
91:68      quantity
127:92     S[63:28], the part of the scrambled ID the map does not keep
=========  ==================================================

Quantities are 24 bits, so the 254 orders ahead of any order hold less than
2^32 shares and a 32-bit share total never overflows.

Level row
---------

=========  ==================================================
Bits       Field
=========  ==================================================
0          valid
26:1       key, K[32:7] of the level key (see Hashes)
29:27      engine
37:30      root node
45:38      tail node, the last order in time priority
52:46      own count, 0 to 64
53         incomplete mark
54         next valid
62:55      next row in the bucket chain
63         zero
=========  ==================================================

The 128 bucket heads (a valid bit and a row each) and the bitmap of free rows
are registers in dispatch. A head write decided in cycle t is held in a
register through cycle t+1 and is in the head array from cycle t+2, which
keeps the window's state decode off the 128 write enables. A head read of that
bucket in cycle t+1 takes the held value, and a read in cycle t still sees the
old head, as it would with a direct write. The heads therefore behave as if
they were written on the edge that ends cycle t.

The read index is the waiting message's bucket, except in the two window
steps that read another one (a new level's commit and the unlink of a freed
row). Each of those steps has a flop that is set on the edge that enters it,
so the index is chosen by a flop rather than by a decode of the state.

Map entry
---------

Each ``fakeram_256x64`` row holds two entries, way 0 in bits 31:0 and way 1 in
bits 63:32.

=========  ==================================================
Bits       Field
=========  ==================================================
31         valid
30:28      engine 0 to 6, or 7 for a pending own slot
27:20      node, or ``{2'b00, slot}`` for engine 7
19:0       tag, S[27:8]
=========  ==================================================

Own-table row
-------------

One ``fakeram7_64x256`` row per own slot. Bits above 146 are zero.

=========  ==================================================
Bits       Field
=========  ==================================================
63:0       S of the bound or pending ID
71:64      level row
79:72      node
82:80      engine
90:83      stored orders ahead
122:91     stored shares ahead
146:123    stored quantity
=========  ==================================================

Dispatch and the own table also keep a register mirror of each slot: its state
(free, pending, binding, bound), whether its engine is known, and its engine,
level and node.


Book rules
==========

The book is a set of levels, each keyed by side and price and holding its
orders in time priority, with an ID and a remaining quantity per order. The
rank of an order is the number and total quantity of the orders before it at
its level (orders ahead, shares ahead). The 64 own slots are each free,
pending (bound to an ID that is not in the book) or bound (tracking a live
order). The reference model in ``model/`` implements exactly these rules.

============  ============================================================
Message       Effect
============  ============================================================
add           Appended at the tail of its level, which is created if
              needed. A quantity of 0 is allowed and stored.
reduce by q   If q is below the remaining quantity, it is lowered by q.
              Otherwise the order is removed as cancelled.
execute by q  If q is below the remaining quantity, it is lowered by q.
              Otherwise the order is removed as filled.
delete        The order is removed as cancelled.
============  ============================================================

A reduce, execute or delete whose ID is not live at the given side and price
changes nothing and counts in ``NOT_FOUND``.

After a message that was applied, every own order that is bound at the level
after the message gets exactly one record, with status live or incomplete, its
new rank and its remaining quantity. A bound own order that the message
removed gets one record too, with status filled or cancelled, the rank it had
just before and quantity 0, and its slot becomes free. No other record is
sent. For example, take a bid level with order A (300 shares), own order O
(100) and order B (200), in that order. An execute of A by 300 sends one
record for O (live, 0 ahead, 0 shares, quantity 100). A reduce of B by 50
then sends O's record again, unchanged, because B is behind it.

==================================  ===================================================
Own event and case                  Outcome
==================================  ===================================================
bind, slot pending or bound         Rejected record. Nothing else changes.
bind, ID live                       The slot becomes bound and gets one record (live
                                    or incomplete, its rank and quantity). Other own
                                    orders at the level get none.
bind, ID not live, no live alias    The slot becomes pending, with no record. A later
                                    add of the ID binds it, and that add's records
                                    include it.
bind, ID not live, live alias       Not-found record. The slot stays free.
bind, no map room                   Rejected record. The slot stays free.
unbind                              Unbound record whatever the slot's state. The slot
                                    becomes free.
reserved operation                  Accepted with no effect and no record.
==================================  ===================================================

An alias is another order with the same S[27:0], which the map cannot tell
apart from the ID (see Hashes). A bind is tried on one engine only, the engine
of the lowest map way that holds a live order. When a live alias on one engine
sits in a lower way than the bound order on another engine, the bind ends not
found although its ID is live. This is a known limit. Trying every engine in
turn would add a queue pass per engine for a case that needs equal S[27:0].

A bind whose order has already left the book stays pending like an early one,
and it is never resolved by the feed. Order entry must unbind the slot when
its own session reports the order filled or cancelled, or the slot stays in
use for good.

A live record reads incomplete when its level carries the incomplete mark or
the block-wide flag ``BOOK_INCOMPLETE`` is set, both taken as they stand after
the message in message order. Both mean that the exchange may hold orders
ahead that the block dropped.

Every accepted feed message and own event takes the next value of one 23-bit
sequence counter, which starts at 0 after a core reset and wraps. When both
ports accept on the same edge, the feed message takes the lower number. The
block applies messages and events in sequence order.


Capacity
========

An add checks for room in this order, and the first miss drops it (no node, no
map entry, no records):

1. Level. The level exists, or one of the 256 rows is free.
2. Engine and node. An existing level uses its own engine, which must have a
   free node. A new level takes the engine with the most free nodes, the
   lowest index on a tie, and only if that count is above ``NODE_RESERVE``.
3. Map. One of the ID's eight ways is free, possibly after one resident entry
   has moved (see Hashes).

==============================================  ===============  ============================
Case                                            Counter          Outcome besides the drop
==============================================  ===============  ============================
No level row free                               ``LEVEL_DROPS``  ``BOOK_INCOMPLETE`` set
Existing level, its engine has no free node     ``NODE_DROPS``   Level marked incomplete
New level, no engine above ``NODE_RESERVE``     ``NODE_DROPS``   ``BOOK_INCOMPLETE`` set
No map way, existing level                      ``MAP_DROPS``    Level marked incomplete
No map way, new level                           ``MAP_DROPS``    ``BOOK_INCOMPLETE`` set
Pending bind with no map way                    none             Rejected record, no drop
==============================================  ===============  ============================

Since each engine has 255 nodes, a level never holds more than 255 orders,
and the levels of one engine share those nodes. ``NODE_RESERVE`` keeps room in
every engine for the levels it already owns.

A level is marked only by a dropped add. Its row is freed when its tree is
empty and no command for it is queued or running. If the freed row carried
the mark, ``BOOK_INCOMPLETE`` is set, because a dropped order may still rest
at the exchange at that price. Without this, an own order added later at the
same price would be published as live with nothing ahead. Only software
clears ``BOOK_INCOMPLETE`` (``CONTROL`` bit 0), and it should do so when the
book is known to be empty.

The supported book size is the number of live orders, in the level shape of
the sustained workload, at which no add is dropped. ``python3
model/map_study.py`` runs the model over 12,000 messages of that workload
(about 1,000 live orders in 64 levels, the touch moved every 2,000 messages)
for eight seeds and gives the last three rows.

===========================  =======  =======  =======  =======
Engines                      4        5        6        7
===========================  =======  =======  =======  =======
Node SRAMs, SRAMs in total   4, 10    5, 11    6, 12    7, 13
Nodes (orders held at most)  1020     1275     1530     1785
Cycles per message, target   12       9.6      8        6.9
Busiest engine, worst peak   255      255      232      201
Dropped adds, 8 seeds        1105     29       0        0
Supported live orders        below    below    1,000    1,000
                             1,000    1,000
===========================  =======  =======  =======  =======

Four and five engines drop adds at the workload's 1,000 orders, so their
supported size is smaller. It was not measured further. The same study fills
the map with random IDs: at 1,000 live orders no insert failed in 168,000,
at 1,530 one failed in 172,241, and at 1,800 the failure rate was 0.9%. The
map is therefore not the limit at six engines.


Hashes
======

All hashes are bit exact, and the model and the RTL share them.

ID scramble
-----------

The order ID is scrambled by two Feistel rounds, which is a bijection, so S
can stand in for the ID everywhere::

    F(x) = rotl32(x, 3) ^ rotl32(x, 11) ^ rotl32(x, 24) ^ 32'h9E3779B9
    R1   = ID[63:32] ^ F(ID[31:0])
    R2   = ID[31:0] ^ F(R1)
    S    = {R1, R2}

The inverse is ``R0 = S[31:0] ^ F(S[63:32])`` and ``L0 = S[63:32] ^ F(R0)``,
giving ``ID = {L0, R0}``. For example, ID ``0x0123456789abcdef`` scrambles to
``0x63ac84224cba2adc``.

Map rows and tags
-----------------

The map has four banks, b = 0 to 3, and each row holds two ways, so an ID has
eight ways::

    tag      = S[27:8]
    fold(t)  = t[7:0] ^ t[15:8] ^ {4'b0, t[19:16]}
    h_b(t)   = rotl8(fold(t), 2*b) ^ C_b,  C = 8'h00, 8'h5A, 8'hA5, 8'h3C
    row_b(S) = S[7:0] ^ h_b(tag)

Since ``S[7:0] = row ^ h_b(tag)``, an entry's bank, row and tag give back
S[27:0] exactly, and the node word keeps S[63:28]. A hit (valid, equal tag, in
the ID's row of that bank) therefore means S[27:0] matches, and the engine
confirms the rest against the node word. The example ID has tag ``0xcba2a``
and rows ``0x40``, ``0xf4``, ``0xb0`` and ``0xc7``.

An insert (an add, or a pending bind) takes a free way in the row with the
most free ways, then the lowest bank, then the lower way. If all eight ways
are full, it tries to move one resident, taking victims in the order bank 0
way 0, bank 0 way 1, bank 1 way 0, and so on to bank 3 way 1. A victim in
bank b with tag t has ``S[7:0] = row ^ h_b(t)``, so its rows in the other
three banks are known. The first of those banks, in bank order, with a free
way (the lower way first) takes the victim, and the new entry takes the
victim's old way. The first victim that can move is moved. If none can, the
insert fails.

After a removal, the entry is cleared by a fresh lookup of S, taking the
first entry in bank and way order with the same tag, engine and node, since a
move may have changed its place. The entry of a pending bind is cleared by the
same lookup with engine 7, the slot and the tag.

Level buckets
-------------

A level is keyed by ``K = {side, price}`` (33 bits, side in bit 32)::

    bucket = K[6:0] ^ K[13:7] ^ K[20:14] ^ K[27:21] ^ {2'b00, K[32:28]}
    key    = K[32:7]

Bucket and key give K back, so the row stores only the key. Prices of one side
that differ only in their low seven bits never share a bucket. The levels of
one side that lie in a window of 128m consecutive ticks therefore put at most
m + 1 rows in a bucket, since the window touches at most m + 1 aligned blocks
of 128. Note that prices up to 128 ticks apart can still share a bucket
when they straddle a block boundary (bid 127 and 254 do, and so do bid
0xfff80 and 0x100000). For example, bid 100000 is key ``0x30d`` in bucket
``0x2b``.

Each bucket head points to a chain of rows linked through their next fields. A
new level is linked at the head of its chain in any free row. This holds all
256 levels whatever their prices. Open addressing with four probes per
level, by contrast, would be expected to drop its first level near 117 live
levels.


Dispatch
========

Dispatch carries out all map and level-structure work in one window, one
operation at a time. Notices from the engines (node free, map clear, level
empty) and from the own table (clear of a pending entry) go first, then the
next message. A message therefore always finds the map and the level chains
exactly as every earlier message left them, and no two updates can interleave.
Without the window, two adds of different IDs that share their least loaded
row with one way free would both read the row, both pick the same way, and
the second would overwrite the first, whose order could then never be
deleted.

The window never waits for an engine or the own table, because both can need
the window to take their notices before they move on. An engine takes its
next command only once it has handed over its notice and its own-table
event. The own table takes a new event or direct request only once its job
in progress has queued its map-clear notices, and that queue holds four.
Three holding registers keep the window free:

* Each engine hands its notice to a one-entry holding register between the
  engine and dispatch, and then takes its next command.
* A command that finds its engine's queue full goes to one command holding
  register, which pushes it as soon as the engine frees room.
* A direct answer to the own table goes to one answer holding register,
  which the own table takes between jobs.

While the command or answer register is full, messages wait outside the
window, and the window goes on taking notices. The hazard check below also
sees the held notice, and a level-empty notice counts the held command as a
user of its level.

A message also waits while any queued or running reduce, execute or delete,
or any pending map clear, has the same S[27:0]. This keeps an add followed at
once by a delete, a bind during an add, and a delete followed by an add of the
same ID in message order. An add also waits while a queued or running add has
the same S[27:0]. Two such adds can hit the same pending slot, and an unbind of
that slot then goes through the engine of the later one. The wait keeps the
unbind behind the earlier add, which may be the one that binds the slot.

For each kind of message, dispatch does the following:

* An add looks up its level by walking the bucket chain, picks the engine and
  a node from that engine's free bitmap (255 bits, node 0 never free), inserts
  the map entry, then commits the level row (a new level is linked at its
  chain head), the map writes and the bitmap, and queues the add. If the ID
  hits pending own slots, the add's claim gives each of them the add's
  engine, and the command is marked so that its event reaches the own table.
* A reduce, execute or delete looks up its level (a miss counts in
  ``NOT_FOUND``), takes as candidates the map hits whose engine is the level's
  engine (none counts in ``NOT_FOUND``), and queues the command. A command
  holds four candidates in way order. A removal or bind with more (up to
  eight, one a way) lends the rest through one overflow register in
  dispatch, which the engine reads once it has tried the first four and then
  releases. A removal or bind waits outside the window while the register is
  lent, or while the operation in the window has five or more map hits and
  may lend it. A wait inside the window would stop the notices, and the
  engine can need up to three of its notices taken before it releases the
  register (the running command's, the one queued ahead's and the lending
  command's own). A walk that
  ends with no candidate opens the window for the next removal, which can
  find its bucket empty in the same cycle, so dispatch passes on a count of up
  to two misses a cycle.
* A bind to a slot that is not free is answered directly with a rejected
  record, which can therefore overtake records of that slot still in the
  engines. Otherwise, if the ID hits live orders, the hits of the first hit's
  engine become candidates and the bind is queued to that engine. With no
  hit, a pending entry (engine 7) is inserted, or a rejected record is sent
  when there is no room.
* An unbind goes through the slot's engine queue when the slot has an engine
  (pending after an add claimed it, binding or bound), so that it stays in
  order with that slot's earlier commands. Otherwise the own table answers it
  directly and clears any pending entry. Dispatch frees the slot in the
  unbind's own window, so a later add of the same ID never binds it again.
  An unbind that goes through an engine queue leaves the slot in use until
  the own table has carried it out. A bind of that slot dispatched before
  then is rejected, so the late unbind can never free a slot that a newer
  bind has taken or lower the count of the newer order's level.

A level-empty notice frees the row only if no queued or running command names
the level and the row's root still reads zero. The row is unlinked from its
chain (a walk finds its predecessor) and returned to the free bitmap, and
``BOOK_INCOMPLETE`` is set if the row carried the mark. Because the engine
takes its next command while its notice is held, an add at the same level can
be running when dispatch takes the notice, or can already have finished.
Dispatch therefore registers the level as in use when it takes the notice, if
an entry of that engine's queue, the command being pushed or the engine's
running command (until that command has handed over a notice) names the
level. It also checks the root in the first row read of the unlink walk. Engine
writes to the row are done by then, since an engine that is still to write it
counts as running. A level kept this way is freed by the notice of the next
removal that empties it.

A freed row can be reused while a count change for its old level still waits
in the own table. The new-level commit therefore writes every field of the row
except the own count, which only the own table changes. The count is a running
sum per row. A decrease left over from the old level lands on the new level's
count, which is too high until then. The count never wraps, because a slot's
raise is queued before its decrease in the same queue. An engine may also
post its level-empty notice before the own table has taken that command's
event. The late event still meets only slots of the old level, because the own
table matches a slot by row and engine, and every later command of that engine
waits behind the one whose event is pending.

Every level-table access is one atomic transaction in ``qrt_level_table``. It
reads the row and, if any write-mask bit or an own-count change is given,
writes back ``(old & ~mask) | (new & mask)`` with the own count adjusted, and
returns the old row. Each writer merges only its own fields. The SRAM has no
write mask, so without this an engine that read a row, spent 40 cycles on a
delete and wrote root and tail back would erase an incomplete mark that
dispatch set in the meantime. Dispatch has the highest priority at the
arbiter, the engines share round robin, and the own table comes last.


Engines
=======

An engine takes its commands in order from a two-entry queue. At the start of
an add, reduce, execute or delete it reads the level row for root, tail and
own count.
Each level is an AVL tree whose in-order position is time priority, and every
node holds the order count and share total of its left subtree. Nodes never
move while their order lives. Rotations and removals only relink pointers, so
neither the map nor the own table ever needs a pointer update.

Every operation ends with a walk to the root, which gives the touched order's
rank. The walk starts with the node's own left-subtree figures, and at each
step up from a right child it adds the parent's left-subtree figures plus the
parent itself. An AVL tree of 255 nodes is at most 11 levels tall, so a walk
takes at most 10 steps.

* Add writes the new node (live, S[63:28], quantity, empty subtrees) as the
  right child of the tail, or as the root, rebalances with at most one
  rotation and walks up. Its rank is every order before it.
* Reduce and execute confirm the candidates in order (live, and S[63:28]
  equal). If none confirms, the command ends with a not-found pulse. If the
  amount is below the quantity, the engine writes the new quantity and walks
  up, lowering the share total of every ancestor that holds the node in its
  left subtree. Otherwise it removes the order as a delete does.
* Delete confirms, walks for the rank, then removes the node by splicing in
  its successor, updating counts, shares and balance on the way up with up to
  five rotations, and writes live = 0 into the freed node. It then notifies
  dispatch (node free, map clear, and level empty when the tree is empty,
  after the level write-back). A reduce, execute or delete that confirms no
  candidate at a level whose root is zero sends a level-empty notice alone,
  because dispatch may have kept the row for it.
* Bind confirms the candidates and walks to the root, whose parent field
  names the level, for the rank. It reports found or missed.
* Unbind does no SRAM work and is passed on in order.

After an operation that changed the root or the tail, the engine writes them
back by a read-modify-write masked to bits 45:30.

The walk is a loop through the node SRAM. Read data, pointer select and the
next address share one cycle, and the sums and compares go into registers off
that loop. The SRAM is single ported, so an engine does one read or one write
per cycle.

=======================  ======  ==================================================
Operation                Cycles  Steps
=======================  ======  ==================================================
Level row read or write  3       Through the level-table arbiter
Add at the tail          20      Read the tail, write the new node and the tail,
                                 rebalance up with at most one rotation
Delete                   50      Confirm, rank walk, successor descent, splice,
                                 walk up writing counts and balance, up to five
                                 rotations
Reduce, partial execute  22      Confirm, write the quantity, walk up writing
                                 share totals
Bind of a live order     12      Confirm, walk up summing
=======================  ======  ==================================================


Latency and throughput
======================

A record must leave at most 96 cycles after the message that caused it, with
one own order at the level and no other traffic. The worst case is a delete
ahead of the own order.

=========================================================  ======
Step                                                       Cycles
=========================================================  ======
Pin register, skid buffer, sequence number                 2
Scramble and hashes                                        2
Map read and first level row of the chain, in parallel     4
Dispatch decision and queue write                          2
Engine queue                                               1
Level row read by the engine                               3
Delete                                                     50
Own-table update                                           3
Rank output                                                2
Total                                                      69
=========================================================  ======

This leaves 27 of the 96 cycles. Each further row that dispatch must read in
the bucket chain adds 3 cycles, so the bound holds while the level is among
the first ten rows of its chain.
By the bucket property above, that is always the case when each side's live
levels lie within 512 consecutive ticks. Each further own order at the level
delays the last record by about 3 cycles.

The rate target is one message per 8 cycles with six engines, scaling with the
count, so engines times cycles per message stays within 48. On the sustained
workload (45% adds, 35% deletes, 15% executes and 5% reduces over about 1,000
live orders in 64 levels, deeper near the touch, with 16 own orders in 8
levels) an engine spends about 26 cycles on a message, including its level
reads and write-back. Levels go to the engine with the most free nodes, so the
busiest engine carries about 30% of the messages, which keeps it busy for
about 7.8 of every 8 cycles. With fewer than six engines the workload keeps
about 1,000 x N_ENGINES / 6 live orders. The case generator builds only the
six-engine book, so the rate at four and five engines has not been measured.

The dispatch window is the second limit. We estimate it at about 4 cycles for
a reduce, execute or delete, about 5 for an add at an existing level and 7 for
a new one, 3 more for a move, and 3 for each map clear after a removal. Over
the workload mix this is about 6 cycles per message, which fits the 8 cycles
of six engines but leaves only about one cycle at seven. The workload run of
the testbench measures both limits.

That run is the case ``workload``, which ``model/gen_cases.py`` builds from
fixed seeds. Each side has 32 levels from the touch outward, the bids from
one tick below it and the asks from the touch itself. The level d ticks out
(d = 0 at the best price) is aimed at round(8 + 30 exp(-d/8)) orders, which
gives 38 at the best level, 18 at the tenth and 9 at the last, 1,016 in all.
The fill adds every level up to its aim, the largest first, and binds the
own orders just before their adds, a third and two thirds of the way down
each of the four best levels of a side. The 12,000 messages that follow are
drawn as below.

* An add goes to one of the 64 levels, chosen with a weight of its shortfall
  from the aim plus 0.3, with a quantity uniform from 1 to 399. A level that
  emptied in the last 512 messages takes no add, and no level is opened while
  one opened in the last 2,000 messages holds less than half its aim.
* An execute takes the first order of the best level on a random side. It
  fills the order in 70% of cases or when one share is left, and otherwise
  takes a part drawn uniformly from 1 to one less than the quantity.
* A delete takes a random order of a level outside the 64 in 70% of cases
  while such a level exists.
* A reduce, and every other delete, takes a random order that is not the only
  order of one of the 64 levels. A reduce takes a part drawn as for an
  execute, and the whole quantity in 10% of cases or when one share is left.

The touch starts at 50,040 ticks and moves every 2,400 messages, by 4, 4, -3
and 6 ticks. The next deletes then take the own orders that are no longer on
the four best levels. Whenever one of those levels holds fewer than two own
orders, a fresh ID is bound to a free slot that has been idle for 1,500
messages, and the next add that may go to that level puts the order there.


Own-order updates
=================

The own table updates every bound own order at the touched level from its
stored rank. A message can only change what is ahead of an own order in three
ways, and the engine's event says which, with the touched order's rank before
the operation and the shares it took away. The touched order is ahead of an
own order exactly when its orders ahead are fewer than the own order's.

* An add at the tail changes nothing ahead of an existing order.
* A removal ahead of an own order lowers its orders ahead by one and its
  shares ahead by the removed quantity.
* A reduce or partial execute ahead of it lowers its shares ahead by the
  amount.

The touched own order, if any, gets its new quantity, or its final record
when it was removed. Each own order costs a read and a write of its row, about
3 cycles, and its record.

When dispatch commits an add whose ID hit pending slots, it claims each of
them for the add's engine, so that an unbind of one of them follows the add
through that engine's queue. Pending binds of aliases share their map ways,
so an add can hit several. When the add's event arrives, the own table reads
every pending slot that an add has claimed, one row a cycle like the bound
slots of the level. The slot whose stored S equals the add's whole ID becomes
bound with the add's rank, the add's records include it, and dispatch is
asked to clear its pending entry. The others stay pending and get no record.
For example, with slot 5 pending on X and slot 6 on Y, an alias of X, the add
of Y reads both rows and binds slot 6. Carrying the add's own hits through
the engine would cost a 64-bit field in every command register.

The add of an alias can make its claim just as the own table
binds a slot to the add of its ID, or after it has done so. The own table
therefore gives a slot the engine only if the slot is still pending and the
job in progress does not change it on the same edge. Every other claim lands
after the job's change of the same slot on the same edge.

The own count in the level row is raised when a slot becomes bound and lowered
when it leaves. The own table sends these changes through a four-entry queue
to the level-table arbiter, where it has the lowest priority, with one request
outstanding. A slot is read only when the record queue, this queue and the
map-clear queue all have room for what it may produce. When one is full the
job waits, and no new event is taken until it has finished. The engine
reads the count with root and tail, and when it is zero the level holds no
bound own order, so the engine sends no event for the message. The own table
then never sees the message, which saves its two cycles of job start and slot
search, and the engine goes idle without waiting for the own table. An add
that carries a pending slot always sends its event because it may bind that
slot, and binds, bind misses and unbinds always send theirs. Records are the
same as without the skip. A message whose count was wrongly read as zero
loses the records of its level's own orders.

The count lags the slot state. A bind raises it only after its job has been
through the own table and its request has been granted, and by then the engine
may have taken its next command at the same level and read the row. A zero
read in that window would drop the record of the order just bound. To avoid
this, the own table drives ``own_raise_pending`` to the engines from the first
cycle of a job that may raise a count (a found bind, or an add with a pending
slot) until its queue is empty and its last request has been answered. An
engine trusts a zero only when that signal is low in the cycle its row comes
back. The signal is shared by all levels, and a bind anywhere briefly turns
the skip off everywhere.

The engine leaves its finish state only on the edge where the own table takes
its event, and that edge starts the job, so the signal is already high in the
first cycle in which the engine can take its next command. While the event
waits because the own table serves another engine, the engine takes nothing.

A request is answered when the own table's response pulse arrives, which comes
through the same registered return path as an engine's row. For a raise
granted in cycle g, the row is written on the edge that ends g+1, the response
pulse is high in g+2, and the signal stays high through g+2. No request is
granted in g+1. An engine read granted in g-1 or earlier returns the old row
by g+1, while the signal is high, and one granted in g+2 or later reads the
raised count. A count that is too high
because a decrease is still queued only costs a pass through the own table.

For example, take a bid level with no own orders and a bind of one of its
orders to slot 3, followed at once by a delete of another order at that
level. The engine finishes the bind walk and hands its event over, then takes
the delete and reads the row while the raise is still in the own table. The
count reads zero, but ``own_raise_pending`` is high, so the delete's event is
sent and slot 3 gets its record.

An engine holds the event of an add, reduce, execute or delete until its row
has come back, since the decision needs the count. This can delay a record by
a few cycles when the level-table arbiter is busy. The engine cannot finish
such a command before the row is back in any case.


Clocks and resets
=================

``clk_core`` (1.111 ns) runs everything except the register port, which runs
on ``clk_reg`` (10 ns). The two are asynchronous. A register request and its
held data cross into ``clk_core`` through a toggle handshake on two-flop
synchronisers (``qrt_sync``), and the acknowledge and read data cross back the
same way. Crossing paths are bounded by a maximum delay of 1.0 ns.

Both resets, ``rst_core_n`` and ``rst_reg_n``, are synchronised in assertion
and in release by a two-flop synchroniser (``qrt_reset_sync``) in their own
domain. The synchroniser's output is the domain's reset, active high, and
every other flop resets synchronously from it, since the kit's scan flops have
no asynchronous reset. An asynchronous assertion that reached synchronously
reset flops and output ports directly could clear some bits of a record and
not others, or drop ``feed_ready`` at any point in the cycle. Synchronised,
the reset takes effect on one edge, and its paths are timed like any other.

* ``feed_ready``, ``own_ready`` and ``rank_valid`` are each a flop ANDed with
  the inverted core reset, so no transfer happens while the core is in reset.
* After the core reset releases, every SRAM row is written with zeros (256
  cycles, 64 for the own table), and ``feed_ready`` and ``own_ready`` stay low
  until the sweep ends and ``STATUS.READY`` is set.
* Each domain's reset is synchronised into the other.
* Every clock gate is held enabled while its domain is in reset. Otherwise
  the flops behind a closed gate would keep their power-up values, for
  example a false removal notice that frees the null node.

A core reset alone clears the book, the own slots, the counters,
``NODE_RESERVE``, ``BOOK_INCOMPLETE`` and the sequence number, and records not
yet sent are lost. A register request that the port has already taken is kept
and carried out once the core is out of reset, so a core reset never leaves
the port hanging. Every register access can be repeated without harm, because
reads have no side effects and writes only set a value or clear one.

A register reset alone makes the port drop its request (``reg_ack`` low) and
leaves the core, its book and its registers as they are. When both resets
are asserted, each does as above and the register port starts with no
request.

Minimum reset length
--------------------

Each reset must be held low for at least 50 ns with ``clk_core`` at 1.111 ns
or faster and ``clk_reg`` at 10 ns or faster. With slower clocks each reset is
held for four periods of its own clock and three of the other. The length must cover the
asynchronous edge waiting for a clock edge, the two synchroniser stages, one
more edge for the clock gates to open and the gated flops to clear, and the
crossing of the reset into the other domain, whose synchroniser must see the
pulse on two of its edges and then clear its own gated flops.

==========================================  ================  ================
Term                                        ``rst_core_n``    ``rst_reg_n``
==========================================  ================  ================
Edge alignment in its own domain            1 core cycle      1 reg cycle
Two synchroniser stages                     2 core cycles     2 reg cycles
Clock gates open, gated flops clear         1 core cycle      1 reg cycle
Seen by the other domain and cleared there  3 reg cycles      3 core cycles
Total                                       34.4 ns           43.3 ns
==========================================  ================  ================

We round the longer, 43.3 ns, up to 50 ns (five ``clk_reg`` periods) and use
it for both. In ``test_mode`` the synchroniser output is replaced by the
inverted port, so the scan tester drives the reset directly. Both resets stay
high (released) for the whole of a shift, and the shift-mode constraints hold
them there, because in ``test_mode`` a reset port reaches its domain's flops
and the other domain's reset-state synchroniser without a clocked stage.


Scan and clock gating
=====================

Every flop except the two stages of each reset synchroniser is a scan flop on
one of 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``). In the shift mode
both clocks run at 10 ns with ``scan_en`` and ``test_mode`` high. No chain
mixes clocks, so shift needs no lock-up latches. The small ``clk_reg`` domain
fills one chain and the ``clk_core`` flops are balanced over the other
fifteen.

The shift-mode constraints hold ``scan_en`` high at the scan flops' SE pins,
not at the port. The port also drives the test enable of every clock gate,
and OpenSTA passes no clock edge through a gate whose enable is a constant 1,
so holding the port would leave every flop behind a gate untimed in shift.

No chain ends on the first stage of a synchroniser. That flop would then also
drive the long net to ``scan_out``, and the extra load shortens the time it
has to settle from metastability.

Clock gates are explicit ``qrt_clock_gate`` instances of the kit's
``ICGx1_ASAP7_75t_R``: two per engine, one per dispatch queue and one for the
own mirror. An engine's main gate is enabled while the engine is busy or a
command waits. Its second gate clocks the command's scrambled ID, sequence
number and slot, and is enabled in the cycle a command is taken. The
sequence number and slot go only to the own-table event. The ID's high part
S[63:28] goes to the event too, is compared with the node word to confirm a
candidate, which chooses the node SRAM's next address, and is written into a
new node. Its low part S[27:0] goes to the event, the removal notice and
dispatch's hazard check. Placement puts most of these registers beside
dispatch and the own table, so with a gate of their own they no longer stretch
the engine's clock tree across the block (runs r24 and r26). The gates' test
enable is ``scan_en``, and their enable is forced high while the domain is
in reset. In ``test_mode`` the reset synchronisers are bypassed as described
above. The RTL ties ``scan_out`` to zero and leaves ``scan_in`` unread, and
the flow stitches the chains after the first global placement.

The chains are stitched by clock net. A hop between flops under two different
gates is a hold path across the skew between those gates, so each gate's flops
stay together on one chain where they fit (an engine's flops, for example),
and the ungated ``clk_core`` flops fill the rest of those chains and then the
remaining chains in slices by location. Within a group the flops are ordered
up and down narrow columns, so each group starts and ends on its south side.


Timing budgets at SS
====================

Setup uncertainty is 30 ps, the macro views are typical only and are derated
by 10%, and we assume about 25 ps of flop setup.

.. list-table::
   :header-rows: 1
   :widths: 32 15 53

   * - Path
     - Budget
     - Derivation
   * - SRAM loop, ``rd_out`` to ``addr_in``
     - 786 ps
     - 1111 less 30 uncertainty, 240 macro clock to output (218 plus 10%),
       and 55 macro setup
   * - SRAM to register
     - 816 ps
     - 1111 less 30, 240 and 25
   * - Register to SRAM inputs
     - about 900 ps
     - 1111 less 30, 55 and the 60 ps clock lead of the macro, less the
       flop's clock to output
   * - Feed input to first register
     - 334 ps
     - 35% of the period (389 ps) less 30 and 25
   * - Flop to ``feed_ready`` pin
     - 359 ps
     - 389 less 30, for clock to output, one AND gate and the wire
   * - Hold at SRAM inputs
     - 50 ps
     - Met at every corner by the clock lead

SRAM input hold would otherwise need several delay cells on each of about
1,460 SRAM input pins, which alone would use most of the hold-buffer limit of
8% of cell area. Instead, each SRAM clock pin is tapped about 60 ps ahead of
the flops that launch into it. The SRAM-to-register paths gain that time and
the loop, which starts and ends at the same macro clock, is unaffected.

The west input arrives with only 35% of the cycle left, so it goes into a
register with no logic in front, and ``feed_ready`` comes from a flop through
the single reset gate. LVT is the base flavour, and SLVT is used only where
repair needs it. SLVT must stay at or below 32% of cells, and the flow aims
below 30%.


Floorplan
=========

The outline is a 3:2 rectangle at 54% utilisation, fixed at RTL freeze from
the measured area. The plan's estimate was about 9,000 um2 of standard cells
(about 48,000 cells) and 13,494 um2 of macros, which gave about 250 x 167 um.
The frozen netlist is larger (see Status), and the outline is sized from it.

Utilisation is the area of the design's cells and macros over the core area,
at the floorplan, where the flops are already scan flops. Tap, fill and decap
cells are left out, because their number follows from the outline rather than
from the design (the taps add about 0.5 points). The flow's outline record,
the floorplan check in CI and the project's own utilisation check all use this
measure, and the target is 54% +/- 1.

===================  ==================  ======  ===========
Macro                Size (um)           Count   Area (um2)
===================  ==================  ======  ===========
``fakeram_256x128``  16.72 x 84          6       8,427
``fakeram_256x64``   16.72 x 42          5       3,511
``fakeram7_64x256``  33.25 x 46.8        1       1,556
===================  ==================  ======  ===========

At the plan's estimate the core area is 22,494 / 0.54 = 41,656 um2, about
250 x 167 um. All macro pins lie on the left edge, on M4, in the R0
orientation.

* The north band, 86 um tall (84 um of macro and the halo), holds the six
  node SRAMs as three facing pairs. The west macro of each pair is mirrored
  (MY) so that its pins face east, and the east macro stays R0 so that its
  pins face west. Each pair shares a channel of about 22 um, where the loop
  logic of its two engines sits along the pin edges. A pair is 55.4 um wide,
  which leaves about 84 um of the width for the west and east strips and the
  gaps between pairs.
* The south band, 47 um tall (the own table is 46.8 um), holds the four map
  banks as two facing pairs near the centre (MY and R0, like the node pairs).
  East of them the level table (MY) and the own table (R0) face each other
  across a channel that holds the level arbiter and the own-table datapath.
* The middle band takes the remaining 167 - 86 - 47 = 34 um, about 30 um of
  rows after the halos. Ingress sits at the west end, the hashes and dispatch
  in the centre above the map banks, the own mirror east of centre, and the
  rank output at the east end. The rest of each engine sits below its pair.
* The west strip holds the ingress pin registers and the east strip the own
  and rank pin registers. North has no pins.

Pins are 130 on the west edge (feed), 172 on the east (own events and rank
records) and 113 on the south (register port, resets, clocks and test).
Every macro's pin edge faces the logic it serves, so that each engine's loop
logic lies right at its ``rd_out`` and ``addr_in`` pins. Placement density is
capped in the macro channels and along every SRAM pin edge, so that the hold
cells of the B0 revision can land where they are needed.

No pin lies within the keep-out span of an SRAM whose keep-out reaches the
pin's edge. On the south edge the map banks, the level table and the own
table leave two stretches wide enough for buses (x 0 to 92.6 um and 224.5 to
250.8 um) and four gaps of 3.7 to 7.7 um between the SRAMs. Every south pin
except ``clk_core`` goes to the wide stretch nearest the logic it serves. The
register port, ``clk_reg``, the resets and ``test_mode`` therefore sit at the
west end below ``u_reg_if`` and ``u_regs``, and each scan pin goes to the
stretch nearest the flop at its end of the chain. The gaps are kept for the
SRAM pin logic and its wiring.

The ``clk_core`` tree is built from the pin, and the trunk from the pin to the
middle of the flops adds to the insertion delay of every flop. The pin must
therefore lie within 5 um of the point of the free south edge, gaps included,
nearest the centroid of the ``clk_core`` flops. The tolerance covers the
drift of the centroid between the placement without pins, where the position
is chosen, and the legal placement. With six engines that point is at
x 142.3 um, in the gap between the backs of the second and third map banks,
right below the dispatch logic.


Power grid
==========

The block has one supply pair, VDD and VSS. Rails run on M1 and M2 and straps
on M5 to M9. M5 straps run over every macro so that they reach its M4 power
pins. Signals route on M1 to M7, and M8 and M9 carry only power.

Static IR drop must stay within 3% of the supply on each rail, that is 19 mV
at 0.63 V. The analysis adds an estimated 2.0 mW for each 256x128 macro and
1.2 mW for each smaller one, 19.2 mW for the twelve. We budget about
1.2 W/mm2 over the block, about 50 mW in all, or 79 mA at 0.63 V. Each rail
is fed from a flip-chip bump array of 50 um pitch, modelled as source points
on the M9 straps under each bump (about fifteen per rail over 250 x 167 um),
never as an ideal supply on every strap. The macro figures are estimates, so
the IR result is an estimate too.


Revision B0
===========

B0 adopts the margins set after A0 silicon correlation on the NIC's other
blocks: a hold uncertainty of 10 ps at both corners, and a maximum transition
of 140 ps on data nets. Both are met by a timing ECO on the routed A0
database, under these rules:

* SRAMs, ports, clock tree and power grid stay frozen.
* At most 6% of the standard cells are added, resized or moved, about 2,900
  at the planned 48,000.
* Setup, the SLVT limit and the hold-buffer limit still hold.
* The result is equivalent to the frozen RTL.

An A0 closed exactly to 5 ps of hold and 200 ps of transition would need
about 1,300 hold fixes and several hundred resizes for B0, too close to the
cap. The A0 flow therefore repairs hold and transition with margins, and each
routed A0 run records a forecast of the B0 change count: the endpoints with
less than 10 ps of hold slack at SS or FF, plus the data nets above 140 ps.
The ECO is a script on the routed A0 database. The frozen RTL and scripts stay
as they are, so that make rebuilds the A0 database, and B0 has its own
sign-off configuration with the same limits, a frozen table and its own
targets.


Clock trees
===========

Each clock gets its own tree of ``BUFx12_ASAP7_75t_L`` buffers. Clock wires
route on M4 and above. The tree is built with the platform's clock wire
estimate (51 ohm/um), because the routed clock nets run about twice their
Steiner length, and a tree built for straight M5 wires put the engine clock
gates 160 ps apart once routed.

The ``clk_core`` tree is built in parts. Before the tree is built, the clock
inputs of the 19 clock gates are taken off the clock net. The tree builder
then makes one tree for the 7,132 ungated flops, one below each gate and one
for the 60 ``clk_reg`` flops, and places each gate beside the root buffer of
its own tree. Three buffers stand
in front of the ungated tree's root, because an engine gate's own tree takes
longer from the gate to its flops than the ungated tree takes below its root.
Each gate then takes its clock from a buffer placed at a net near the
ungated root, chosen so that the mean arrival at the gate's flops equals the
ungated mean at SS. A second buffer halfway along the wire to the gate gives
a step between two tree levels. Left on the clock net, the gates would be put
on a shallow tree of their own, and the builder would add delay buffers to
match. That balance set chains of buffers against long wires, so it held
only for the wire estimate, and once routed the group means spread over
66 ps (run r12).

The SRAM clock pins are taken off the clock net before the tree is built as
well, because the tree builder would otherwise give the macros a tree of
their own. Once the gates are tapped, each SRAM clock pin is driven by its
own buffer placed beside the pin, fed from the ``clk_core`` tree net that
brings the pin 60 ps ahead of the mean flop arrival at SS. A tap wired
straight from a distant leaf net to the 25 fF macro pin arrived over 100 ps
late, which is why the pin has its own buffer.

Both kinds of tap are chosen twice. The first choice is made on the placement
estimate, which makes a clock wire of 100 to 140 um 20 to 45 ps slower than it
routes, so engine gates balanced on it came out early once routed (run r15).
The block is then routed globally, and every tap is chosen again on the
global-route parasitics, with only the tap nets routed again in each round.
Before that, flop clock pins over 50 ps at SS on the global route get a relay
buffer of their driver's type halfway along their leaf, in up to two rounds,
with pins more than 40 um apart in separate groups. The sign-off holds flop
clock pins to 60 ps at TT, and the command registers that sit beside
dispatch, far from their gate, end long leaf wires.
The SDC is then read again, so that port budgets count from the built tree,
and setup and hold are repaired on the same global route.

The timing ECO on the routed database makes five kinds of clock change, all
with buffers of the tree's type or by moving a flop's clock pin within its
own tree. Clock pins over the slew limit on one net,
and flop clock pins over 60 ps at SS, share a buffer halfway along their wire,
one for each group of pins within 40 um.
The sign-off holds flop clock pins to 60 ps at TT, which these leaves reach at
about 64 ps at SS. A gate whose flops arrive more than
20 ps ahead of the ungated mean gets a buffer in front of its clock pin. A
flop that misses setup by more than 20 ps gets one or more buffers in front of
its own clock pin, as far as its output paths and its input hold allow, and
never later than the latest ``clk_core`` flop. On run r28 this delayed
``u_dispatch.held_write``, the capture of the bucket-head write decision, by
49.4 ps. In the ECO's third round, which runs only where the second round's
route still misses, an SRAM whose inputs miss setup by more than 20 ps gets a
buffer in front of its clock pin in the same way, as long as its lead stays
at least 35 ps, its outputs keep their setup margin and its inputs their hold
margin. On run r31 this delayed the level table's SRAM clock by 23.1 ps; the
SRAM's address inputs end the engines' level-request arbitration.
A fourth round runs only where the third round's route still misses. In it,
a flop that launches a miss takes its clock from the input of its leaf
buffer, one level up the tree behind the same gate, while its input keeps the
setup margin, its outputs the hold margin, its clock pin 60 ps of slew at SS
and its arrival stays within the earliest ``clk_core`` flop. Capture flops
that miss by more than 5 ps get a later clock there as above. On run r32
this took engine 4's level-request flop 44.1 ps earlier, since it launched
every miss at the level table from a clock 59 ps after the mean flop.

The project's own clock check holds the tree to these figures, measured on the
routed database with extracted parasitics, one corner at a time.

=====================================  =============================
Figure                                 Limit
=====================================  =============================
Skew over the flops of one clock       at most 80 ps, SS and FF
Insertion delay at the flops           at most 450 ps at SS
SRAM clock lead over the mean flop     30 to 100 ps at SS
=====================================  =============================


Status
======

The RTL was frozen on 23 December 2026. Later changes need a reason from a
report, a review or a failing test. The RTL was changed after freeze in runs
r14, r26, r27 and r29, and the records of those runs give each change with its
reason.

The outline was computed from the frozen netlist. Synthesis gives
14,321 um2 of cells, scan flops add 1,190 um2 and the twelve macros take
13,494 um2, 29,005 um2 in all. At 54% the core needs 53,714 um2, and the 3:2
die that holds it, with a 2.16 um margin and snapped to 3.24 um so that the
height falls on the row and track grid, is 288.36 x 192.24 um (55,434 um2).
The core is 284.04 x 187.92 um, filled to 54.3% at the floorplan. The flow
fixes these values (``OUTLINE_WIDTH`` and ``OUTLINE_HEIGHT``). The present
RTL fills the floorplan to 54.8% (run r29).

The size was planned at about 48,000 cells with six engines, from the
plan's estimate of 9,000 um2 of standard cells. The frozen netlist has
114,617 cells after synthesis and 103,110 without buffers and ties (sign-off
``size`` on run r12's netlist). The dispatch queues, the free-node bitmaps
and the own table are the units furthest over the plan. Four engines, at the
specification's estimate of about 86,000 cells, would still be far over the
first plan and would drop four of the twelve SRAMs, so the engine count
stays at six. The specification's planned
size was corrected to 137,000 cells after this measurement, and the bar is
1.5 times that. The outline, fixed at freeze from the measured area, is a
goal of the sign-off configuration (``die_area_um2`` between 55,400 and
55,470 um2).
