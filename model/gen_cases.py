#!/usr/bin/env python3
"""Writes the testbench case files with the records that the reference model expects."""

import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from avl_tree import AvlTree, balance, deepest, tall_tree_recipe, worst_removal  # noqa: E402
from qrt_model import (  # noqa: E402
    ADD, BIND, CANCELLED, DELETE, EXECUTE, FILLED, INCOMPLETE, LIVE, PENDING, REDUCE, REJECTED,
    UNBIND, UNBOUND, BOUND, FREE, QrtModel, REG_CONTROL, REG_ENGINE_FREE, REG_FEED_COUNT, REG_ID,
    REG_LEVEL_DROPS, REG_LIVE_LEVELS, REG_MAP_DROPS, REG_NODE_DROPS, REG_NODE_RESERVE,
    REG_NOT_FOUND, REG_OWN_COUNT, REG_RECORD_COUNT, REG_STATUS, decode_record, feed_word,
    level_bucket, map_fold, map_rows, map_tag, own_word, scramble, unscramble)

RUNS = ("basic", "capacity", "alias", "hazards", "own_count", "backpressure", "resets",
        "latency", "workload", "registers", "random")

ALL_REGISTERS = (REG_ID, REG_STATUS, REG_CONTROL, REG_NODE_RESERVE, REG_FEED_COUNT,
                 REG_OWN_COUNT, REG_RECORD_COUNT, REG_MAP_DROPS, REG_NODE_DROPS,
                 REG_LEVEL_DROPS, REG_NOT_FOUND, REG_LIVE_LEVELS)
COUNTER_REGISTERS = (REG_FEED_COUNT, REG_OWN_COUNT, REG_RECORD_COUNT, REG_MAP_DROPS,
                     REG_NODE_DROPS, REG_LEVEL_DROPS, REG_NOT_FOUND, REG_LIVE_LEVELS)

BID = 0
ASK = 1


class Case:
    """One case file, written command by command against the model.

    In strict mode a D goes in front of every command whose outcome could depend on work that
    is still in flight inside the block (removals not yet carried out, slot states not yet
    settled), so the model's one-message-at-a-time view holds.
    """

    def __init__(self, name, engines, strict=True):
        self.name = name
        self.model = QrtModel(engines)
        self.strict = strict
        self.lines = []
        self.auto_drains = 0
        self.record_less = []
        self._settle()
        self.settled = True

    def _settle(self):
        self.freed_nodes = [0] * 8
        self.freed_rows = 0
        self.emptied = set()
        self.cleared = {}
        self.busy_slots = set()
        self.binds_in_flight = False

    # Plain lines

    def comment(self, text):
        for line in text.split("\n"):
            self.lines.append("# " + line if line else "#")

    def idle(self, cycles):
        self.lines.append("I %d" % cycles)
        self.settled = False

    def hold_ranks(self, cycles):
        """rank_ready low for this many cycles, while the lines after it go on."""
        self.lines.append("H %d" % cycles)
        self.settled = False

    def drain(self):
        if self.settled:
            return

        # D only watches records, so record-less messages get time to finish first
        quiet = sum(self.record_less[-8:])
        if quiet:
            self.idle(40 * min(quiet, 8))
        self.lines.append("D")
        self.record_less = []
        self._settle()
        self.settled = True

    def reset(self, which, nanoseconds):
        self.lines.append("Z %s %d" % (which, nanoseconds))
        if which in ("core", "both"):
            self.model.reset()
            self.record_less = []
            self._settle()
            self.settled = True

    def read(self, address, drain=True):
        if drain:
            self.drain()
        self.lines.append("R %02x %08x" % (address, self.model.read(address)))

    def write(self, address, data, drain=True):
        if drain:
            self.drain()
        self.model.write(address, data)
        self.lines.append("W %02x %08x" % (address, data))

    def read_counters(self):
        for address in COUNTER_REGISTERS + (REG_STATUS,):
            self.read(address)

    def read_engines(self):
        for engine in range(8):
            self.read(REG_ENGINE_FREE + engine)

    # In-flight hazards

    def _map_unsettled(self, scr):
        own = scr & 0xFFFFFFF
        rows = map_rows(scr)
        for bank in range(4):
            others = self.cleared.get((bank, rows[bank]), set()) - {own}
            if others:
                return True
        if self.model.map.free_ways(scr) == 0:
            return any(values - {own} for values in self.cleared.values())
        return False

    def _engine_choice_settled(self):
        model = self.model
        chosen = model.choose_engine()
        if chosen is None:
            return True
        lowest = model.free_count(chosen) - self.freed_nodes[chosen]
        if lowest <= model.node_reserve:
            return False
        for engine in range(model.engines):
            if engine < chosen and lowest <= model.free_count(engine):
                return False
            if engine > chosen and lowest < model.free_count(engine):
                return False
        return True

    def _add_unsettled(self, order_id, side, price):
        model = self.model
        if (side, price) in self.emptied:
            return True
        if self._map_unsettled(scramble(order_id)):
            return True
        level = model.level(side, price)
        if level is None:
            if model.free_rows and len(model.free_rows) <= self.freed_rows:
                return True
            if not self._engine_choice_settled():
                return True
        else:
            free = model.free_count(level.engine)
            if free and free <= self.freed_nodes[level.engine]:
                return True
        if self.binds_in_flight and model.predict_add(order_id, side, price):
            return True
        return False

    def _note(self, records):
        effects = self.model.last
        if effects.freed_engine is not None:
            self.freed_nodes[effects.freed_engine] += 1
        if effects.emptied_level is not None:
            self.emptied.add(effects.emptied_level)
            self.freed_rows += 1
        for bank, row, low in effects.cleared_rows:
            self.cleared.setdefault((bank, row), set()).add(low)
        self.busy_slots |= effects.touched_slots
        self.record_less.append(0 if records else 1)

    # Feed and own ports

    def feed(self, order_id, side, price, qty, kind):
        if self.strict and kind == ADD and self._add_unsettled(order_id, side, price):
            self.auto_drains += 1
            self.drain()
        word = feed_word(order_id, price, qty, side, kind)
        records = self.model.feed(word)
        self.lines.append("F %032x" % word)
        self.settled = False
        self.lines.extend("E %024x" % record for record in records)
        self._note(records)

        # The block flag of a freed marked level is set late
        if self.strict and self.model.last.marked_freed:
            self.drain()
        return records

    def add(self, order_id, side, price, qty):
        return self.feed(order_id, side, price, qty, ADD)

    def reduce(self, order_id, qty):
        order = self.model.orders[order_id]
        return self.feed(order_id, order.level.side, order.level.price, qty, REDUCE)

    def execute(self, order_id, qty=None):
        order = self.model.orders[order_id]
        amount = order.qty if qty is None else qty
        return self.feed(order_id, order.level.side, order.level.price, amount, EXECUTE)

    def delete(self, order_id):
        order = self.model.orders[order_id]
        return self.feed(order_id, order.level.side, order.level.price, 0, DELETE)

    def own(self, operation, slot, order_id=0):
        if self.strict and operation == BIND:
            if slot in self.busy_slots or self._map_unsettled(scramble(order_id)):
                self.auto_drains += 1
                self.drain()
        word = own_word(operation, slot, order_id)
        records = self.model.own(word)
        self.lines.append("O %018x" % word)
        self.settled = False
        self.lines.extend("E %024x" % record for record in records)
        self._note(records)
        if operation == BIND and records and (records[0] >> 87) & 7 in (LIVE, INCOMPLETE):
            self.binds_in_flight = True
        return records

    def bind(self, slot, order_id):
        return self.own(BIND, slot, order_id)

    def unbind(self, slot):
        return self.own(UNBIND, slot)

    # Output

    def counts(self):
        counts = {}
        for line in self.lines:
            if line.startswith("#"):
                continue
            counts[line[0]] = counts.get(line[0], 0) + 1
        return counts

    def cycles(self):
        """Rough simulation length in clk_core cycles, for the size budget."""
        total = 0
        for line in self.lines:
            kind = line[0]
            if kind in "FO":
                total += 10
            elif kind == "D":
                total += 150
            elif kind in "RW":
                total += 110
            elif kind == "I":
                total += int(line.split()[1])
            elif kind == "Z":
                total += 400
        return total

    def save(self, folder):
        model = self.model
        assert model.ambiguous_binds == 0, self.name
        self.drain()
        path = os.path.join(folder, self.name + ".txt")
        with open(path, "w") as handle:
            handle.write("# Queue-position tracker case %s, N_ENGINES = %d\n"
                         % (self.name, model.engines))
            handle.write("\n".join(self.lines))
            handle.write("\n")
        return path


class Ids:
    """Order IDs from a fixed seed, plus IDs built from chosen scrambled values."""

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.used = set()

    def fresh(self):
        while True:
            value = self.rng.getrandbits(64)
            if value not in self.used:
                self.used.add(value)
                return value

    def settled(self, case, side, price):
        """A fresh ID whose add needs no drain, if one of a few tries gives it."""
        for _ in range(16):
            value = self.fresh()
            if not case._add_unsettled(value, side, price):
                return value
        return value

    def from_scr(self, scr):
        value = unscramble(scr)
        self.used.add(value)
        return value

    def sharing_bank0(self, rows):
        """An ID whose bank 0 row is rows[0] and whose other three rows differ from rows."""
        while True:
            scr = self.rng.getrandbits(64) & ~0xFF
            own_rows = map_rows(scr)
            scr |= own_rows[0] ^ rows[0]
            own_rows = map_rows(scr)
            if own_rows[0] == rows[0] and all(own_rows[bank] != rows[bank] for bank in (1, 2, 3)):
                return self.from_scr(scr)

    def group_member(self, low, fold):
        """An ID whose four map rows are those of every ID with this S[7:0] and fold."""
        high = self.rng.getrandbits(12)
        tag_middle = high & 0xFF
        tag_top = high >> 8
        tag = (tag_top << 16) | (tag_middle << 8) | (fold ^ tag_middle ^ tag_top)
        assert map_fold(tag) == fold
        scr = (self.rng.getrandbits(36) << 28) | (tag << 8) | low
        return self.from_scr(scr)


# Basic

def case_basic(engines):
    case = Case("basic", engines)
    ids = Ids(101)
    a = [ids.fresh() for _ in range(8)]
    b = [ids.fresh() for _ in range(8)]

    case.comment("Own order bound before its add, then orders added ahead of and behind it")
    case.bind(0, a[1])
    case.add(a[0], BID, 1000, 100)
    case.add(a[1], BID, 1000, 50)
    case.add(a[2], BID, 1000, 70)
    case.bind(1, a[2])
    case.add(a[3], BID, 1000, 30)

    case.comment("Other levels on both sides, no own orders there")
    case.add(b[0], ASK, 1010, 200)
    case.add(b[1], ASK, 1011, 10)
    case.add(a[4], BID, 999, 40)

    case.comment("Reduce ahead of both own orders, of an own order, and behind them")
    case.reduce(a[0], 30)
    case.reduce(a[2], 20)
    case.reduce(a[3], 5)

    case.comment("Partial execute ahead, then execute of the exact remainder (filled)")
    case.execute(a[0], 10)
    case.execute(a[0], 60)

    case.comment("Delete behind the own orders")
    case.delete(a[3])

    case.comment("Own order filled by an execute larger than its quantity")
    case.execute(a[1], 1000)

    case.comment("Own order cancelled by a reduce to zero")
    case.reduce(a[2], 50)

    case.comment("Ask side: bind live orders, delete ahead, delete an own order (cancelled)")
    case.add(b[2], ASK, 1010, 300)
    case.add(b[3], ASK, 1010, 400)
    case.bind(2, b[3])
    case.bind(3, b[2])
    case.delete(b[0])
    case.delete(b[2])
    case.add(b[4], ASK, 1010, 25)

    case.comment("Zero quantities: add of 0 shares, reduce by 0, execute by 0")
    case.add(b[5], ASK, 1010, 0)
    case.bind(4, b[5])
    case.reduce(b[4], 0)
    case.execute(b[3], 0)
    case.reduce(b[5], 0)

    case.comment("Not found: each removal type for an unknown ID at a live level and at a missing level")
    unknown = ids.fresh()
    case.feed(unknown, ASK, 1010, 5, REDUCE)
    case.feed(unknown, ASK, 1010, 5, EXECUTE)
    case.feed(unknown, ASK, 1010, 0, DELETE)
    case.feed(unknown, BID, 1234, 5, REDUCE)
    case.feed(unknown, BID, 1234, 5, EXECUTE)
    case.feed(unknown, BID, 1234, 0, DELETE)

    case.comment("Removal of an order that has already gone")
    case.feed(a[3], BID, 1000, 0, DELETE)

    case.comment("Bind after the fill stays pending, other adds at the level do not bind it")
    c = [ids.fresh() for _ in range(4)]
    case.add(c[0], BID, 995, 80)
    case.add(c[1], BID, 995, 90)
    case.bind(5, c[1])
    case.execute(c[0])
    case.drain()
    case.bind(6, c[0])
    case.add(c[2], BID, 995, 60)
    case.reduce(c[1], 10)
    case.read(REG_STATUS)
    case.unbind(6)

    case.comment("Pending bind is taken by a later add of the same ID")
    case.feed(c[3], BID, 995, 0, DELETE)
    case.bind(7, c[3])
    case.add(c[3], BID, 995, 45)
    case.execute(c[1], 5)

    case.comment("Bind to a slot that is bound, and to one that is pending: rejected")
    pending_id = ids.fresh()
    case.bind(8, pending_id)
    case.bind(7, c[2])
    case.bind(8, c[2])

    case.comment("Reserved own operations are accepted without effect and take a sequence number")
    case.own(2, 9, c[2])
    case.own(3, 7, c[2])
    case.execute(c[2], 1)

    case.comment("Unbind of a free, a pending and a bound slot")
    case.unbind(10)
    case.unbind(8)
    case.unbind(7)
    case.execute(c[3], 5)

    case.comment("Two slots on one order, then it is filled")
    case.bind(11, c[2])
    case.bind(12, c[2])
    case.add(ids.fresh(), BID, 995, 15)
    case.execute(c[2])

    case.comment("Bind of a live order at a level with other own orders: only that slot gets a record")
    d = [ids.fresh() for _ in range(5)]
    for index, order_id in enumerate(d):
        case.add(order_id, ASK, 1015 + (index % 2), 10 * (index + 1))
    case.bind(13, d[0])
    case.bind(14, d[4])
    case.bind(15, d[2])
    case.delete(d[2])
    case.execute(d[0], 3)

    case.comment("Full prices and quantities")
    e = [ids.fresh() for _ in range(4)]
    case.add(e[0], BID, 0, 0xFFFFFF)
    case.add(e[1], BID, 0, 0xFFFFFF)
    case.bind(16, e[1])
    case.add(e[2], ASK, 0xFFFFFFFF, 1)
    case.bind(17, e[2])
    case.add(e[3], ASK, 0xFFFFFFFF, 0xFFFFFF)
    case.reduce(e[0], 0xFFFFFE)
    case.execute(e[2], 0xFFFFFF)

    case.comment("Counters and levels")
    case.read_counters()
    case.read_engines()
    engine_tree_shapes(case, ids)
    return case


