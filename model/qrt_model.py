"""Reference model of the queue-position tracker as seen at its ports and registers."""

MASK32 = 0xFFFFFFFF
SEQ_MASK = (1 << 23) - 1
QTY_MASK = (1 << 24) - 1

# Feed message types
ADD = 0
REDUCE = 1
EXECUTE = 2
DELETE = 3

# Own event operations
BIND = 0
UNBIND = 1

# Record status codes
LIVE = 0
INCOMPLETE = 1
FILLED = 2
CANCELLED = 3
NOT_FOUND = 4
UNBOUND = 5
REJECTED = 6

# Register addresses
REG_ID = 0x00
REG_STATUS = 0x01
REG_CONTROL = 0x02
REG_NODE_RESERVE = 0x03
REG_FEED_COUNT = 0x04
REG_OWN_COUNT = 0x05
REG_RECORD_COUNT = 0x06
REG_MAP_DROPS = 0x07
REG_NODE_DROPS = 0x08
REG_LEVEL_DROPS = 0x09
REG_NOT_FOUND = 0x0A
REG_LIVE_LEVELS = 0x0B
REG_ENGINE_FREE = 0x10

COUNTERS = (REG_FEED_COUNT, REG_OWN_COUNT, REG_RECORD_COUNT, REG_MAP_DROPS,
            REG_NODE_DROPS, REG_LEVEL_DROPS, REG_NOT_FOUND)

LEVEL_ROWS = 256
NODES = 255
SLOTS = 64
OWN_ENGINE = 7
MAP_SALT = (0x00, 0x5A, 0xA5, 0x3C)


# ID scramble