# Appends of keys 0 to 33, then these deletes (d) and appends (a). The last delete rotates twice
# at key 33, and key 31, the 32nd order and so node 32 of a fresh engine, changes parent.
SPLIT_RECIPE = "d28 a34 d27 d13 a35 a36 d20 d19 d0 d15 d32 d23 d24 a37 d22 d2 d34"
SPLIT_KEY = 31


class SplitTree(AvlTree):
    """AVL tree that notes the node whose parent a double rotation changes on the outer side."""

    def __init__(self):
        super().__init__()
        self.splits = []

    def _rebalance(self, node):
        if balance(node) < -1 and balance(node.right) > 0 and node.right.left.left is not None:
            self.splits.append(node.right.left.left.key)
        if balance(node) > 1 and balance(node.left) < 0 and node.left.right.right is not None:
            self.splits.append(node.left.right.right.key)
        return super()._rebalance(node)


def engine_tree_shapes(case, ids):
    """The same tree shapes in every engine, each checked by binds that walk to the root."""
    model = case.model
    engines = model.engines
    case.reset("core", 50)

    tree = SplitTree()
    for key in range(34):
        tree.append(key)
    for step in SPLIT_RECIPE.split():
        if step[0] == "a":
            tree.append(int(step[1:]))
        else:
            tree.splits = []
            tree.remove(int(step[1:]))
    assert tree.splits == [SPLIT_KEY]

    case.comment("One level per engine, each built by the same appends and deletes. The last\n"
                 "delete rotates twice, and the parent of node 32 moves to the outer node")
    orders = [[ids.fresh() for _ in range(38)] for _ in range(engines)]
    for engine in range(engines):
        case.add(orders[engine][0], ASK, 6000 + engine, 100)
        assert model.orders[orders[engine][0]].engine == engine
    for engine in range(engines):
        for key in range(1, 34):
            case.add(orders[engine][key], ASK, 6000 + engine, 100 + key)
        assert model.orders[orders[engine][SPLIT_KEY]].node == 32
        for step in SPLIT_RECIPE.split():
            order_id = orders[engine][int(step[1:])]
            if step[0] == "a":
                case.add(order_id, ASK, 6000 + engine, 100 + int(step[1:]))
            else:
                case.delete(order_id)

    case.comment("Bind and unbind every order of each level: each bind walks from its node to the root")
    for engine in range(engines):
        for order in list(model.level(ASK, 6000 + engine).orders):
            case.bind(engine, order.id)
            case.unbind(engine)

    case.comment("Tail removal in every engine, where the tail's parent holds the same S[63:28].\n"
                 "The engine must take the parent from the removed node, not from a later read")
    high = ids.rng.getrandbits(36) << 28
    for engine in range(engines):
        first = ids.from_scr(high | ids.rng.getrandbits(28))
        second = ids.from_scr(high | ids.rng.getrandbits(28))
        after = ids.fresh()
        case.add(first, BID, 6100 + engine, 10 + engine)
        assert model.orders[first].engine == engine
        case.add(second, BID, 6100 + engine, 20)
        case.bind(10 + engine, after)
        case.delete(second)
        case.add(after, BID, 6100 + engine, 30)
        case.add(ids.fresh(), BID, 6100 + engine, 40)
        case.delete(first)
    case.read_counters()

# Capacity

def case_capacity(engines):
    case = Case("capacity", engines)
    ids = Ids(202)
    model = case.model

    case.comment("Level A takes 254 nodes of engine 0, own order at its head")
    level_a = [ids.fresh() for _ in range(254)]
    for index, order_id in enumerate(level_a):
        case.add(order_id, BID, 3000, 10 + index % 7)
    case.bind(0, level_a[0])
    case.read(REG_ENGINE_FREE)

    case.comment("Engine write-back against a new mark: add takes the last node, the add right\n"
                 "after it is dropped and marks level A while the engine writes the level back")
    last = [ids.fresh() for _ in range(2)]
    case.add(last[0], BID, 3000, 11)
    case.add(last[1], BID, 3000, 12)
    case.drain()
    case.reduce(level_a[0], 1)
    case.read(REG_NODE_DROPS)
    case.read(REG_ENGINE_FREE)

    case.comment("Takeover after dropped adds: an own order joins the marked level")
    case.delete(level_a[5])
    case.drain()
    takeover = ids.fresh()
    case.bind(1, takeover)
    case.add(takeover, BID, 3000, 40)
    case.execute(level_a[1], 2)

    case.comment("Engine 0 full: a new level goes to engine 1")
    other = ids.fresh()
    case.add(other, ASK, 3100, 5)
    case.bind(2, other)
    case.read_engines()

    case.comment("Marked level freed: BOOK_INCOMPLETE is set and every live record says incomplete")
    case.unbind(0)
    case.unbind(1)
    for order_id in list(order.id for order in model.level(BID, 3000).orders):
        case.delete(order_id)
    case.read(REG_STATUS)
    case.read(REG_LIVE_LEVELS)
    case.add(ids.fresh(), ASK, 3100, 6)
    case.reduce(other, 1)

    case.comment("CONTROL bit 0 clears BOOK_INCOMPLETE")
    case.write(REG_CONTROL, 1)
    case.read(REG_STATUS)
    case.reduce(other, 1)

    case.comment("NODE_RESERVE: a new level needs more free nodes than the reserve")
    case.write(REG_NODE_RESERVE, 250)
    reserve_levels = []
    while True:
        price = 3200 + len(reserve_levels)
        order_id = ids.fresh()
        dropped = model.predict_add(order_id, ASK, price)
        case.add(order_id, ASK, price, 7)
        if dropped:
            break
        reserve_levels.append(price)
        while model.free_count(model.level(ASK, price).engine) > 250:
            case.add(ids.fresh(), ASK, price, 8)
    case.read(REG_NODE_DROPS)
    case.read(REG_STATUS)
    case.read_engines()

    case.comment("Existing levels still take adds at or below the reserve")
    case.add(ids.fresh(), ASK, reserve_levels[0], 9)
    case.reduce(other, 1)

    case.comment("Reserve 255 refuses every new level, reserve 0 allows it again")
    case.write(REG_NODE_RESERVE, 255)
    case.add(ids.fresh(), BID, 3300, 9)
    case.write(REG_NODE_RESERVE, 0)
    case.add(ids.fresh(), BID, 3300, 9)
    case.read(REG_NODE_DROPS)
    case.write(REG_CONTROL, 1)
    case.read(REG_STATUS)

    case.comment("Full level table: bids share one bucket, asks are 128 ticks apart, then one more")
    own_level = ids.fresh()
    bid_prices = [(column << 7) | (column ^ 0x15) for column in range(1, 128)]
    assert len({level_bucket(BID, price) for price in bid_prices}) == 1
    ask_prices = [0x40000 + 128 * step for step in range(128)]
    assert len({level_bucket(ASK, price) for price in ask_prices}) == 128
    case.add(own_level, BID, bid_prices[0], 10)
    case.bind(3, own_level)
    wanted = [(BID, price) for price in bid_prices] + [(ASK, price) for price in ask_prices]
    created = []
    for side, price in wanted:
        if len(model.levels) == 256:
            break
        if model.level(side, price) is None:
            order_id = ids.fresh()
            case.add(order_id, side, price, 3)
            created.append(order_id)
    case.read(REG_LIVE_LEVELS)
    case.add(ids.fresh(), ASK, 0x50000, 3)
    case.read(REG_LEVEL_DROPS)
    case.read(REG_STATUS)
    case.add(ids.fresh(), BID, bid_prices[0], 4)

    case.comment("A freed row takes the next new level, after the drain")
    case.delete(created[-1])
    case.add(ids.fresh(), ASK, 0x50000, 3)
    case.read(REG_LIVE_LEVELS)
    case.write(REG_CONTROL, 1)
    case.add(ids.fresh(), BID, bid_prices[0], 4)
    case.read_counters()
    case.read_engines()
    bucket_chain_and_busy_marks(case, ids)
    return case


def bucket_chain_and_busy_marks(case, ids):
    """Node drops among engine write-backs, and freeing the head of a three-row bucket chain."""
    model = case.model
    case.reset("core", 50)
    case.comment("Engine 0 full at level X. Adds at X are dropped and mark X while engines 1 to 5\n"
                 "write back the tails of their own adds through the same port. The add and the\n"
                 "drop are 0 to 23 cycles apart, so that the two meet in every phase")
    full = [ids.fresh() for _ in range(model.free_count(0))]
    for order_id in full:
        case.add(order_id, ASK, 7000, 5)
    assert model.free_count(0) == 0
    for engine in range(1, model.engines):
        order_id = ids.fresh()
        case.add(order_id, ASK, 7000 + engine, 5)
        assert model.orders[order_id].engine == engine
        case.bind(engine, order_id)
    case.bind(0, full[0])
    case.drain()
    for step in range(24):
        case.add(ids.fresh(), ASK, 7001 + step % (model.engines - 1), 7)
        case.idle(step)
        case.add(ids.fresh(), ASK, 7000, 6)
        assert model.last.drop == "node"
        case.idle(24)
    case.read(REG_NODE_DROPS)
    case.execute(full[0], 1)

    case.comment("Bids A, B and C share bucket 0x15 and are chained C, B, A. Freeing C walks to\n"
                 "the end of the chain for its bucket, then a new level D goes in front of B")
    prices = [(column << 7) | (column ^ 0x15) for column in range(1, 5)]
    assert len({level_bucket(BID, price) for price in prices}) == 1
    first = [ids.fresh() for _ in prices]
    for order_id, price in zip(first[:3], prices[:3]):
        case.add(order_id, BID, price, 10)
    case.bind(10, first[0])
    case.delete(first[2])
    case.read(REG_LIVE_LEVELS)
    case.add(first[3], BID, prices[3], 10)
    case.bind(11, first[3])
    case.delete(first[1])
    case.add(ids.fresh(), BID, prices[0], 20)
    case.add(ids.fresh(), BID, prices[2], 20)
    case.add(ids.fresh(), BID, prices[3], 20)
    case.execute(first[0], 1)
    case.read(REG_LIVE_LEVELS)
    case.read_counters()


# Alias

def case_alias(engines):
    case = Case("alias", engines)
    ids = Ids(303)
    model = case.model

    case.comment("Two live orders whose scrambled IDs differ only in S bit 28, at one level")
    base = ids.rng.getrandbits(64) & ~(1 << 28)
    twin = [ids.from_scr(base), ids.from_scr(base | (1 << 28))]
    watch = ids.fresh()
    case.add(twin[0], BID, 4000, 100)
    case.add(twin[1], BID, 4000, 200)
    case.add(watch, BID, 4000, 5)
    case.bind(0, watch)
    case.bind(1, twin[1])
    case.bind(2, twin[0])
    case.execute(twin[1], 50)
    case.execute(twin[0], 30)
    case.reduce(twin[1], 10)
    case.delete(twin[0])

    case.comment("Bind of the gone twin while the other is live: not found")
    case.bind(3, twin[0])
    case.add(ids.fresh(), BID, 4000, 1)

    case.comment("Removals of the gone twin find the live one in the map and must not touch it")
    case.feed(twin[0], BID, 4000, 1, REDUCE)
    case.feed(twin[0], BID, 4000, 1, EXECUTE)
    case.feed(twin[0], BID, 4000, 0, DELETE)
    case.execute(twin[1])

    case.comment("Twins at two levels in different engines")
    base = ids.rng.getrandbits(64) & ~(1 << 28)
    pair = [ids.from_scr(base), ids.from_scr(base | (1 << 28))]
    case.add(pair[0], ASK, 4100, 70)
    case.add(pair[1], ASK, 4101, 80)
    assert model.orders[pair[0]].engine != model.orders[pair[1]].engine
    watch_a = ids.fresh()
    watch_b = ids.fresh()
    case.add(watch_a, ASK, 4100, 1)
    case.add(watch_b, ASK, 4101, 1)
    case.bind(4, watch_a)
    case.bind(5, watch_b)
    case.execute(pair[1], 5)
    case.delete(pair[0])
    case.execute(pair[1])

    case.comment("Map rows filled by IDs with one S[7:0] and one fold, so they share all four rows.\n"
                 "The first entry (bank 0 way 0) is an ID with other rows in banks 1 to 3,\n"
                 "the ninth add moves it to bank 1 and the tenth finds no room")
    low = ids.rng.getrandbits(8)
    group = [ids.group_member(low, 0x3C) for _ in range(9)]
    rows = map_rows(scramble(group[0]))
    outsider = ids.sharing_bank0(rows)
    rows = map_rows(scramble(group[0]))
    assert all(map_rows(scramble(member)) == rows for member in group)
    assert map_rows(scramble(outsider))[0] == rows[0] and map_rows(scramble(outsider))[1] != rows[1]
    watch = ids.fresh()
    case.add(watch, ASK, 4200, 1)
    case.bind(6, watch)
    case.add(outsider, ASK, 4200, 2)
    for member in group[:7]:
        case.add(member, ASK, 4200, 3)
    assert model.map.free_ways(scramble(group[7])) == 0
    case.add(group[7], ASK, 4200, 4)
    assert model.last.displaced
    case.add(group[8], ASK, 4200, 5)
    assert model.last.drop == "map"
    case.bind(10, group[7])
    case.read(REG_MAP_DROPS)

    case.comment("The moved entry is still found, the dropped order is not in the book")
    case.execute(outsider, 1)
    case.feed(group[8], ASK, 4200, 1, REDUCE)
    case.reduce(group[7], 1)

    case.comment("Bind that needs a pending entry in full rows: rejected")
    late = ids.group_member(low, 0x3C)
    case.bind(7, late)
    case.read(REG_MAP_DROPS)

    case.comment("Delete frees one way, two adds sharing the rows arrive back to back:\n"
                 "the first takes the way, the second is dropped")
    case.delete(group[0])
    case.drain()
    first = ids.group_member(low, 0x3C)
    second = ids.group_member(low, 0x3C)
    case.add(first, BID, 4300, 6)
    case.add(second, BID, 4300, 7)
    case.bind(8, first)
    case.read(REG_MAP_DROPS)

    case.comment("Same with one resident that can move: both adds are placed")
    low_two = ids.rng.getrandbits(8)
    members = [ids.group_member(low_two, 0x81) for _ in range(8)]
    movable = ids.sharing_bank0(map_rows(scramble(members[0])))
    watch = ids.fresh()
    case.add(watch, BID, 4400, 1)
    case.bind(9, watch)
    case.add(movable, BID, 4400, 2)
    for member in members[:6]:
        case.add(member, BID, 4400, 3)
    case.add(members[6], BID, 4400, 4)
    case.add(members[7], BID, 4400, 5)
    assert model.last.displaced and model.last.drop is None
    case.bind(11, members[7])
    case.delete(movable)
    case.execute(members[6], 1)
    case.execute(members[7], 1)
    case.read_counters()
    third_candidate(case, ids)
    pending_bind_moves(case, ids)
    pending_aliases(case, ids)
    aliases_on_one_engine(case, ids)
    overflow_behind_notices(case, ids)
    return case


def third_candidate(case, ids):
    """Three live orders with one S[27:0] at a level: the engine confirms the third candidate."""
    model = case.model
    case.comment("Three orders whose scrambled IDs differ only in S bits 29:28, at one level")
    base = ids.rng.getrandbits(64) & ~(3 << 28)
    triple = [ids.from_scr(base | (step << 28)) for step in range(3)]
    watch = ids.fresh()
    case.add(watch, ASK, 4500, 1)
    case.bind(12, watch)
    for index, order_id in enumerate(triple):
        case.add(order_id, ASK, 4500, 10 * (index + 1))
    assert len(model.map.lookup(scramble(triple[2]))) == 3
    case.execute(triple[2], 5)
    case.bind(13, triple[2])
    case.reduce(triple[1], 5)
    case.delete(triple[2])
    case.delete(triple[0])
    case.delete(triple[1])


def pending_bind_moves(case, ids):
    """A pending bind that needs a move of a way-1 resident, then an add dropped at a new level."""
    model = case.model
    case.comment("The rows of group H are filled so that bank 0 way 0 holds an H order, which cannot\n"
                 "move, and bank 0 way 1 holds order M, whose other three rows keep one free way each\n"
                 "beside an order of M's own group. The adds follow the map's least loaded row")
    low = ids.rng.getrandbits(8)
    group = [ids.group_member(low, 0x96) for _ in range(9)]
    rows = map_rows(scramble(group[0]))
    movable = ids.sharing_bank0(rows)
    movable_scr = scramble(movable)
    neighbours = [ids.group_member(movable_scr & 0xFF, map_fold(map_tag(movable_scr))) for _ in range(3)]
    lows = {scramble(order_id) & 0xFFFFFFF for order_id in group + neighbours + [movable]}
    assert len(lows) == 13
    watch = ids.fresh()
    case.add(watch, BID, 4600, 1)
    case.bind(14, watch)
    case.add(group[0], BID, 4600, 2)
    for order_id in neighbours:
        case.add(order_id, BID, 4600, 3)
    for order_id in group[1:4]:
        case.add(order_id, BID, 4600, 4)
    case.add(movable, BID, 4600, 5)
    for order_id in group[4:7]:
        case.add(order_id, BID, 4600, 6)
    assert model.map.free_ways(scramble(group[7])) == 0
    assert model.map.lookup(movable_scr) == [(0, 1, model.orders[movable].engine, model.orders[movable].node)]

    case.comment("Pending bind of an H ID: M moves to bank 1, the pending entry takes bank 0 way 1")
    case.bind(15, group[7])
    assert model.map.lookup(movable_scr)[0][0] == 1
    case.execute(movable, 1)

    case.comment("The rows are full again and no resident can move: an add at a new level is dropped\n"
                 "and sets BOOK_INCOMPLETE, and records say incomplete from then on")
    case.add(group[8], BID, 4601, 7)
    assert model.last.drop == "map"
    case.read(REG_MAP_DROPS)
    case.read(REG_STATUS)
    case.reduce(watch, 0)

    case.comment("A delete frees a way, and the add of the pending ID binds slot 15")
    case.delete(group[0])
    case.drain()
    case.add(group[7], BID, 4600, 8)
    case.delete(movable)
    case.read(REG_LIVE_LEVELS)


def pending_aliases(case, ids):
    """Two pending slots whose IDs share S[27:0]: each add binds its own slot."""
    model = case.model
    case.reset("core", 50)
    case.comment("Slots 5 and 6 bound to X and Y, which share S[27:0] and are not live. X's\n"
                 "pending entry comes first in way order. The add of Y binds slot 6, the later\n"
                 "add of X binds slot 5")
    base = ids.rng.getrandbits(64) & ~(3 << 28)
    first = ids.from_scr(base)
    second = ids.from_scr(base | (1 << 28))
    case.bind(5, first)
    case.bind(6, second)
    assert [hit[3] for hit in model.map.lookup(scramble(second))] == [5, 6]
    records = case.add(second, BID, 200, 1)
    assert record_slots(records, LIVE) == [6]
    case.add(ids.fresh(), BID, 200, 2)
    records = case.add(first, BID, 200, 3)
    assert record_slots(records, LIVE) == [5, 6]
    case.reduce(second, 1)

    case.comment("Another pair, bound the other way round, and added in bind order")
    base = ids.rng.getrandbits(64) & ~(1 << 28)
    third = ids.from_scr(base)
    fourth = ids.from_scr(base | (1 << 28))
    case.bind(7, fourth)
    case.bind(8, third)
    assert [hit[3] for hit in model.map.lookup(scramble(third))] == [7, 8]
    records = case.add(fourth, BID, 201, 4)
    assert record_slots(records, LIVE) == [7]
    records = case.add(third, BID, 201, 5)
    assert record_slots(records, LIVE) == [7, 8]
    case.read(REG_NOT_FOUND)


def aliases_on_one_engine(case, ids):
    """Five to eight live orders with one S[27:0] at one level: every bind and removal finds its
    order among the candidates."""
    model = case.model
    for count in (5, 6, 7, 8):
        case.reset("core", 50)
        case.comment("%d orders with one S[27:0] at bid 3000, bound to slots 0 to %d in turn, then\n"
                     "each reduced by 1 and each deleted" % (count, count - 1))
        low = ids.rng.getrandbits(28)
        highs = ids.rng.sample(range(1 << 36), count)
        group = [ids.from_scr((high << 28) | low) for high in highs]
        for order_id in group:
            case.add(order_id, BID, 3000, 10)
        assert len(model.map.lookup(scramble(group[0]))) == count
        for slot, order_id in enumerate(group):
            records = case.bind(slot, order_id)
            assert record_slots(records, LIVE) == [slot]
        for order_id in reversed(group):
            case.reduce(order_id, 1)
        for order_id in group:
            case.delete(order_id)
        case.read(REG_NOT_FOUND)
        case.read(REG_LIVE_LEVELS)
        assert model.read(REG_NOT_FOUND) == 0

        case.comment("The same orders added again, unbound, ahead of a bound order W, so that each\n"
                     "removal shows in W's record")
        watch = ids.fresh()
        for order_id in group:
            case.add(order_id, BID, 3000, 10)
        case.add(watch, BID, 3000, 1)
        case.bind(20, watch)
        for order_id in group:
            records = case.reduce(order_id, 2)
            assert record_slots(records, LIVE) == [20]
        for order_id in reversed(group):
            case.execute(order_id)
        case.read(REG_NOT_FOUND)
        case.read(REG_LIVE_LEVELS)


def overflow_behind_notices(case, ids):
    """Two commands with more than four candidates each, back to back, while the engine of the
    first still has the notices of two deletes to hand over."""
    model = case.model

    def alias_level(price):
        first = ids.fresh()
        case.add(first, BID, price, 5)
        low = ids.rng.getrandbits(28)
        highs = ids.rng.sample(range(1 << 36), 5)
        aliases = [ids.from_scr((high << 28) | low) for high in highs]
        for order_id in aliases:
            case.add(order_id, BID, price, 9)
        last = ids.fresh()
        case.add(last, BID, price, 5)
        assert len(model.map.lookup(scramble(aliases[0]))) == 5
        return first, aliases, last

    def rank(records, slot):
        fields = [decode_record(record) for record in records if record >> 90 == slot]
        assert len(fields) == 1, (slot, records)
        return fields[0]["status"], fields[0]["orders"], fields[0]["shares"], fields[0]["qty"]

    for variant in ("bind", "reduce"):
        case.reset("core", 50)
        case.comment("Order X, aliases A1 to A5 and order Y at bid 9100 on one engine. X and Y are\n"
                     "deleted back to back, then slot 40 is bound to A2 and, on the next cycle,\n"
                     "%s. A command on A2 or A3 has five candidates, one more\n"
                     "than it holds. X and Y do not alias them, so neither command waits for the\n"
                     "deletes" % ("slot 41 is bound to A3" if variant == "bind" else "A3 is reduced by 1"))
        first, aliases, last = alias_level(9100)
        case.drain()

        drains = case.auto_drains
        case.delete(first)
        case.delete(last)
        records = case.bind(40, aliases[1])
        assert rank(records, 40) == (LIVE, 1, 9, 9)
        if variant == "bind":
            records = case.bind(41, aliases[2])
            assert rank(records, 41) == (LIVE, 2, 18, 9)
        else:
            records = case.reduce(aliases[2], 1)
            assert rank(records, 40) == (LIVE, 1, 9, 9)
        assert case.auto_drains == drains, variant

        case.comment("Every alias is still found once the engine is idle")
        case.drain()
        probe_level(case, BID, 9100)
        case.execute(aliases[4])
        case.read(REG_NOT_FOUND)
        assert model.read(REG_NOT_FOUND) == 0

    case.reset("core", 50)
    case.comment("Levels G at bid 9100 and H at bid 9200 on two engines, each with an order X, aliases\n"
                 "A1 to A5 and an order Y, and slot 40 bound to G's A2 and slot 41 to H's A2. G's X and\n"
                 "Y are deleted, then G's A3 and H's A3 are reduced by 1, all four back to back")
    first, aliases_g, last = alias_level(9100)
    _, aliases_h, _ = alias_level(9200)
    assert model.level(BID, 9100).engine != model.level(BID, 9200).engine
    case.bind(40, aliases_g[1])
    case.bind(41, aliases_h[1])
    case.drain()

    drains = case.auto_drains
    case.delete(first)
    case.delete(last)
    records = case.reduce(aliases_g[2], 1)
    assert rank(records, 40) == (LIVE, 1, 9, 9)
    records = case.reduce(aliases_h[2], 1)
    assert rank(records, 41) == (LIVE, 2, 14, 9)
    assert case.auto_drains == drains

    case.comment("Both levels once the engines are idle")
    case.drain()
    probe_level(case, BID, 9100)
    probe_level(case, BID, 9200)
    case.read(REG_NOT_FOUND)
    assert model.read(REG_NOT_FOUND) == 0


# Hazards