def rotl32(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def scramble_round(value):
    return rotl32(value, 3) ^ rotl32(value, 11) ^ rotl32(value, 24) ^ 0x9E3779B9


def scramble(order_id):
    left = (order_id >> 32) & MASK32
    right = order_id & MASK32
    r1 = left ^ scramble_round(right)
    r2 = right ^ scramble_round(r1)
    return (r1 << 32) | r2


def unscramble(scr):
    r1 = (scr >> 32) & MASK32
    r2 = scr & MASK32
    right = r2 ^ scramble_round(r1)
    left = r1 ^ scramble_round(right)
    return (left << 32) | right


# Map and level hashes

def map_tag(scr):
    return (scr >> 8) & 0xFFFFF


def map_fold(tag):
    return (tag & 0xFF) ^ ((tag >> 8) & 0xFF) ^ ((tag >> 16) & 0xF)


def map_hash(tag, bank):
    fold = map_fold(tag)
    amount = 2 * bank
    rotated = ((fold << amount) | (fold >> (8 - amount))) & 0xFF
    return rotated ^ MAP_SALT[bank]


def map_rows(scr):
    tag = map_tag(scr)
    low = scr & 0xFF
    return [low ^ map_hash(tag, bank) for bank in range(4)]


def level_bucket(side, price):
    key = (side << 32) | price
    return ((key & 0x7F) ^ ((key >> 7) & 0x7F) ^ ((key >> 14) & 0x7F)
            ^ ((key >> 21) & 0x7F) ^ ((key >> 28) & 0x1F))


def level_key(side, price):
    return ((side << 32) | price) >> 7


# Port words

def feed_word(order_id, price, qty, side, kind):
    return (order_id << 64) | (price << 32) | (qty << 8) | (side << 4) | kind


def own_word(operation, slot, order_id=0):
    return (operation << 70) | (slot << 64) | order_id


def record_word(slot, status, orders, shares, qty, seq):
    return ((slot << 90) | (status << 87) | (orders << 79) | (shares << 47)
            | (qty << 23) | seq)


def decode_feed(word):
    return {
        "id": word >> 64,
        "price": (word >> 32) & MASK32,
        "qty": (word >> 8) & QTY_MASK,
        "side": (word >> 4) & 1,
        "kind": word & 3,
    }


def decode_own(word):
    return {
        "op": (word >> 70) & 3,
        "slot": (word >> 64) & 0x3F,
        "id": word & ((1 << 64) - 1),
    }


def decode_record(word):
    return {
        "slot": (word >> 90) & 0x3F,
        "status": (word >> 87) & 7,
        "orders": (word >> 79) & 0xFF,
        "shares": (word >> 47) & MASK32,
        "qty": (word >> 23) & QTY_MASK,
        "seq": word & SEQ_MASK,
    }


class ConditionOfUse(Exception):
    """Input that the specification leaves undefined."""


class IdMap:
    """Four banks of 256 rows with two 32-bit entries each, placed as the RTL does."""

    def __init__(self):
        self.banks = [[[0, 0] for _ in range(256)] for _ in range(4)]

    @staticmethod
    def entry(engine, node, tag):
        return (1 << 31) | (engine << 28) | (node << 20) | tag

    @staticmethod
    def fields(word):
        return (word >> 28) & 7, (word >> 20) & 0xFF, word & 0xFFFFF

    def lookup(self, scr):
        tag = map_tag(scr)
        hits = []
        for bank, row in enumerate(map_rows(scr)):
            for way, word in enumerate(self.banks[bank][row]):
                if word >> 31 and (word & 0xFFFFF) == tag:
                    engine, node, _ = self.fields(word)
                    hits.append((bank, way, engine, node))
        return hits

    def free_ways(self, scr):
        rows = map_rows(scr)
        return sum(1 for bank in range(4) for word in self.banks[bank][rows[bank]] if not word >> 31)

    def insert(self, scr, engine, node):
        """Place one entry; returns (placed, positions written)."""
        tag = map_tag(scr)
        rows = map_rows(scr)
        new = self.entry(engine, node, tag)

        # Least loaded row, lowest bank on a tie
        best_bank = None
        best_free = 0
        for bank in range(4):
            free = sum(1 for word in self.banks[bank][rows[bank]] if not word >> 31)
            if free > best_free:
                best_bank = bank
                best_free = free
        if best_bank is not None:
            row = self.banks[best_bank][rows[best_bank]]
            way = 0 if not row[0] >> 31 else 1
            row[way] = new
            return True, [(best_bank, rows[best_bank])]

        # One displacement, victims in bank and way order
        for bank in range(4):
            for way in range(2):
                victim = self.banks[bank][rows[bank]][way]
                victim_tag = victim & 0xFFFFF
                victim_low = rows[bank] ^ map_hash(victim_tag, bank)
                for other in range(4):
                    if other == bank:
                        continue
                    other_row = victim_low ^ map_hash(victim_tag, other)
                    target = self.banks[other][other_row]
                    for other_way in range(2):
                        if not target[other_way] >> 31:
                            target[other_way] = victim
                            self.banks[bank][rows[bank]][way] = new
                            return True, [(bank, rows[bank]), (other, other_row)]
        return False, []

    def can_insert(self, scr):
        if self.free_ways(scr):
            return True
        rows = map_rows(scr)
        for bank in range(4):
            for way in range(2):
                victim_tag = self.banks[bank][rows[bank]][way] & 0xFFFFF
                victim_low = rows[bank] ^ map_hash(victim_tag, bank)
                for other in range(4):
                    if other == bank:
                        continue
                    target = self.banks[other][victim_low ^ map_hash(victim_tag, other)]
                    if not target[0] >> 31 or not target[1] >> 31:
                        return True
        return False

    def clear(self, scr, engine, node):
        """Clear the first matching entry by a fresh lookup; returns (bank, row, S[27:0])."""
        tag = map_tag(scr)
        for bank, row in enumerate(map_rows(scr)):
            entries = self.banks[bank][row]
            for way in range(2):
                word = entries[way]
                if word >> 31 and self.fields(word) == (engine, node, tag):
                    entries[way] = 0
                    return bank, row, scr & 0xFFFFFFF
        return None

    def used(self):
        return sum(1 for bank in self.banks for row in bank for word in row if word >> 31)


class Order:
    __slots__ = ("id", "scr", "qty", "engine", "node", "level")

    def __init__(self, order_id, scr, qty, engine, node, level):
        self.id = order_id
        self.scr = scr
        self.qty = qty
        self.engine = engine
        self.node = node
        self.level = level


class Level:
    __slots__ = ("side", "price", "row", "engine", "orders", "marked")

    def __init__(self, side, price, row, engine):
        self.side = side
        self.price = price
        self.row = row
        self.engine = engine
        self.orders = []
        self.marked = False


FREE = "free"
PENDING = "pending"
BOUND = "bound"


class Slot:
    __slots__ = ("state", "id", "scr", "order")

    def __init__(self):
        self.state = FREE
        self.id = 0
        self.scr = 0
        self.order = None


class Effects:
    """What one message did, for case generators that must know what is still in flight."""

    def __init__(self):
        self.records = []
        self.drop = None
        self.freed_engine = None
        self.emptied_level = None
        self.marked_freed = False
        self.cleared_rows = []
        self.displaced = False
        self.new_level = None
        self.touched_slots = set()


class QrtModel:
    def __init__(self, engines=6):
        if not 4 <= engines <= 7:
            raise ValueError("N_ENGINES must be 4 to 7")
        self.engines = engines
        self.reset()

    # Core reset

    def reset(self):
        self.map = IdMap()
        self.levels = {}
        self.orders = {}
        self.free_nodes = [set(range(1, NODES + 1)) for _ in range(self.engines)]
        self.nodes = [dict() for _ in range(self.engines)]
        self.free_rows = set(range(LEVEL_ROWS))
        self.slots = [Slot() for _ in range(SLOTS)]
        self.book_incomplete = False
        self.node_reserve = 0
        self.counters = {address: 0 for address in COUNTERS}
        self.seq = 0
        self.last = Effects()
        self.ambiguous_binds = 0
        self.displacements = 0

    # Queries

    def free_count(self, engine):
        return len(self.free_nodes[engine])

    def level(self, side, price):
        return self.levels.get((side, price))

    def rank(self, order):
        ahead = 0
        shares = 0
        for other in order.level.orders:
            if other is order:
                return ahead, shares
            ahead += 1
            shares += other.qty
        raise AssertionError("order not in its level")

    def choose_engine(self):
        """Engine for a new level, or None when even the best is at NODE_RESERVE or below."""
        best = 0
        for engine in range(1, self.engines):
            if self.free_count(engine) > self.free_count(best):
                best = engine
        if self.free_count(best) <= self.node_reserve:
            return None
        return best

    def predict_add(self, order_id, side, price):
        """Which capacity check would drop this add, without changing anything."""
        level = self.levels.get((side, price))
        if level is None and not self.free_rows:
            return "level"
        if level is not None:
            if not self.free_nodes[level.engine]:
                return "node"
        elif self.choose_engine() is None:
            return "node"
        if not self.map.can_insert(scramble(order_id)):
            return "map"
        return None

    def live_status(self, level):
        if level.marked or self.book_incomplete:
            return INCOMPLETE
        return LIVE

    def _count(self, address, amount=1):
        self.counters[address] = (self.counters[address] + amount) & MASK32

    def _next_seq(self):
        seq = self.seq
        self.seq = (self.seq + 1) & SEQ_MASK
        return seq

    def _emit(self, slot, status, orders, shares, qty, seq):
        self.last.records.append(record_word(slot, status, orders, shares, qty, seq))
        self.last.touched_slots.add(slot)
        self._count(REG_RECORD_COUNT)

    def _level_records(self, level, seq, removed_slots):
        """Records of every own order bound at a level, plus the removed ones, in slot order."""
        if not removed_slots and not any(
                slot.state == BOUND and slot.order.level is level for slot in self.slots):
            return
        ranks = {}
        ahead = 0
        shares = 0
        for order in level.orders:
            ranks[id(order)] = (ahead, shares)
            ahead += 1
            shares += order.qty
        status = self.live_status(level)
        for slot_number, slot in enumerate(self.slots):
            if slot_number in removed_slots:
                final_status, orders_ahead, shares_ahead = removed_slots[slot_number]
                self._emit(slot_number, final_status, orders_ahead, shares_ahead, 0, seq)
            elif slot.state == BOUND and slot.order.level is level:
                orders_ahead, shares_ahead = ranks[id(slot.order)]
                self._emit(slot_number, status, orders_ahead, shares_ahead, slot.order.qty, seq)

    # Feed port

    def feed(self, word):
        fields = decode_feed(word)
        self.last = Effects()
        seq = self._next_seq()
        self._count(REG_FEED_COUNT)
        if fields["kind"] == ADD:
            self._add(fields, seq)
        else:
            self._remove(fields, seq)
        return self.last.records

    def _add(self, fields, seq):
        order_id = fields["id"]
        if order_id in self.orders:
            raise ConditionOfUse("add of live order ID %016x" % order_id)
        scr = scramble(order_id)
        key = (fields["side"], fields["price"])
        level = self.levels.get(key)

        # Level row
        if level is None and not self.free_rows:
            self._count(REG_LEVEL_DROPS)
            self.book_incomplete = True
            self.last.drop = "level"
            return

        # Engine and node
        if level is not None:
            engine = level.engine
            if not self.free_nodes[engine]:
                self._count(REG_NODE_DROPS)
                level.marked = True
                self.last.drop = "node"
                return
        else:
            engine = self.choose_engine()
            if engine is None:
                self._count(REG_NODE_DROPS)
                self.book_incomplete = True
                self.last.drop = "node"
                return
        node = min(self.free_nodes[engine])

        # Pending slots hit by the ID, aliases included
        own_hits = [hit_node & 0x3F for _, _, hit_engine, hit_node in self.map.lookup(scr)
                    if hit_engine == OWN_ENGINE]

        # Map entry
        placed, written = self.map.insert(scr, engine, node)
        if not placed:
            self._count(REG_MAP_DROPS)
            if level is not None:
                level.marked = True
            else:
                self.book_incomplete = True
            self.last.drop = "map"
            return
        if len(written) > 1:
            self.last.displaced = True
            self.displacements += 1

        # Commit
        if level is None:
            row = min(self.free_rows)
            self.free_rows.remove(row)
            level = Level(key[0], key[1], row, engine)
            self.levels[key] = level
            self.last.new_level = key
        self.free_nodes[engine].remove(node)
        order = Order(order_id, scr, fields["qty"], engine, node, level)
        self.nodes[engine][node] = order
        self.orders[order_id] = order
        level.orders.append(order)

        # Pending bind of this ID
        for slot_number in own_hits:
            slot = self.slots[slot_number]
            if slot.state == PENDING and slot.scr >> 28 == scr >> 28:
                slot.state = BOUND
                slot.order = order
                cleared = self.map.clear(scr, OWN_ENGINE, slot_number)
                if cleared is not None:
                    self.last.cleared_rows.append(cleared)
                break

        self._level_records(level, seq, {})

    def _find(self, scr, engine, candidates):
        for _, _, _, node in candidates:
            order = self.nodes[engine].get(node)
            if order is not None and order.scr == scr:
                return order
        return None

    def _remove(self, fields, seq):
        order_id = fields["id"]
        kind = fields["kind"]
        scr = scramble(order_id)
        key = (fields["side"], fields["price"])
        live = self.orders.get(order_id)
        if live is not None and (live.level.side, live.level.price) != key:
            raise ConditionOfUse("message for %016x names another level" % order_id)
        level = self.levels.get(key)
        if level is None:
            self._count(REG_NOT_FOUND)
            return

        candidates = [hit for hit in self.map.lookup(scr) if hit[2] == level.engine]
        order = self._find(scr, level.engine, candidates)
        if order is None:
            self._count(REG_NOT_FOUND)
            return

        amount = fields["qty"]
        if kind != DELETE and amount < order.qty:
            order.qty -= amount
            self._level_records(level, seq, {})
            return

        # Removal
        orders_ahead, shares_ahead = self.rank(order)
        final_status = FILLED if kind == EXECUTE else CANCELLED
        removed_slots = {}
        for slot_number, slot in enumerate(self.slots):
            if slot.state == BOUND and slot.order is order:
                removed_slots[slot_number] = (final_status, orders_ahead, shares_ahead)
                slot.state = FREE
                slot.order = None
        level.orders.remove(order)
        del self.orders[order_id]
        del self.nodes[order.engine][order.node]
        self.free_nodes[order.engine].add(order.node)
        self.last.freed_engine = order.engine
        cleared = self.map.clear(scr, order.engine, order.node)
        if cleared is not None:
            self.last.cleared_rows.append(cleared)
        self._level_records(level, seq, removed_slots)

        # Level row
        if not level.orders:
            del self.levels[key]
            self.free_rows.add(level.row)
            self.last.emptied_level = key
            if level.marked:
                self.book_incomplete = True
                self.last.marked_freed = True

    # Own port

    def own(self, word):
        fields = decode_own(word)
        self.last = Effects()
        seq = self._next_seq()
        self._count(REG_OWN_COUNT)
        slot_number = fields["slot"]
        self.last.touched_slots.add(slot_number)

        # Reserved operations take a sequence number and count as own events, nothing else
        if fields["op"] == BIND:
            self._bind(slot_number, fields["id"], seq)
        elif fields["op"] == UNBIND:
            self._unbind(slot_number, seq)
        return self.last.records

    def _bind(self, slot_number, order_id, seq):
        slot = self.slots[slot_number]
        if slot.state != FREE:
            self._emit(slot_number, REJECTED, 0, 0, 0, seq)
            return
        scr = scramble(order_id)
        order_hits = [hit for hit in self.map.lookup(scr) if hit[2] != OWN_ENGINE]

        # Only the first order hit's engine is asked, so an ID that is live in one engine but
        # has a live alias found first in another engine is answered not found
        if order_hits:
            engine = order_hits[0][2]
            candidates = [hit for hit in order_hits if hit[2] == engine]
            order = self._find(scr, engine, candidates)
            if order is None:
                if order_id in self.orders:
                    self.ambiguous_binds += 1

                # NOT_FOUND counts feed removals only
                self._emit(slot_number, NOT_FOUND, 0, 0, 0, seq)
                return
            slot.state = BOUND
            slot.id = order_id
            slot.scr = scr
            slot.order = order
            orders_ahead, shares_ahead = self.rank(order)
            self._emit(slot_number, self.live_status(order.level), orders_ahead, shares_ahead,
                       order.qty, seq)
            return

        # A bind that finds no map room is rejected and counts in no drop counter
        placed, written = self.map.insert(scr, OWN_ENGINE, slot_number)
        if not placed:
            self._emit(slot_number, REJECTED, 0, 0, 0, seq)
            return
        if len(written) > 1:
            self.last.displaced = True
            self.displacements += 1
        slot.state = PENDING
        slot.id = order_id
        slot.scr = scr
        slot.order = None

    def _unbind(self, slot_number, seq):
        slot = self.slots[slot_number]
        if slot.state == PENDING:
            cleared = self.map.clear(slot.scr, OWN_ENGINE, slot_number)
            if cleared is not None:
                self.last.cleared_rows.append(cleared)
        slot.state = FREE
        slot.order = None
        self._emit(slot_number, UNBOUND, 0, 0, 0, seq)

    # Register port

    def read(self, address):
        if address == REG_ID:
            return 0x51520100 | self.engines
        if address == REG_STATUS:
            return 1 | (int(self.book_incomplete) << 1)
        if address == REG_NODE_RESERVE:
            return self.node_reserve
        if address in self.counters:
            return self.counters[address]
        if address == REG_LIVE_LEVELS:
            return len(self.levels)
        if REG_ENGINE_FREE <= address < REG_ENGINE_FREE + 8:
            engine = address - REG_ENGINE_FREE
            return self.free_count(engine) if engine < self.engines else 0
        return 0

    def write(self, address, data):
        if address == REG_CONTROL:
            if data & 1:
                self.book_incomplete = False
            if data & 2:
                for counter in COUNTERS:
                    self.counters[counter] = 0
        elif address == REG_NODE_RESERVE:
            self.node_reserve = data & 0xFF