def case_hazards(engines):
    case = Case("hazards", engines)
    ids = Ids(404)

    case.comment("Own order at the head of the level watches every message")
    head = ids.fresh()
    case.add(head, BID, 2000, 100)
    case.bind(0, head)
    slot = 1

    for gap in (0, 1, 2, 3):
        label = "back to back" if gap == 0 else "%d idle cycles apart" % gap

        case.drain()
        case.comment("Add X then delete X, %s" % label)
        order_id = ids.fresh()
        case.add(order_id, BID, 2000, 10)
        if gap:
            case.idle(gap)
        case.delete(order_id)

        case.drain()
        case.comment("Add X then execute X fully, then reduce of X (not found), %s" % label)
        order_id = ids.fresh()
        case.add(order_id, BID, 2000, 20)
        if gap:
            case.idle(gap)
        case.execute(order_id)
        case.feed(order_id, BID, 2000, 1, REDUCE)

        case.drain()
        case.comment("Add X then bind X, %s" % label)
        order_id = ids.fresh()
        case.add(order_id, BID, 2000, 30)
        if gap:
            case.idle(gap)
        case.bind(slot, order_id)
        case.reduce(order_id, 1)
        slot += 1

        case.drain()
        case.comment("Bind X then add X, %s" % label)
        order_id = ids.fresh()
        case.bind(slot, order_id)
        if gap:
            case.idle(gap)
        case.add(order_id, BID, 2000, 40)
        case.delete(order_id)
        slot += 1

        case.drain()
        case.comment("Delete X then add X again at the same level and at another level, %s" % label)
        order_id = ids.fresh()
        case.add(order_id, BID, 2000, 50)
        case.drain()
        case.delete(order_id)
        if gap:
            case.idle(gap)
        case.add(order_id, BID, 2000, 51)
        case.delete(order_id)
        if gap:
            case.idle(gap)
        case.add(order_id, ASK, 2001, 52)
        case.delete(order_id)

        case.drain()
        case.comment("Execute X fully then bind X, %s: the bind stays pending" % label)
        order_id = ids.fresh()
        case.add(order_id, BID, 2000, 60)
        case.drain()
        case.execute(order_id)
        if gap:
            case.idle(gap)
        case.bind(slot, order_id)
        case.reduce(head, 1)
        case.drain()
        case.unbind(slot)
        slot += 1

        case.drain()
        case.comment("Delete X then bind X, %s" % label)
        order_id = ids.fresh()
        case.add(order_id, BID, 2000, 70)
        case.drain()
        case.delete(order_id)
        if gap:
            case.idle(gap)
        case.bind(slot, order_id)
        case.drain()
        case.unbind(slot)
        slot += 1

        case.drain()
        case.comment("Add, reduce, execute, bind and delete of X in a row, %s" % label)
        order_id = ids.fresh()
        case.add(order_id, BID, 2000, 80)
        for step in range(4):
            if gap:
                case.idle(gap)
            if step == 0:
                case.reduce(order_id, 5)
            elif step == 1:
                case.execute(order_id, 5)
            elif step == 2:
                case.bind(slot, order_id)
            else:
                case.delete(order_id)
        slot += 1

    case.drain()
    case.comment("Last order of a level deleted, then the level is created again after a drain")
    lone = ids.fresh()
    case.add(lone, ASK, 2100, 5)
    case.bind(slot, lone)
    case.delete(lone)
    case.add(ids.fresh(), ASK, 2100, 6)
    case.read_counters()
    pending_clears_queued(case, ids)
    level_refilled_at_once(case, ids)
    level_refilled_behind_full_queue(case, ids)
    bound_slot_then_alias(case, ids)
    level_kept_for_missed_removal(case, ids)
    pending_clears_behind_direct_answer(case, ids)
    command_held_behind_own_job(case, ids)
    notice_queue_full_behind_chain_walk(case, ids)
    return case


def pending_clears_queued(case, ids):
    """Four pending-entry clears wait in the own table while dispatch waits for engine room."""
    model = case.model
    case.reset("core", 50)
    case.comment("Level B in engine 0 with 40 own orders, so that each message there keeps the\n"
                 "own table busy for about 120 cycles, and one level in each of engines 1 to 4")
    busy = [ids.fresh() for _ in range(48)]
    for order_id in busy:
        case.add(order_id, BID, 2200, 10)
    for slot in range(40):
        case.bind(slot, busy[slot])
    for engine in range(1, 5):
        order_id = ids.fresh()
        case.add(order_id, ASK, 2300 + engine, 20)
        assert model.orders[order_id].engine == engine

    case.comment("Four pending binds whose IDs share all four map rows (one S[7:0] and one fold)")
    low = ids.rng.getrandbits(8)
    pending = [ids.group_member(low, 0x5A) for _ in range(4)]
    for index, order_id in enumerate(pending):
        case.bind(60 + index, order_id)
    case.drain()

    case.comment("A reduce at B starts the long own-table job. The adds of the pending IDs, offered\n"
                 "once it has begun, finish in engines 1 to 4 meanwhile, and deletes at B fill the\n"
                 "engine 0 queue, so dispatch waits for engine 0. Round robin then takes the four\n"
                 "adds before engine 0's next event, and their four map clears fill the own table's\n"
                 "notice queue before dispatch can take one")

    # The rows hold the four pending entries and nothing else, so each add finds a free way
    # whenever the clears land; the drains of strict mode would break up the burst.
    case.strict = False
    case.reduce(busy[0], 1)
    case.idle(24)
    for index, order_id in enumerate(pending):
        case.add(order_id, ASK, 2301 + index, 30 + index)
    for order_id in busy[44:48]:
        case.delete(order_id)
    case.strict = True
    case.drain()

    case.comment("Every clear was carried out: four more adds fill the rows and bind as live orders")
    assert model.map.free_ways(scramble(pending[0])) == 4
    late = [ids.group_member(low, 0x5A) for _ in range(4)]
    for index, order_id in enumerate(late):
        case.add(order_id, ASK, 2301 + index, 40 + index)
    for index, order_id in enumerate(late):
        case.bind(56 + index, order_id)
    case.read(REG_MAP_DROPS)
    case.read_counters()


def pending_clears_behind_direct_answer(case, ids):
    """Five adds bind pending slots during a long own-table job, and an own event that the own
    table answers directly arrives behind them."""
    model = case.model
    variants = (
        # direct event, own orders at the level, rank_ready held low, gaps after the reduce
        ("unbind", 30, 0, (10, 20, 30, 40)),
        ("bind", 30, 0, (10, 20, 30, 40)),
        ("unbind", 10, 400, (10, 60, 200)),
    )
    for direct, owners, hold, gaps in variants:
        for gap in gaps:
            case.reset("core", 50)
            case.comment("Level L at bid 5000 on engine 0 with %d own orders in slots 0 to %d, and\n"
                         "slots 40 to 44 pending on IDs A to E%s"
                         % (owners, owners - 1, ", slot 50 on F" if direct == "bind" else ""))
            level = [ids.fresh() for _ in range(owners)]
            for order_id in level:
                case.add(order_id, BID, 5000, 10)
            for slot, order_id in enumerate(level):
                case.bind(slot, order_id)
            pending = [ids.fresh() for _ in range(5)]
            for index, order_id in enumerate(pending):
                case.bind(40 + index, order_id)
            if direct == "bind":
                case.bind(50, ids.fresh())
            case.drain()

            if direct == "unbind":
                answer = "an unbind of free slot 50"
            else:
                answer = "a bind of slot 50 (in use)"
            case.comment("A reduce at L starts an own-table job over %d slots, and %d cycles later\n"
                         "the adds of A to E open asks 6001 to 6005 on engines 1 to 5. Then comes\n"
                         "%s, which dispatch answers directly. Each add\n"
                         "binds its slot and queues a map clear, and the clears fill the own\n"
                         "table's notice queue while dispatch waits for the own table's answer"
                         % (owners, gap, answer))
            if hold:
                case.comment("rank_ready is low for %d cycles from the reduce on" % hold)

            # Strict mode would drain inside the burst
            case.strict = False
            if hold:
                case.hold_ranks(hold)
            case.reduce(level[-1], 1)
            case.idle(gap)
            for index, order_id in enumerate(pending):
                records = case.add(order_id, ASK, 6001 + index, 20 + index)
                assert model.orders[order_id].engine == 1 + index
                assert record_slots(records, LIVE) == [40 + index]
            if direct == "unbind":
                records = case.unbind(50)
                assert record_slots(records, UNBOUND) == [50]
            else:
                records = case.bind(50, ids.fresh())
                assert record_slots(records, REJECTED) == [50]
            case.strict = True
            case.drain()

            case.comment("Slots 40 to 44 follow their orders, and slot 50 is free again")
            for index in range(5):
                records = probe_level(case, ASK, 6001 + index)
                assert record_slots(records) == [40 + index]
            if direct == "bind":
                case.unbind(50)
            late = ids.fresh()
            case.add(late, BID, 5000, 30)
            records = case.bind(50, late)
            assert record_slots(records, LIVE) == [50]
    case.read_counters()


def command_held_behind_own_job(case, ids):
    """Messages for engine 0 queue up behind a long own-table job at its level while five adds
    bind pending slots on engines 1 to 5."""
    model = case.model
    variants = (
        # messages for engine 0 after the adds, last one a new level, gaps after the reduce
        ("reduce", False, (15, 35)),
        ("delete", False, (20, 40)),
        ("unbind", False, (20, 40)),
        ("reduce", True, (10, 30)),
    )
    for kind, new_level, gaps in variants:
        for gap in gaps:
            case.reset("core", 50)
            case.comment("Level L at bid 5000 on engine 0 with 38 orders, the first 30 bound to slots\n"
                         "0 to 29, and slots 59 to 63 pending on IDs A to E")
            level = [ids.fresh() for _ in range(38)]
            for order_id in level:
                case.add(order_id, BID, 5000, 10)

            # Sixty orders on each of engines 1 to 5 leave engine 0 with the most free nodes, so
            # the new level at bid 7000 goes there
            if new_level:
                case.comment("Asks 6001 to 6005 with 60 orders each on engines 1 to 5")
                for index in range(5):
                    for _ in range(60):
                        case.add(ids.fresh(), ASK, 6001 + index, 10)
                    assert model.level(ASK, 6001 + index).engine == 1 + index

            for slot in range(30):
                case.bind(slot, level[slot])
            pending = [ids.fresh() for _ in range(5)]
            for index, order_id in enumerate(pending):
                case.bind(59 + index, order_id)
            case.drain()

            if new_level:
                then = "three reduces at L and an add that opens bid 7000 on engine 0"
            else:
                then = "six %ss %s" % (kind, "of slots 0 to 5" if kind == "unbind" else "at L")
            case.comment("A reduce at L starts an own-table job over 30 slots, and %d cycles later\n"
                         "the adds of A to E go to asks 6001 to 6005 on engines 1 to 5, each binding\n"
                         "its slot and queueing a map clear in the own table. Engine 0's queue fills\n"
                         "with %s, back to back" % (gap, then))

            # Strict mode would drain inside the burst
            case.strict = False
            case.reduce(level[0], 1)
            case.idle(gap)
            for index, order_id in enumerate(pending):
                records = case.add(order_id, ASK, 6001 + index, 20 + index)
                assert model.orders[order_id].engine == 1 + index
                assert record_slots(records, LIVE) == [59 + index]
            spare = level[30:]
            if new_level:
                for order_id in spare[:3]:
                    case.reduce(order_id, 1)
                order_id = ids.fresh()
                case.add(order_id, BID, 7000, 5)
                assert model.orders[order_id].engine == 0
            elif kind == "reduce":
                for order_id in spare[:6]:
                    case.reduce(order_id, 1)
            elif kind == "delete":
                for order_id in spare[:6]:
                    case.delete(order_id)
            else:
                for slot in range(6):
                    records = case.unbind(slot)
                    assert record_slots(records, UNBOUND) == [slot]
            case.strict = True
            case.drain()

            case.comment("The own orders at L and at asks 6001 to 6005 follow their orders")
            probe_level(case, BID, 5000)
            for index in range(5):
                records = probe_level(case, ASK, 6001 + index)
                assert record_slots(records) == [59 + index]
    case.read_counters()


def notice_queue_full_behind_chain_walk(case, ids, gap=25, chain_levels=30, chain_bucket=0x33):
    """Four adds bind pending slots on engines 1 to 4 behind a long own-table job, and dispatch
    is walking a long bucket chain when the own table carries them out, so the own table's
    map-clear notice queue fills to four."""
    model = case.model
    case.reset("core", 50)
    case.comment("Level B at ask 2200 on engine 0 with 40 own orders, asks 6001 to 6004 on\n"
                 "engines 1 to 4, %d bid levels in bucket 0x%02x, and slots 60 to 63 pending on\n"
                 "IDs A to D, which share their four map rows with nothing else"
                 % (chain_levels, chain_bucket))
    busy = [ids.fresh() for _ in range(44)]
    for order_id in busy:
        case.add(order_id, ASK, 2200, 10)
    for slot in range(40):
        case.bind(slot, busy[slot])
    assert model.level(ASK, 2200).engine == 0
    for index in range(4):
        case.add(ids.fresh(), ASK, 6001 + index, 10)
        assert model.level(ASK, 6001 + index).engine == 1 + index
    chain = []
    for column in range(1, chain_levels + 1):
        price = (column << 7) | (column ^ chain_bucket)
        assert level_bucket(BID, price) == chain_bucket
        case.add(ids.fresh(), BID, price, 10)
        chain.append(price)

    # A group whose rows are still empty, so the clears decide whether the late adds fit
    while True:
        low = ids.rng.getrandbits(8)
        pending = [ids.group_member(low, 0xC3) for _ in range(4)]
        if model.map.free_ways(scramble(pending[0])) == 8:
            break
    for index, order_id in enumerate(pending):
        case.bind(60 + index, order_id)
    case.drain()

    case.comment("A reduce at B starts an own-table job over 40 slots. %d cycles later come the\n"
                 "adds of A to D at asks 6001 to 6004, whose events wait in engines 1 to 4 for\n"
                 "that job, and then an add at the oldest chain level, whose lookup walks all %d\n"
                 "rows. The own table binds slots 60 to 63 during the walk, and their four map\n"
                 "clears wait in its notice queue until the walk ends" % (gap, chain_levels))

    # Strict mode would drain inside the burst
    case.strict = False
    case.reduce(busy[-1], 1)
    case.idle(gap)
    for index, order_id in enumerate(pending):
        records = case.add(order_id, ASK, 6001 + index, 20 + index)
        assert record_slots(records, LIVE) == [60 + index]
    records = case.add(ids.fresh(), BID, chain[0], 10)
    assert not records
    case.strict = True
    case.drain()

    case.comment("Every clear was carried out: four more IDs of the group fill the rows and bind\n"
                 "as live orders")
    assert model.map.free_ways(scramble(pending[0])) == 4
    late = [ids.group_member(low, 0xC3) for _ in range(4)]
    for index, order_id in enumerate(late):
        case.add(order_id, ASK, 6001 + index, 40 + index)
    for index, order_id in enumerate(late):
        records = case.bind(56 + index, order_id)
        assert record_slots(records, LIVE) == [56 + index]
    case.read(REG_MAP_DROPS)


def level_refilled_at_once(case, ids):
    """The last order of a level is deleted and the next message adds to that level."""
    model = case.model
    case.reset("core", 50)
    case.comment("Level at ask 599159 with one order B. B is deleted, C is added there on the\n"
                 "next cycle and bound to slot 35 three cycles later. Whether the level is kept\n"
                 "or created again, it holds C, and slot 35 sees every later message there")
    first = ids.fresh()
    case.add(first, ASK, 599159, 100)
    case.drain()

    # Strict mode would drain before the add, since the level's removal is still in flight
    case.strict = False
    second = ids.fresh()
    case.delete(first)
    case.add(second, ASK, 599159, 74)
    case.idle(2)
    case.bind(35, second)
    case.strict = True
    case.read(REG_LIVE_LEVELS)
    assert model.read(REG_LIVE_LEVELS) == 1

    third = ids.fresh()
    case.add(third, ASK, 599159, 20)
    case.reduce(third, 5)
    case.add(ids.fresh(), ASK, 599159, 30)
    case.delete(third)
    case.read(REG_LIVE_LEVELS)
    case.delete(second)
    case.read(REG_LIVE_LEVELS)


def level_refilled_behind_full_queue(case, ids):
    """A level empties and refills in engine 0 while dispatch waits for room in engine 1."""
    model = case.model
    for ahead in (0, 10):
        case.reset("core", 50)
        case.comment("Level L1 at bid 1000 with one order b on engine 0, level L2 at bid 2000 on\n"
                     "engine 1 with own order o (slot 1) and 40 more. With rank_ready low,\n"
                     "%d reduces at L2, delete b, add c at L1 and the other %d reduces at L2 back\n"
                     "to back: L2's records back up into engine 1, and engine 0 carries out the\n"
                     "delete and the add while dispatch waits. L1 is live afterwards and holds c"
                     % (ahead, 40 - ahead))
        lone = ids.fresh()
        case.add(lone, BID, 1000, 10)
        own = ids.fresh()
        case.add(own, BID, 2000, 50)
        others = [ids.fresh() for _ in range(40)]
        for order_id in others:
            case.add(order_id, BID, 2000, 20)
        case.bind(1, own)
        assert model.level(BID, 1000).engine == 0 and model.level(BID, 2000).engine == 1
        case.drain()

        case.strict = False
        case.hold_ranks(600)
        for order_id in others[:ahead]:
            case.reduce(order_id, 1)
        case.delete(lone)
        refill = ids.fresh()
        case.add(refill, BID, 1000, 15)
        for order_id in others[ahead:]:
            case.reduce(order_id, 1)
        case.strict = True
        case.read(REG_LIVE_LEVELS)
        assert model.read(REG_LIVE_LEVELS) == 2

        case.comment("c is bound and a later add at L1 reports it")
        case.bind(2, refill)
        case.add(ids.fresh(), BID, 1000, 25)
        case.reduce(refill, 5)
        case.delete(refill)
        case.read(REG_LIVE_LEVELS)


def level_kept_for_missed_removal(case, ids):
    """The last order of a level on engine 4 is deleted, and a removal of an alias follows."""
    model = case.model
    case.reset("core", 50)
    case.comment("One level on each engine at bids 6000 to 6005, the one on engine 4 holding order\n"
                 "A, and a second order on engines 0 to 3, so that a new level goes to engine 4")
    holder = None
    for engine in range(6):
        order_id = ids.fresh()
        case.add(order_id, BID, 6000 + engine, 10)
        assert model.orders[order_id].engine == engine
        if engine == 4:
            holder = order_id
    for engine in range(4):
        case.add(ids.fresh(), BID, 6000 + engine, 20)

    for kind, label in ((DELETE, "a delete"), (REDUCE, "a reduce"), (EXECUTE, "an execute")):
        case.comment("Level L at bid 6100 on engine 4 with one order B. B is deleted, and at once\n"
                     "%s of Y, an alias of A that is not live, arrives at L. Dispatch keeps L for\n"
                     "it, and the engine, which finds A but not Y, frees L with a notice of its own"
                     % label)
        lone = ids.fresh()
        case.add(lone, BID, 6100, 30)
        assert model.orders[lone].engine == 4
        case.drain()
        case.delete(lone)
        case.feed(alias_of(ids, holder), BID, 6100, 5, kind)
        case.read(REG_LIVE_LEVELS)
        assert model.read(REG_LIVE_LEVELS) == 6
        case.read(REG_NOT_FOUND)
        case.read(REG_ENGINE_FREE + 4)


def bound_slot_then_alias(case, ids):
    """The add of a pending ID binds its slot, and an alias of the ID is added a few cycles on."""
    model = case.model
    case.reset("core", 50)
    case.comment("Slot 44 is bound to X before X is added at ask 5000, behind order A. An alias\n"
                 "X2 of X is added at bid 9000 1 to 30 cycles after X, then A is reduced. X2\n"
                 "binds no slot and frees none, so slot 44 gets a record for the reduce. X and\n"
                 "X2 are deleted before the next gap, so that every gap meets the same book")
    head = ids.fresh()
    case.add(head, ASK, 5000, 1000)
    case.drain()
    for gap in range(1, 31):
        order_id = ids.fresh()
        alias = alias_of(ids, order_id)
        case.bind(44, order_id)
        case.drain()

        # The alias's map way depends only on when X's pending entry is cleared
        case.strict = False
        records = case.add(order_id, ASK, 5000, 10)
        assert record_slots(records, LIVE) == [44]
        if gap > 1:
            case.idle(gap - 1)
        case.add(alias, BID, 9000, 10)
        records = case.reduce(head, 1)
        assert record_slots(records, LIVE) == [44]
        case.strict = True
        case.drain()
        records = case.delete(order_id)
        assert record_slots(records, CANCELLED) == [44]
        case.delete(alias)
        case.drain()
    case.read(REG_NOT_FOUND)


# Own count

def case_own_count(engines):
    case = Case("own_count", engines)
    ids = Ids(1111)
    model = case.model
    bound = {}
    heads = {}

    def open_level(side, price):
        key = (side, price)
        heads[key] = ids.fresh()
        bound[key] = set()
        case.add(heads[key], side, price, 0x800000)
        return key

    def add_orders(key, count, quantity=10):
        orders = [ids.fresh() for _ in range(count)]
        for index, order_id in enumerate(orders):
            case.add(order_id, key[0], key[1], quantity + index)
        return orders

    def slots_of(records, status=None):
        return sorted((record >> 90) & 0x3F for record in records
                      if status is None or (record >> 87) & 7 == status)

    def bind(slot, order_id, key):
        records = case.bind(slot, order_id)
        assert slots_of(records, LIVE) == [slot] and len(records) == 1
        bound[key].add(slot)

    def bind_pending(slot, order_id):
        assert case.bind(slot, order_id) == []

    def unbind(slot, key=None):
        records = case.unbind(slot)
        assert slots_of(records, UNBOUND) == [slot] and len(records) == 1
        if key is not None:
            bound[key].discard(slot)

    def check(records, key, leaving=()):
        assert slots_of(records) == sorted(bound[key] | set(leaving)), (key, records)

    def probe(key):
        check(case.reduce(heads[key], 1), key)

    def tail_probe(key):
        order_id = ids.fresh()
        check(case.add(order_id, key[0], key[1], 5), key)
        return order_id

    def remove(order_id, slot, key, how):
        if how == "fill":
            records = case.execute(order_id)
        elif how == "reduce":
            records = case.reduce(order_id, model.orders[order_id].qty)
        else:
            records = case.delete(order_id)
        bound[key].discard(slot)
        check(records, key, leaving=[slot])
        assert slots_of(records, FILLED if how == "fill" else CANCELLED) == [slot]

    case.comment("Every change of a level's own count is followed by probes, messages at that\n"
                 "level that give one record for every own order bound there. Six levels, one\n"
                 "per engine, each with a head order that the probes reduce")
    keys = [open_level(BID if index % 2 == 0 else ASK, 5000 + index) for index in range(6)]
    assert sorted(model.level(*key).engine for key in keys) == list(range(6))
    orders = {key: add_orders(key, 12) for key in keys}

    case.comment("Eight binds back to back at one level, then unbinds, three at once and then\n"
                 "one at a time, each followed at once by a probe")
    key = keys[0]
    for slot in range(8):
        bind(slot, orders[key][slot + 1], key)
    probe(key)
    for slot in range(3):
        unbind(slot, key)
    probe(key)
    for slot in range(3, 8):
        unbind(slot, key)
        probe(key)
    case.drain()

    case.comment("Binds and unbinds in turn on other slots of the same level")
    for step in range(6):
        bind(8 + step, orders[key][step], key)
        if step % 2:
            unbind(8 + step - 1, key)
    probe(key)
    for slot in sorted(bound[key]):
        unbind(slot, key)
        probe(key)
    case.drain()

    case.comment("Rounds of binds over the six levels, each round followed by adds that open\n"
                 "new bid levels in one bucket. Those adds walk the growing bucket chain in the\n"
                 "level table while the six engines end their walks, so that the count updates\n"
                 "of a round have to wait")
    chain_prices = [(column << 7) | (column ^ 0x2A) for column in range(1, 13)]
    assert len({level_bucket(BID, price) for price in chain_prices}) == 1
    chain = []
    slot = 16
    placed = {key: [] for key in keys}
    for round_number in range(3):
        for key in keys:
            bind(slot, orders[key][2 + 3 * round_number], key)
            placed[key].append(slot)
            slot += 1
        for _ in range(4):
            chain.append(ids.fresh())
            case.add(chain[-1], BID, chain_prices[len(chain) - 1], 5)
    for key in keys:
        probe(key)

    case.comment("Rounds of own orders leaving the six levels, by a fill in the first round and\n"
                 "by unbinds in the others, each followed by deletes that free bucket levels")
    for round_number in range(3):
        for key in keys:
            if round_number == 0:
                remove(orders[key][2], placed[key][0], key, "fill")
            else:
                unbind(placed[key][round_number], key)
        for _ in range(4):
            case.delete(chain.pop())
        for key in keys:
            probe(key)
    case.drain()

    case.comment("A bind followed at once by an add at its level, and an unbind followed at once\n"
                 "by an add, on every level in turn")
    for index, key in enumerate(keys):
        bind(40 + index, orders[key][10], key)
        tail_probe(key)
        other = keys[(index + 1) % len(keys)]
        tail_probe(other)
    for index, key in enumerate(keys):
        unbind(40 + index, key)
        tail_probe(key)
        probe(keys[(index + 1) % len(keys)])
    case.drain()

    case.comment("Pending binds taken by their adds at four levels, one of them unbound first.\n"
                 "The add of the unbound ID gives no record for its slot")
    waiting = [ids.fresh() for _ in range(4)]
    for index, order_id in enumerate(waiting):
        bind_pending(48 + index, order_id)
    unbind(50)
    for index, order_id in enumerate(waiting):
        key = keys[index]
        if index != 2:
            bound[key].add(48 + index)
        check(case.add(order_id, key[0], key[1], 60 + index), key)
    for key in keys[:4]:
        probe(key)

    case.comment("A pending bind taken by the add that creates its level")
    fresh_key = (ASK, 5100)
    bound[fresh_key] = set()
    first = ids.fresh()
    heads[fresh_key] = first
    bind_pending(52, first)
    bound[fresh_key].add(52)
    check(case.add(first, ASK, 5100, 70), fresh_key)
    assert model.level(*fresh_key).orders[0].id == first
    tail_probe(fresh_key)
    second = tail_probe(fresh_key)
    check(case.reduce(second, 1), fresh_key)
    case.drain()

    case.comment("Rejected binds to slots in use, reserved operations on a bound slot and an\n"
                 "unbind of a free slot change no count")
    assert case.bind(48, orders[keys[1]][0])[0] >> 87 & 7 == REJECTED
    assert case.bind(49, orders[keys[0]][11])[0] >> 87 & 7 == REJECTED
    assert case.own(2, 48, orders[keys[0]][11]) == []
    assert case.own(3, 49) == []
    unbind(50)
    unbind(63)
    for key in keys[:4] + [fresh_key]:
        probe(key)
    for slot, key in ((48, keys[0]), (49, keys[1]), (51, keys[3]), (52, fresh_key)):
        unbind(slot, key)
        probe(key)

    case.comment("Own orders leave by fill, by a reduce to zero and by a delete. A later unbind\n"
                 "of a slot that a fill freed must leave the count of its old level alone")
    key = keys[2]
    own = orders[key][3:8]
    for index, order_id in enumerate(own):
        bind(index, order_id, key)
    probe(key)
    check(case.delete(orders[key][11]), key)
    probe(key)
    remove(own[0], 0, key, "fill")
    probe(key)
    unbind(0)
    probe(key)
    remove(own[1], 1, key, "reduce")
    probe(key)
    remove(own[2], 2, key, "delete")
    probe(key)
    check(case.execute(own[3], 2), key)
    remove(own[3], 3, key, "fill")
    unbind(3)
    probe(key)
    check(case.reduce(own[4], 1), key)
    remove(own[4], 4, key, "delete")
    probe(key)

    case.comment("Freed slots bound again at the same level")
    for slot, index in enumerate((0, 1, 8, 9, 10)):
        bind(slot, orders[key][index], key)
    probe(key)
    for slot in range(5):
        unbind(slot, key)
        probe(key)
    case.drain()

    case.comment("A level emptied with own orders on it, then a new level at the same price and\n"
                 "later one at another price, each placed in the freed row as the lowest free one")
    key = keys[5]
    row = model.level(*key).row
    for index, order in enumerate(model.level(*key).orders[1:5]):
        bind(index, order.id, key)
    probe(key)
    remaining = [order.id for order in model.level(*key).orders]
    for order_id in remaining:
        slot = next((number for number in bound[key]
                     if model.slots[number].order is not None
                     and model.slots[number].order.id == order_id), None)
        if slot is None:
            check(case.delete(order_id), key)
        else:
            remove(order_id, slot, key, "fill" if slot % 2 else "delete")
    assert model.level(*key) is None
    case.drain()
    for price in (key[1], 5200):
        reused = open_level(key[0], price)
        assert model.level(*reused).row == row
        extra = add_orders(reused, 3)
        probe(reused)
        bind(4, extra[1], reused)
        probe(reused)
        bind_pending(5, ids.fresh())
        bind(6, extra[2], reused)
        probe(reused)
        unbind(4, reused)
        probe(reused)
        unbind(5)
        remove(extra[2], 6, reused, "fill")
        probe(reused)
        for order_id in [heads[reused], extra[0], extra[1]]:
            check(case.delete(order_id), reused)
        assert model.level(*reused) is None
        case.drain()

    case.comment("Every slot bound at one level in one burst, then unbound one at a time with a\n"
                 "probe after each, so that the count passes every value from 64 to 0")
    key = open_level(BID, 4900)
    crowd = add_orders(key, 66)
    case.drain()
    for slot in range(64):
        bind(slot, crowd[slot + 1], key)
    probe(key)
    for slot in range(64):
        unbind(slot, key)
        probe(key)
    case.read_counters()
    freed_row_reused(case, ids)
    unbind_behind_delete(case, ids)
    bucket_head_back_to_back(case, ids)
    case.read_counters()
    return case


def bound_at(model, side, price):
    level = model.level(side, price)
    return sorted(number for number, slot in enumerate(model.slots)
                  if slot.state == BOUND and slot.order.level is level)


def record_slots(records, status=None):
    return sorted((record >> 90) & 0x3F for record in records
                  if status is None or (record >> 87) & 7 == status)


def probe_level(case, side, price):
    """A reduce of the level's first order, which gives a record to every own order there."""
    model = case.model
    records = case.reduce(model.level(side, price).orders[0].id, 1)
    assert record_slots(records) == bound_at(model, side, price), (side, price, records)
    return records


def busy_setup(case, ids, chain_bucket, chain_levels=15):
    """Level B with 40 own orders on engine 0, a bucket chain over engines 1 to 5, and engine 5
    left with the most free nodes, so that every later new level goes there."""
    model = case.model
    case.reset("core", 50)
    case.comment("Level B on engine 0 with 40 own orders, whose messages keep the own table busy\n"
                 "for about 120 cycles, and %d bid levels in one bucket over engines 1 to 5.\n"
                 "Messages at the oldest chain level make dispatch walk every row of the chain"
                 % chain_levels)
    busy = [ids.fresh() for _ in range(48)]
    for order_id in busy:
        case.add(order_id, ASK, 2200, 0x10000)
    for slot in range(40):
        case.bind(20 + slot, busy[slot])
    assert model.level(ASK, 2200).engine == 0
    chain = []
    for column in range(1, chain_levels + 1):
        price = (column << 7) | (column ^ chain_bucket)
        assert level_bucket(BID, price) == chain_bucket
        case.add(ids.fresh(), BID, price, 0x10000)
        chain.append(price)
    for price in chain:
        level = model.level(BID, price)
        if level.engine != 5:
            for _ in range(8):
                case.add(ids.fresh(), BID, price, 0x10000)
    free = [model.free_count(engine) for engine in range(model.engines)]
    assert free[5] >= max(free[:5]) + 20, free
    case.drain()
    return busy, chain


def chain_traffic(case, chain, count, start=0):
    """Reduces by 1 at the chain levels, oldest (deepest in the chain) first."""
    model = case.model
    for step in range(count):
        price = chain[(start + step) % len(chain)]
        case.reduce(model.level(BID, price).orders[0].id, 1)


def alias_of(ids, order_id):
    """A new ID with the same S[27:0], whose add waits in dispatch until the removal of the
    first ID has been carried out."""
    return ids.from_scr((ids.rng.getrandbits(36) << 28) | (scramble(order_id) & 0xFFFFFFF))


def freed_row_reused(case, ids):
    model = case.model
    variants = (
        # own orders at L, how they leave, own-table job first, traffic before and after the
        # removal, alias add, binds at the new level
        (1, "delete", True, 6, 0, True, 1),
        (1, "delete", False, 6, 0, True, 1),
        (1, "delete", True, 4, 3, False, 1),
        (1, "delete", True, 4, 6, False, 1),
        (3, "mixed", True, 6, 0, True, 2),
        (3, "mixed", False, 4, 4, False, 3),
        (2, "unbind", True, 6, 0, True, 2),
        (1, "fill", True, 8, 0, True, 3),
    )
    for number, variant in enumerate(variants):
        owners, how, own_job, before, after, alias, binds = variant
        busy, chain = busy_setup(case, ids, 0x15)
        case.comment("Freed row reused, variant %d: level L with %d own order(s) only, removed by\n"
                     "%s, then a new level at P2 placed in L's row, binds there and a delete ahead\n"
                     "of them. A count decrease for L still queued must not reach the new level"
                     % (number, owners, how))
        price = 3000 + number
        level_orders = [ids.fresh() for _ in range(owners)]
        for index, order_id in enumerate(level_orders):
            case.add(order_id, BID, price, 100 + index)
        row = model.level(BID, price).row
        assert row == max(level.row for level in model.levels.values())
        for index, order_id in enumerate(level_orders):
            case.bind(index, order_id)
        case.drain()

        drains = case.auto_drains
        if own_job:
            case.reduce(busy[44], 1)
        chain_traffic(case, chain, before)
        if how == "unbind":
            for index in range(owners):
                case.unbind(index)
        for index, order_id in enumerate(level_orders):
            if how == "fill" or (how == "mixed" and index == 1):
                records = case.execute(order_id)
                final = FILLED
            elif how == "mixed" and index == 2:
                records = case.reduce(order_id, model.orders[order_id].qty)
                final = CANCELLED
            else:
                records = case.delete(order_id)
                final = CANCELLED
            if how == "unbind":
                assert records == []
            else:
                assert record_slots(records, final) == [index]
        assert model.level(BID, price) is None
        chain_traffic(case, chain, after, start=before)

        second = 4000 + number
        first = alias_of(ids, level_orders[-1]) if alias else ids.fresh()
        case.add(first, BID, second, 50)
        assert model.level(BID, second).row == row
        watched = [ids.fresh() for _ in range(binds)]
        for index, order_id in enumerate(watched):
            case.add(order_id, BID, second, 60 + index)
        for index, order_id in enumerate(watched):
            case.bind(8 + index, order_id)
        records = case.delete(first)
        assert record_slots(records, LIVE) == list(range(8, 8 + binds))
        assert all((record >> 79) & 0xFF == index
                   for index, record in enumerate(sorted(records, key=lambda word: word >> 90)))
        chain_traffic(case, chain, 4, start=before + after)
        assert case.auto_drains == drains, number

        case.comment("Probes at the new level once the own table is quiet")
        case.drain()
        probe_level(case, BID, second)
        case.add(ids.fresh(), BID, second, 70)
        for index in range(binds):
            case.unbind(8 + index)
            probe_level(case, BID, second)
        case.drain()


def unbind_behind_delete(case, ids):
    model = case.model
    for variant in range(-1, 4):
        case.reset("core", 50)
        if variant < 0:
            case.comment("Unbind of slot 3, bound at level D on engine 0, and once its unbound record\n"
                         "is out, a bind of slot 3 to an order at level G on engine 1")
        else:
            case.comment("Unbind behind a long delete, variant %d: slot 3 is bound at the deep level D\n"
                         "on engine 0, its unbind waits there behind a delete that rebalances, and\n"
                         "once the unbound record is out slot 3 is bound to an order at level G on\n"
                         "another engine. G's own order must then keep getting records, and\n"
                         "slot 3 none from D" % variant)
        tree = AvlTree()
        for index in range(100):
            order_id = ids.fresh()
            case.add(order_id, BID, 8000, 10 + index % 40)
            tree.append(order_id)
        assert model.level(BID, 8000).engine == 0
        idle_levels = []
        for engine in range(1, 4):
            price = 8100 + engine
            for index in range(6):
                case.add(ids.fresh(), ASK, price, 20 + index)
            assert model.level(ASK, price).engine == engine
            idle_levels.append(price)
        watched = tree.keys()[60]
        case.bind(3, watched)
        if variant >= 2:
            case.bind(4, tree.keys()[30])
            case.bind(5, tree.keys()[80])
        if variant == 3:
            case.bind(6, model.level(ASK, idle_levels[0]).orders[5].id)
        case.drain()

        drains = case.auto_drains
        if variant >= 0:
            target, score = worst_removal(tree, exclude={watched})
            case.comment("Delete with %d rotations, splice at depth %d" % (score[0], score[1]))
            case.delete(target)
            tree.remove(target)
        if variant in (1, 3):
            second, _ = worst_removal(tree, exclude={watched})
            case.delete(second)
            tree.remove(second)
        records = case.unbind(3)
        assert record_slots(records, UNBOUND) == [3]

        # The slot stays in use until the own table has carried out the unbind, so order
        # entry waits for the unbound record before it binds the slot again.
        case.drain()
        new_order = model.level(ASK, idle_levels[0]).orders[2].id
        assert not case._map_unsettled(scramble(new_order))
        records = case.bind(3, new_order)
        assert record_slots(records, LIVE) == [3]
        if variant >= 2:
            case.unbind(4)
            case.drain()
            assert record_slots(case.bind(4, model.level(ASK, idle_levels[1]).orders[1].id),
                                LIVE) == [4]
        probe_level(case, ASK, idle_levels[0])
        probe_level(case, BID, 8000)
        case.add(ids.fresh(), ASK, idle_levels[0], 30)
        assert 3 in record_slots(probe_level(case, ASK, idle_levels[0]))
        if variant >= 2:
            probe_level(case, ASK, idle_levels[1])
        assert case.auto_drains == drains, variant

        case.comment("Both levels again once every engine is idle")
        case.drain()
        for price in idle_levels[:2]:
            probe_level(case, ASK, price)
        probe_level(case, BID, 8000)
        case.unbind(3)
        probe_level(case, ASK, idle_levels[0])
        case.drain()


def bucket_head_back_to_back(case, ids):
    model = case.model
    bucket = 0x33
    prices = [(column << 7) | (column ^ bucket) for column in range(1, 40)]
    assert all(level_bucket(ASK, price) == level_bucket(ASK, prices[0]) for price in prices)
    for variant in range(4):
        busy, chain = busy_setup(case, ids, 0x15)
        case.comment("Bucket head, variant %d: the head level of an ask bucket is freed and new\n"
                     "levels join that bucket in the next messages, and two or three new levels\n"
                     "join it back to back. Every level of the bucket then gets a message" % variant)
        fresh = iter(prices)
        members = []
        slot = 0
        for _ in range(3):
            price = next(fresh)
            orders = [ids.fresh() for _ in range(3)]
            for index, order_id in enumerate(orders):
                case.add(order_id, ASK, price, 200 + index)
            case.bind(slot, orders[1])
            slot += 1
            members.append(price)
        head_price = next(fresh)
        head = ids.fresh()
        case.add(head, ASK, head_price, 5)
        if variant % 2:
            case.bind(slot, head)
            slot += 1
        case.drain()

        drains = case.auto_drains
        if variant >= 2:
            case.reduce(busy[44], 1)
        chain_traffic(case, chain, 4)
        case.delete(head)
        assert model.level(ASK, head_price) is None
        if variant < 2:
            created = [(alias_of(ids, head), next(fresh))]
        else:
            created = []
        created += [(ids.fresh(), next(fresh)) for _ in range(6 if variant >= 2 else 3)]
        for order_id, price in created:
            case.add(order_id, ASK, price, 300)
        for order_id, price in created[:4]:
            case.bind(slot, order_id)
            slot += 1
        members += [price for _, price in created]
        for price in members:
            probe_level(case, ASK, price)
        assert case.auto_drains == drains, variant

        case.comment("Every bucket level again after a drain, then the live level count")
        case.drain()
        for price in members:
            probe_level(case, ASK, price)
        case.read(REG_LIVE_LEVELS)
        case.read(REG_NOT_FOUND)


# Random traffic

class Traffic:
    """Random messages and own events against the model, with the case's drain rules."""

    def __init__(self, case, seed, max_live=250, slots=40, prices=24, far=True):
        self.case = case
        self.model = case.model
        self.rng = random.Random(seed)
        self.ids = Ids(seed + 1)
        self.max_live = max_live
        self.slots = slots
        self.gone = []
        self.pending_adds = []
        self.reserve_steps = 0
        keys = []
        for step in range(prices):
            keys.append((BID, 6000 - step))
            keys.append((ASK, 6001 + step))
        if far:
            for step in range(1, 5):
                keys.append((BID, 6000 - 128 * step))
                keys.append((ASK, 6001 + 128 * step))
            keys += [(BID, 0), (ASK, 0xFFFFFFFF), (BID, 0x80000000)]
        self.keys = keys

    def quantity(self):
        roll = self.rng.random()
        if roll < 0.05:
            return 0
        if roll < 0.10:
            return self.rng.randrange(1 << 24)
        return self.rng.randrange(1, 1000)

    def live_order(self):
        orders = self.model.orders
        if not orders:
            return None
        return self.rng.choice(list(orders.values()))

    def free_slot(self):
        free = [slot for slot in range(self.slots) if self.model.slots[slot].state == FREE]
        quiet = [slot for slot in free if slot not in self.case.busy_slots]
        if quiet:
            return self.rng.choice(quiet)
        if free:
            return self.rng.choice(free)
        return None

    def add(self):
        case = self.case
        if len(self.model.orders) >= self.max_live:
            return self.remove(DELETE)
        fresh = False
        if self.pending_adds and self.rng.random() < 0.5:
            order_id = self.pending_adds.pop(0)
        elif self.gone and self.rng.random() < 0.05:
            order_id = self.gone.pop(self.rng.randrange(len(self.gone)))
        else:
            order_id = self.ids.fresh()
            fresh = True
        if order_id in self.model.orders:
            return

        # Prefer an add that needs no drain, so drains stay rare
        for attempt in range(4):
            if fresh and attempt:
                order_id = self.ids.fresh()
            side, price = self.rng.choice(self.keys)
            if not case._add_unsettled(order_id, side, price):
                break
            if attempt < 3 and self.rng.random() < 0.8:
                existing = list(self.model.levels)
                if existing:
                    side, price = self.rng.choice(existing)
                    if not case._add_unsettled(order_id, side, price):
                        break
        case.add(order_id, side, price, self.quantity())

    def remove(self, kind):
        case = self.case
        order = self.live_order()
        if order is None:
            return
        if kind == EXECUTE and self.rng.random() < 0.5:
            order = order.level.orders[0]
        roll = self.rng.random()
        if kind == DELETE:
            case.delete(order.id)
        elif roll < 0.5 and order.qty > 1:
            if kind == REDUCE:
                case.reduce(order.id, self.rng.randrange(1, order.qty))
            else:
                case.execute(order.id, self.rng.randrange(1, order.qty))
        elif roll < 0.8:
            case.feed(order.id, order.level.side, order.level.price, order.qty, kind)
        else:
            case.feed(order.id, order.level.side, order.level.price,
                      order.qty + self.rng.randrange(1, 100), kind)
        if order.id not in self.model.orders:
            self.gone.append(order.id)

    def missing(self):
        if self.gone and self.rng.random() < 0.5:
            order_id = self.rng.choice(self.gone)
            if order_id in self.model.orders:
                return
        else:
            order_id = self.ids.fresh()
        side, price = self.rng.choice(self.keys)
        self.case.feed(order_id, side, price, self.quantity(), self.rng.choice((REDUCE, EXECUTE, DELETE)))

    def bind(self):
        case = self.case
        slot = self.free_slot()
        roll = self.rng.random()
        if slot is None or roll < 0.1:
            slot = self.rng.randrange(self.slots)
        if roll < 0.6:
            order = self.live_order()
            if order is None:
                return
            case.bind(slot, order.id)
        elif roll < 0.9:
            order_id = self.ids.fresh()
            case.bind(slot, order_id)
            if self.model.slots[slot].state == PENDING:
                self.pending_adds.append(order_id)
        elif self.gone:
            case.bind(slot, self.rng.choice(self.gone))

    def unbind(self):
        states = {FREE: [], PENDING: [], BOUND: []}
        for slot in range(self.slots):
            states[self.model.slots[slot].state].append(slot)
        roll = self.rng.random()
        pick = BOUND if roll < 0.6 else PENDING if roll < 0.85 else FREE
        if not states[pick]:
            pick = FREE
        self.case.unbind(self.rng.choice(states[pick]))

    def registers(self):
        case = self.case
        roll = self.rng.random()
        if roll < 0.25:
            for address in self.rng.sample(COUNTER_REGISTERS + (REG_STATUS,), 3):
                case.read(address)
            case.read(REG_ENGINE_FREE + self.rng.randrange(8))
        elif roll < 0.6:
            most = max(self.model.free_count(engine) for engine in range(self.model.engines))
            reserve = self.rng.choice((255, most, most - 1, most - 3))
            case.write(REG_NODE_RESERVE, max(reserve, 0))
            self.reserve_steps = self.rng.randrange(5, 40)
        elif roll < 0.9:
            case.write(REG_CONTROL, self.rng.choice((1, 1, 2, 3)))
        else:
            case.read(REG_STATUS)
            case.read(REG_NODE_RESERVE)

    def step(self, weights):
        if self.reserve_steps:
            self.reserve_steps -= 1
            if not self.reserve_steps:
                self.case.write(REG_NODE_RESERVE, 0)
                self.case.write(REG_CONTROL, 1)
        action = self.rng.choices(list(weights), list(weights.values()))[0]
        if action == "add":
            self.add()
        elif action in ("delete", "execute", "reduce"):
            self.remove({"delete": DELETE, "execute": EXECUTE, "reduce": REDUCE}[action])
        elif action == "missing":
            self.missing()
        elif action == "bind":
            self.bind()
        elif action == "unbind":
            self.unbind()
        elif action == "reserved":
            self.case.own(self.rng.choice((2, 3)), self.rng.randrange(64), self.ids.fresh())
        elif action == "idle":
            self.case.idle(self.rng.randrange(1, 24))
        elif action == "drain":
            self.case.drain()
        elif action == "registers":
            self.registers()


RANDOM_MIX = {"add": 40, "delete": 18, "execute": 12, "reduce": 8, "missing": 3, "bind": 6,
              "unbind": 4, "reserved": 1, "idle": 5, "drain": 1, "registers": 1}


def case_random(engines):
    case = Case("random", engines)
    traffic = Traffic(case, 505, max_live=300, slots=48)
    case.comment("Random traffic over both sides with binds and unbinds; register reads after drains")
    for _ in range(3000):
        traffic.step(RANDOM_MIX)
    case.write(REG_NODE_RESERVE, 0)
    case.read_counters()
    case.read_engines()
    return case


def case_backpressure(engines):
    case = Case("backpressure", engines)
    traffic = Traffic(case, 606, max_live=120, slots=64, prices=8, far=False)
    mix = {"add": 40, "delete": 20, "execute": 14, "reduce": 8, "missing": 2, "bind": 10,
           "unbind": 3, "reserved": 0.5, "idle": 1, "drain": 0.3}
    case.comment("Random traffic over few levels with many own orders, so most messages give\n"
                 "several records while the testbench holds rank_ready low")
    for _ in range(1800):
        traffic.step(mix)
    case.read_counters()
    return case


# Resets

def case_resets(engines):
    case = Case("resets", engines)
    rng = random.Random(707)
    mix = dict(RANDOM_MIX)
    mix["registers"] = 0
    mix["drain"] = 0.5
    plan = [("core", 50), ("reg", 50), ("both", 50), ("core", 200), ("reg", 120),
            ("both", 60), ("core", 50), ("reg", 50), ("both", 90), ("core", 75)]
    for index, (which, nanoseconds) in enumerate(plan):
        traffic = Traffic(case, 710 + index, max_live=150, slots=32)
        case.comment("Traffic before reset %d (%s, %d ns)" % (index, which, nanoseconds))
        if index % 3 == 0:
            case.write(REG_NODE_RESERVE, 3 + index)
        for _ in range(rng.randrange(120, 220)):
            traffic.step(mix)
        case.comment("Reset in mid-traffic, then a transfer in the first cycle after it")
        case.reset(which, nanoseconds)
        if index % 2 == 0:
            traffic.add()
            traffic.bind()
        else:
            traffic.bind()
            traffic.add()
        for _ in range(40):
            traffic.step(mix)
        case.read_counters()
        case.read(REG_NODE_RESERVE)
        if index % 3 == 2:
            case.read_engines()
    return case


# Registers

def case_registers(engines):
    case = Case("registers", engines)
    ids = Ids(808)
    model = case.model

    case.comment("Every register after reset")
    for address in ALL_REGISTERS:
        case.read(address)
    case.read_engines()

    case.comment("NODE_RESERVE keeps bits 7:0")
    case.write(REG_NODE_RESERVE, 0xFFFFFF17)
    case.read(REG_NODE_RESERVE)
    case.write(REG_NODE_RESERVE, 0)
    case.read(REG_NODE_RESERVE)

    case.comment("Writes to read-only and unused addresses are ignored, CONTROL reads 0")
    for address in (REG_ID, REG_STATUS, REG_FEED_COUNT, REG_LIVE_LEVELS, REG_ENGINE_FREE,
                    REG_ENGINE_FREE + 7, 0x0C, 0x0F, 0x20, 0xFF):
        case.write(address, 0xA5A5A5A5)
    case.write(REG_CONTROL, 0xFFFFFFFC)
    for address in ALL_REGISTERS + (REG_ENGINE_FREE, 0x0C, 0x0F, 0x20, 0xFF):
        case.read(address)

    case.comment("Reads during traffic of registers that traffic does not change")
    orders = []
    for index in range(40):
        order_id = ids.fresh()
        orders.append(order_id)
        case.add(order_id, index % 2, 7000 + index % 5, 10 + index)
        if index == 3:
            case.bind(0, orders[0])
        if index % 8 == 5:
            case.read((REG_ID, REG_CONTROL, REG_NODE_RESERVE, 0x40, REG_STATUS)[index // 8],
                      drain=False)
    for order_id in orders[1:20]:
        case.delete(order_id)
        if order_id == orders[7]:
            case.read(REG_ID, drain=False)

    case.comment("Counters after traffic")
    case.read_counters()
    case.read_engines()

    case.comment("Drops for every drop counter, and not-found messages")
    case.write(REG_NODE_RESERVE, 255)
    case.add(ids.fresh(), BID, 7100, 1)
    case.write(REG_NODE_RESERVE, 0)
    low = ids.rng.getrandbits(8)
    group = [ids.group_member(low, 0x42) for _ in range(9)]
    for member in group:
        case.add(member, ASK, 7200, 2)
    case.feed(ids.fresh(), ASK, 7200, 1, DELETE)
    level_ids = []
    price = 10000
    while len(model.levels) < 256:
        order_id = ids.fresh()
        level_ids.append(order_id)
        case.add(order_id, ASK, price, 1)
        price += 1
    case.add(ids.fresh(), ASK, price, 1)
    case.read_counters()

    case.comment("CONTROL bit 1 clears counters 0x04 to 0x0A but not LIVE_LEVELS or the flag")
    case.write(REG_CONTROL, 2)
    case.read_counters()
    case.comment("CONTROL bit 0 clears the flag")
    case.write(REG_CONTROL, 1)
    case.read(REG_STATUS)
    case.add(ids.fresh(), ASK, price + 1, 1)
    case.write(REG_CONTROL, 3)
    case.read_counters()

    case.comment("Release the levels and read every address")
    for order_id in level_ids:
        case.delete(order_id)
    for address in range(256):
        case.read(address)

    case.comment("One order at bid 800, then 20 deletes of unknown IDs back to back, in turn at\n"
                 "bid 801 (no level) and bid 800 (a level, but no map entry). NOT_FOUND counts\n"
                 "all 20, whichever price comes first")
    case.write(REG_CONTROL, 2)
    case.add(ids.fresh(), BID, 800, 5)
    for first in (801, 800):
        case.drain()
        start = model.read(REG_NOT_FOUND)
        for index in range(20):
            price = first if index % 2 == 0 else 1601 - first
            case.feed(ids.fresh(), BID, price, 0, DELETE)
        case.read(REG_NOT_FOUND)
        assert model.read(REG_NOT_FOUND) == start + 20
    return case


# Latency

def case_latency(engines):
    case = Case("latency", engines)
    ids = Ids(909)
    model = case.model
    case.comment("One own order at the touched level, every message followed by a drain.\n"
                 "The engine keeps the level as an AVL tree in time order. For each size we bind\n"
                 "the own order to the deepest order (longest walk), then add, reduce and execute\n"
                 "the deepest other order, execute another fully and delete the order whose\n"
                 "removal rotates most (deepest splice on a tie), as an AVL tree with successor\n"
                 "splice would do it.")

    # Size sweep on one level
    tree = AvlTree()
    side = BID
    price = 7000
    slot = 0

    def grow(target):
        while len(tree) < target:
            order_id = ids.settled(case, side, price)
            case.add(order_id, side, price, 10 + len(tree) % 50)
            tree.append(order_id)

    def check():
        assert tree.keys() == [order.id for order in model.level(side, price).orders]

    sizes = (1, 2, 3, 4, 7, 8, 16, 32, 64, 128, 192, 254, 255)
    for size in sizes:
        grow(size)
        case.drain()
        case.comment("Tree of %d orders, height %d" % (len(tree), tree.tree_height()))
        own = deepest(tree)
        case.bind(slot, own)
        case.drain()
        if len(tree) < 255:
            order_id = ids.fresh()
            case.add(order_id, side, price, 33)
            tree.append(order_id)
            case.drain()
        target = deepest(tree, exclude={own}) or own
        case.reduce(target, 1)
        case.drain()
        case.execute(target, 1)
        case.drain()
        if len(tree) > 1:
            target = deepest(tree, exclude={own})
            case.execute(target)
            tree.remove(target)
            case.drain()
        if len(tree) > 1:
            target, score = worst_removal(tree, exclude={own})
            case.comment("Delete with %d rotations, splice at depth %d" % (score[0], score[1]))
            case.delete(target)
            tree.remove(target)
            case.drain()
        if size in (16, 255):
            case.comment("Own order filled")
            case.execute(own)
            tree.remove(own)
        elif size == 128:
            case.comment("Own order cancelled")
            case.delete(own)
            tree.remove(own)
        else:
            case.unbind(slot)
        case.drain()
        check()

    # Tall sparse trees
    case.comment("Sparse trees of heights 8 to 11 at four new levels, built by appends and by\n"
                 "deletes of leaves that keep every height on the right spine. Their left\n"
                 "subtrees are minimal (Fibonacci) AVL trees, so removing the leaf at the end of\n"
                 "the path that always takes the shorter child rotates at every level on the way\n"
                 "up: up to five rotations at height 11 (232 orders)")
    builds = []
    for index, height in enumerate((11, 10, 9, 8)):
        operations, most = tall_tree_recipe(height)
        assert most <= 255
        keys = {}
        builds.append({"side": ASK, "price": 7100 + index, "operations": operations, "keys": keys,
                       "tree": AvlTree(), "height": height})
    position = 0
    while any(position < len(build["operations"]) for build in builds):
        for build in builds:
            if position >= len(build["operations"]):
                continue
            operation, key = build["operations"][position]
            if operation == "add":
                order_id = ids.settled(case, build["side"], build["price"])
                build["keys"][key] = order_id
                case.add(order_id, build["side"], build["price"], 1 + key % 97)
                build["tree"].append(order_id)
            else:
                order_id = build["keys"][key]
                case.delete(order_id)
                build["tree"].remove(order_id)
        position += 1
    case.drain()
    for build in builds:
        tree = build["tree"]
        assert tree.keys() == [order.id for order in model.level(build["side"], build["price"]).orders]
        case.comment("Height %d tree of %d orders" % (tree.tree_height(), len(tree)))
        target, score = worst_removal(tree)
        own = deepest(tree, exclude={target})
        case.bind(slot, own)
        case.drain()
        case.comment("Delete with %d rotations, splice at depth %d" % (score[0], score[1]))
        case.delete(target)
        tree.remove(target)
        case.drain()
        target, score = worst_removal(tree, exclude={own}, measure="walk")
        case.comment("Delete with %d rotations, splice at depth %d" % (score[1], score[0] - score[1]))
        case.delete(target)
        tree.remove(target)
        case.drain()
        case.reduce(own, 1)
        case.drain()
        case.unbind(slot)
        case.drain()
    return case


# Workload

def depth_profile(distance):
    return int(round(8 + 30 * math.exp(-distance / 8.0)))


def case_workload(engines, messages=12000):
    case = Case("workload", engines, strict=False)
    rng = random.Random(1001)
    ids = Ids(1002)
    model = case.model
    touches = (50040, 50044, 50048, 50045, 50051)
    assert touches[2] % 128 == 0
    depth = 32
    recent = {}
    born = {}
    slot_used = {}
    stats = {"own_replaced": 0, "most_used": 0}

    def wanted(touch):
        levels = {}
        for distance in range(depth):
            levels[(BID, touch - 1 - distance)] = depth_profile(distance)
            levels[(ASK, touch + distance)] = depth_profile(distance)
        return levels

    def own_levels(touch):
        return [(BID, touch - 1 - distance) for distance in range(4)] + \
               [(ASK, touch + distance) for distance in range(4)]

    def own_count(key):
        return sum(1 for slot in model.slots
                   if slot.state in (BOUND, PENDING) and slot_level.get(id(slot)) == key)

    slot_level = {}
    queued_own = {}

    def quiet_slot(now):
        for slot_number in range(64):
            slot = model.slots[slot_number]
            if slot.state == FREE and now - slot_used.get(slot_number, -10 ** 6) > 1500:
                return slot_number
        raise AssertionError("no quiet slot")

    def use_slot(slot_number, now):
        slot_used[slot_number] = now

    def note(now):
        for slot_number in model.last.touched_slots:
            use_slot(slot_number, now)
        if model.last.emptied_level is not None:
            recent[model.last.emptied_level] = now
        if model.last.new_level:
            born[model.last.new_level] = now
        used = max(255 - model.free_count(engine) for engine in range(model.engines))
        stats["most_used"] = max(stats["most_used"], used)
        assert model.last.drop is None, "workload drop"

    case.comment("Sustained workload: 64 levels (32 a side) around the touch, deeper near it,\n"
                 "about 1,000 live orders, 16 own orders at the four best levels of each side")

    # Fill
    touch = touches[0]
    targets = wanted(touch)
    order = sorted(targets, key=lambda key: (-targets[key], key))
    now = 0
    for key in order:
        own_spots = []
        if key in own_levels(touch):
            own_spots = [targets[key] // 3, 2 * targets[key] // 3]
        for index in range(targets[key]):
            order_id = ids.fresh()
            if index in own_spots:
                slot_number = quiet_slot(now)
                case.bind(slot_number, order_id)
                slot_level[id(model.slots[slot_number])] = key
                use_slot(slot_number, now)
            case.add(order_id, key[0], key[1], rng.randrange(1, 400))
            note(now)
            now += 1
    case.drain()
    fill = len(model.orders)
    case.comment("Fill done: %d live orders in %d levels." % (fill, len(model.levels)))
    case.comment("Measurement window: every F and O line from here to the next D")

    # Window
    counts = {ADD: 0, DELETE: 0, EXECUTE: 0, REDUCE: 0}
    phase_length = messages // len(touches)
    for message in range(messages):
        now += 1
        if message % phase_length == 0 and message // phase_length < len(touches):
            touch = touches[message // phase_length]
            targets = wanted(touch)
            case.comment("Touch at %d" % touch)

            # Own orders off the new own levels are cancelled
            for slot_number, slot in enumerate(model.slots):
                if slot.state == BOUND and slot_level.get(id(slot)) not in own_levels(touch):
                    queued_own.setdefault("cancel", []).append(slot.order.id)

        # Own orders topped up by a bind ahead of the add
        for key in own_levels(touch):
            if own_count(key) + len(queued_own.get(key, [])) < 2:
                slot_number = quiet_slot(now)
                order_id = ids.fresh()
                case.bind(slot_number, order_id)
                slot_level[id(model.slots[slot_number])] = key
                use_slot(slot_number, now)
                queued_own.setdefault(key, []).append(order_id)
                stats["own_replaced"] += 1

        roll = rng.random()
        kind = ADD if roll < 0.45 else DELETE if roll < 0.80 else EXECUTE if roll < 0.95 else REDUCE
        counts[kind] += 1

        if kind == ADD:
            # New levels one at a time, so each engine choice sees the last level's growth
            young = any(now - born.get(key, -10 ** 6) < 2000 and len(level.orders) < targets.get(key, 0) // 2
                        for key, level in model.levels.items())

            def open_key(key):
                if now - recent.get(key, -10 ** 6) <= 512:
                    return False
                return not young or model.level(*key) is not None

            pending_keys = [key for key in queued_own if key != "cancel" and queued_own[key]
                            and open_key(key)]
            if pending_keys:
                key = pending_keys[0]
                order_id = queued_own[key].pop(0)
            else:
                choices = [key for key in targets if open_key(key)]
                weights = []
                for key in choices:
                    level = model.level(*key)
                    current = len(level.orders) if level else 0
                    weights.append(max(targets[key] - current, 0) + 0.3)
                key = rng.choices(choices, weights)[0]
                order_id = ids.fresh()
            case.add(order_id, key[0], key[1], rng.randrange(1, 400))
        else:
            target = None
            if kind == DELETE and queued_own.get("cancel"):
                order_id = queued_own["cancel"].pop(0)
                target = model.orders.get(order_id)
            if target is None and kind == EXECUTE:
                side = rng.randrange(2)
                levels = [level for key, level in model.levels.items() if key[0] == side]
                if levels:
                    best = max(levels, key=lambda level: level.price if side == BID else -level.price)
                    target = best.orders[0]
            if target is None and kind == DELETE:
                stale = [level for key, level in model.levels.items() if key not in targets]
                if stale and rng.random() < 0.7:
                    target = rng.choice(rng.choice(stale).orders)
            if target is None:
                for _ in range(20):
                    candidate = rng.choice(list(model.orders.values()))
                    key = (candidate.level.side, candidate.level.price)
                    if len(candidate.level.orders) > 1 or key not in targets:
                        target = candidate
                        break
            if target is None:
                target = rng.choice(list(model.orders.values()))
            if kind == DELETE:
                case.delete(target.id)
            elif kind == EXECUTE:
                full = rng.random() < 0.7 or target.qty < 2
                case.execute(target.id, None if full else rng.randrange(1, target.qty))
            else:
                partial = rng.random() < 0.9 and target.qty > 1
                case.reduce(target.id, rng.randrange(1, target.qty) if partial else target.qty)
        note(now)

    case.drain()
    loose = engine_margin(case)
    case.comment("End of the measurement window: %d feed messages (%d add, %d delete, %d execute,\n"
                 "%d reduce), %d own orders placed, %d live orders at the end. The most used\n"
                 "engine peaked at %d of 255 nodes, and at %d when new levels may take any engine\n"
                 "within 8 free nodes of the best (five replays), so no drop is expected."
                 % (messages, counts[ADD], counts[DELETE], counts[EXECUTE], counts[REDUCE],
                    stats["own_replaced"], len(model.orders), stats["most_used"], loose))
    for address in (REG_MAP_DROPS, REG_NODE_DROPS, REG_LEVEL_DROPS, REG_STATUS, REG_FEED_COUNT,
                    REG_OWN_COUNT, REG_RECORD_COUNT, REG_NOT_FOUND, REG_LIVE_LEVELS):
        case.read(address)
    return case


class LooseEngineModel(QrtModel):
    """Model whose new levels may go to any engine near the most free one, as can happen in the
    block when removals are still in flight at the level's creation."""

    def __init__(self, engines, seed, slack):
        self.rng = random.Random(seed)
        self.slack = slack
        super().__init__(engines)

    def choose_engine(self):
        best = max(self.free_count(engine) for engine in range(self.engines))
        if best <= self.node_reserve:
            return None
        near = [engine for engine in range(self.engines)
                if self.free_count(engine) >= best - self.slack
                and self.free_count(engine) > self.node_reserve]
        return self.rng.choice(near)


def engine_margin(case, replays=5, slack=8):
    """Most nodes used in one engine when the workload is replayed with loose engine choice."""
    most = 0
    for seed in range(replays):
        model = LooseEngineModel(case.model.engines, seed, slack)
        for line in case.lines:
            if line.startswith("F "):
                model.feed(int(line[2:], 16))
            elif line.startswith("O "):
                model.own(int(line[2:], 16))
            else:
                continue
            assert model.last.drop is None, "drop with loose engine choice"
            used = max(255 - model.free_count(engine) for engine in range(model.engines))
            most = max(most, used)
    return most


BUILDERS = {
    "basic": case_basic,
    "capacity": case_capacity,
    "alias": case_alias,
    "hazards": case_hazards,
    "own_count": case_own_count,
    "backpressure": case_backpressure,
    "resets": case_resets,
    "latency": case_latency,
    "workload": case_workload,
    "registers": case_registers,
    "random": case_random,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser.add_argument("folder", nargs="?", default=os.path.join(repository, "tests", "cases"))
    parser.add_argument("--engines", type=int, default=6)
    parser.add_argument("--only", nargs="*", default=None)
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)
    for name in arguments.only or RUNS:
        case = BUILDERS[name](arguments.engines)
        case.save(arguments.folder)
        counts = case.counts()
        print("%-13s F %6d  O %5d  E %6d  D %5d  R %4d  W %3d  Z %2d  about %d cycles"
              % (name, counts.get("F", 0), counts.get("O", 0), counts.get("E", 0),
                 counts.get("D", 0), counts.get("R", 0), counts.get("W", 0), counts.get("Z", 0),
                 case.cycles()))


if __name__ == "__main__":
    main()
