"""Hand-worked checks of the reference model's rules."""

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from avl_tree import AvlTree, tall_tree_recipe, worst_removal  # noqa: E402
from qrt_model import (  # noqa: E402
    ADD, BIND, CANCELLED, DELETE, EXECUTE, FILLED, INCOMPLETE, LIVE, NOT_FOUND, REDUCE,
    REJECTED, UNBIND, UNBOUND, QrtModel, decode_record, feed_word, level_bucket, map_fold,
    map_hash, map_rows, own_word, scramble, unscramble)


def records(model, word, own=False):
    raw = model.own(word) if own else model.feed(word)
    return [decode_record(record) for record in raw]


def rank(record):
    return record["status"], record["orders"], record["shares"], record["qty"]


def add(model, order_id, price, qty, side=0):
    return records(model, feed_word(order_id, price, qty, side, ADD))


def remove(model, order_id, price, qty, kind, side=0):
    return records(model, feed_word(order_id, price, qty, side, kind))


def bind(model, slot, order_id):
    return records(model, own_word(BIND, slot, order_id), own=True)


def unbind(model, slot):
    return records(model, own_word(UNBIND, slot), own=True)


def group_id(rng, low, fold):
    """An ID whose map rows are shared by every ID with this S[7:0] and fold."""
    middle = rng.getrandbits(8)
    top = rng.getrandbits(4)
    tag = (top << 16) | (middle << 8) | (fold ^ middle ^ top)
    return unscramble((rng.getrandbits(36) << 28) | (tag << 8) | low)


# Hashes

def test_scramble_vector_and_inverse():
    assert scramble(0x0123456789ABCDEF) == 0x63AC84224CBA2ADC
    rng = random.Random(1)
    for _ in range(2000):
        value = rng.getrandbits(64)
        assert unscramble(scramble(value)) == value
        assert scramble(unscramble(value)) == value


def test_map_hash_and_bucket_vectors():
    assert [map_hash(0x12345, bank) for bank in range(4)] == [0x67, 0xC7, 0xD3, 0xE5]
    assert level_bucket(1, 0x12345) == 0x17


def test_bucket_unique_within_aligned_block():
    rng = random.Random(2)
    for _ in range(300):
        side = rng.randrange(2)
        base = rng.getrandbits(32) & ~0x7F
        buckets = {level_bucket(side, base + offset) for offset in range(128)}
        assert len(buckets) == 128


def test_bucket_window_of_128_gives_at_most_two_per_bucket():
    rng = random.Random(3)
    starts = [rng.getrandbits(32) - 200 for _ in range(300)] + [1, 0x3F81, 0x1FFF81]
    for start in starts:
        for side in (0, 1):
            count = {}
            for price in range(max(start, 0), max(start, 0) + 128):
                bucket = level_bucket(side, price & 0xFFFFFFFF)
                count[bucket] = count.get(bucket, 0) + 1
            assert max(count.values()) <= 2

    # Windows that cross a 128-tick boundary can share a bucket
    assert level_bucket(0, 1) == level_bucket(0, 128)


# Ranks

def test_ranks_after_each_message_type():
    model = QrtModel()
    assert add(model, 0xA0, 500, 100) == []
    assert rank(bind(model, 0, 0xA0)[0]) == (LIVE, 0, 0, 100)
    first = add(model, 0xA1, 500, 50)
    assert rank(first[0]) == (LIVE, 0, 0, 100)
    add(model, 0xA2, 500, 70)
    assert rank(bind(model, 5, 0xA2)[0]) == (LIVE, 2, 150, 70)

    # Reduce of the head lowers shares ahead of the order behind
    out = remove(model, 0xA0, 500, 30, REDUCE)
    assert [record["slot"] for record in out] == [0, 5]
    assert rank(out[0]) == (LIVE, 0, 0, 70)
    assert rank(out[1]) == (LIVE, 2, 120, 70)

    # Partial execute in the middle
    out = remove(model, 0xA1, 500, 20, EXECUTE)
    assert rank(out[1]) == (LIVE, 2, 100, 70)

    # Delete in the middle
    out = remove(model, 0xA1, 500, 0, DELETE)
    assert rank(out[1]) == (LIVE, 1, 70, 70)

    # Execute of the own head order by more than its quantity
    out = remove(model, 0xA0, 500, 1000, EXECUTE)
    assert rank(out[0]) == (FILLED, 0, 0, 0)
    assert rank(out[1]) == (LIVE, 0, 0, 70)
    assert out[0]["seq"] == out[1]["seq"] == 8

    # Reduce of the exact remainder cancels
    out = remove(model, 0xA2, 500, 70, REDUCE)
    assert [rank(record) for record in out] == [(CANCELLED, 0, 0, 0)]
    assert model.read(0x0B) == 0


def test_zero_quantity_rules():
    model = QrtModel()
    add(model, 1, 10, 0)
    add(model, 2, 10, 5)
    bind(model, 1, 2)
    out = remove(model, 2, 10, 0, EXECUTE)
    assert rank(out[0]) == (LIVE, 1, 0, 5)
    out = remove(model, 1, 10, 0, REDUCE)
    assert rank(out[0]) == (LIVE, 0, 0, 5)
    assert 1 not in model.orders


def test_not_found_and_sequence_numbers():
    model = QrtModel()
    add(model, 1, 10, 5)
    assert remove(model, 99, 10, 1, DELETE) == []
    assert remove(model, 99, 11, 1, REDUCE) == []
    records(model, own_word(2, 3, 1), own=True)
    out = bind(model, 3, 1)
    assert out[0]["seq"] == 4
    assert model.read(0x0A) == 2
    assert model.read(0x05) == 2


# Own slots

def test_bind_states():
    model = QrtModel()

    # Pending bind taken by the add
    assert bind(model, 4, 0x77) == []
    add(model, 0x76, 20, 3)
    out = add(model, 0x77, 20, 9)
    assert [(record["slot"], rank(record)) for record in out] == [(4, (LIVE, 1, 3, 9))]

    # Busy slots
    assert rank(bind(model, 4, 0x76)[0]) == (REJECTED, 0, 0, 0)
    assert bind(model, 6, 0x99) == []
    assert rank(bind(model, 6, 0x76)[0]) == (REJECTED, 0, 0, 0)

    # Unbind in every state
    assert rank(unbind(model, 6)[0]) == (UNBOUND, 0, 0, 0)
    assert rank(unbind(model, 4)[0]) == (UNBOUND, 0, 0, 0)
    assert rank(unbind(model, 9)[0]) == (UNBOUND, 0, 0, 0)
    assert model.map.used() == 2

    # Bind after the fill stays pending and takes a map entry
    remove(model, 0x77, 20, 9, EXECUTE)
    assert bind(model, 7, 0x77) == []
    assert model.slots[7].state == "pending"
    assert add(model, 0x78, 20, 1) == []


def test_bind_of_gone_alias_is_not_found():
    model = QrtModel()
    scr = scramble(0x1234) & ~(1 << 28)
    live = unscramble(scr)
    gone = unscramble(scr | (1 << 28))
    add(model, live, 30, 10)
    assert rank(bind(model, 2, gone)[0]) == (NOT_FOUND, 0, 0, 0)
    assert model.slots[2].state == "free"
    assert remove(model, gone, 30, 1, REDUCE) == []
    assert model.orders[live].qty == 10


def aliases(rng, count):
    """IDs whose scrambled values share S[27:0] and differ above it."""
    low = rng.getrandbits(28)
    highs = rng.sample(range(1 << 36), count)
    return [unscramble((high << 28) | low) for high in highs]


def test_every_alias_on_one_engine_is_bound_and_removed():
    rng = random.Random(7)
    for count in (5, 8):
        model = QrtModel()
        group = aliases(rng, count)
        for order_id in group:
            add(model, order_id, 3000, 10)
        assert len(model.map.lookup(scramble(group[0]))) == count
        for slot, order_id in enumerate(group):
            out = bind(model, slot, order_id)
            assert [(record["slot"], rank(record)) for record in out] == [
                (slot, (LIVE, slot, 10 * slot, 10))]
        if count == 5:
            assert out[0]["seq"] == 9

        # Each reduce finds its order and reports every slot at the level
        for order_id in reversed(group):
            out = remove(model, order_id, 3000, 1, REDUCE)
            assert len(out) == count
        for slot, order_id in enumerate(group):
            out = remove(model, order_id, 3000, 0, DELETE)
            assert rank(out[0]) == (CANCELLED, 0, 0, 0) and out[0]["slot"] == slot
        assert model.read(0x0A) == 0 and model.read(0x0B) == 0
        assert model.map.used() == 0


def test_fourth_of_five_aliases_binds_live():
    model = QrtModel()
    group = aliases(random.Random(8), 5)
    for order_id in group:
        add(model, order_id, 3000, 10)
    for slot in range(3):
        bind(model, slot, group[slot])
    out = bind(model, 3, group[3])
    assert [(record["slot"], rank(record), record["seq"]) for record in out] == [
        (3, (LIVE, 3, 30, 10), 8)]


def test_add_binds_its_slot_behind_a_pending_alias():
    model = QrtModel()
    first, second = aliases(random.Random(9), 2)
    assert bind(model, 5, first) == [] and bind(model, 6, second) == []
    hits = model.map.lookup(scramble(second))
    assert [hit[3] for hit in hits] == [5, 6]

    # The alias in the first way is pending too, but only slot 6 holds this ID
    out = add(model, second, 200, 1, side=0)
    assert [(record["slot"], rank(record), record["seq"]) for record in out] == [
        (6, (LIVE, 0, 0, 1), 2)]
    assert model.slots[5].state == "pending" and model.slots[6].state == "bound"
    assert [hit[3] for hit in model.map.lookup(scramble(first)) if hit[2] == 7] == [5]
    out = add(model, first, 200, 4, side=0)
    assert [(record["slot"], rank(record)) for record in out] == [
        (5, (LIVE, 1, 1, 4)), (6, (LIVE, 0, 0, 1))]


# Capacity

def test_node_drop_marks_level_and_freed_mark_sets_flag():
    model = QrtModel()
    for order_id in range(1, 256):
        add(model, order_id, 40, 1)
    assert model.read(0x10) == 0
    bind(model, 0, 255)
    assert add(model, 1000, 40, 1) == []
    assert model.read(0x08) == 1
    assert rank(remove(model, 1, 40, 0, DELETE)[0]) == (INCOMPLETE, 253, 253, 1)

    # Other levels go to engine 1 and report live until the marked level is freed
    add(model, 2000, 41, 1)
    bind(model, 1, 2000)
    assert model.levels[(0, 41)].engine == 1
    assert rank(add(model, 2001, 41, 1)[0]) == (LIVE, 0, 0, 1)
    unbind(model, 0)
    for order_id in range(2, 256):
        remove(model, order_id, 40, 0, DELETE)
    assert model.read(0x01) == 3
    assert rank(add(model, 2002, 41, 1)[0]) == (INCOMPLETE, 0, 0, 1)
    model.write(0x02, 1)
    assert rank(add(model, 2003, 41, 1)[0]) == (LIVE, 0, 0, 1)


def test_engine_choice_and_reserve():
    model = QrtModel(engines=4)
    add(model, 1, 100, 1)
    add(model, 2, 100, 1)
    add(model, 3, 101, 1)
    add(model, 4, 102, 1)
    assert [model.levels[(0, price)].engine for price in (100, 101, 102)] == [0, 1, 2]
    add(model, 5, 103, 1)
    assert model.levels[(0, 103)].engine == 3
    add(model, 6, 104, 1)
    assert model.levels[(0, 104)].engine == 1

    model.write(0x03, 0x1FE)
    assert model.read(0x03) == 0xFE
    assert add(model, 7, 105, 1) == [] and (0, 105) not in model.levels
    assert model.read(0x08) == 1 and model.read(0x01) == 3
    add(model, 8, 100, 1)
    assert len(model.levels[(0, 100)].orders) == 3


def test_level_table_full():
    model = QrtModel()
    for price in range(256):
        add(model, 10 + price, price * 128, 1, side=1)
    assert model.read(0x0B) == 256
    add(model, 5000, 7, 1)
    assert model.read(0x09) == 1 and model.read(0x01) == 3
    remove(model, 10, 0, 0, DELETE, side=1)
    add(model, 5001, 7, 1)
    assert model.read(0x0B) == 256 and model.read(0x09) == 1


def test_map_displacement_then_drop():
    model = QrtModel()
    rng = random.Random(4)
    low = 0x5C
    group = [group_id(rng, low, 0x21) for _ in range(10)]
    rows = map_rows(scramble(group[0]))
    assert all(map_rows(scramble(member)) == rows for member in group)

    # An outsider sharing only the bank 0 row lands in bank 0 way 0 and is moved later
    while True:
        candidate = rng.getrandbits(64)
        candidate_rows = map_rows(scramble(candidate))
        if candidate_rows[0] == rows[0] and candidate_rows[1] != rows[1]:
            break
    add(model, candidate, 50, 1)
    assert model.map.banks[0][rows[0]][0] >> 31
    for member in group[:7]:
        add(model, member, 50, 1)
    assert model.map.free_ways(scramble(group[7])) == 0
    add(model, group[7], 50, 1)
    assert model.last.displaced and model.read(0x07) == 0
    moved = model.map.banks[1][candidate_rows[1]]
    assert any(word >> 31 and (word & 0xFFFFF) == (scramble(candidate) >> 8) & 0xFFFFF for word in moved)

    # Every resident now shares all four rows, so the next add is dropped and marks the level
    add(model, group[8], 50, 1)
    assert model.last.drop == "map" and model.read(0x07) == 1
    assert model.levels[(0, 50)].marked
    assert rank(bind(model, 3, group[9])[0]) == (REJECTED, 0, 0, 0)
    assert model.read(0x07) == 1
    assert remove(model, candidate, 50, 0, DELETE) == [] and candidate not in model.orders


def test_least_loaded_row_order():
    model = QrtModel()
    rng = random.Random(5)
    members = [group_id(rng, 0x11, 0x90) for _ in range(8)]
    rows = map_rows(scramble(members[0]))
    for member in members:
        add(model, member, 60, 1)
    order = []
    for way in range(2):
        for bank in range(4):
            word = model.map.banks[bank][rows[bank]][way]
            order.append((word >> 20) & 0xFF)
    assert order == [1, 2, 3, 4, 5, 6, 7, 8]
    assert map_fold((scramble(members[3]) >> 8) & 0xFFFFF) == 0x90


# Tree shapes for the latency cases

def test_tall_tree_reaches_five_rotations():
    operations, most = tall_tree_recipe(11)
    tree = AvlTree()
    for operation, key in operations:
        if operation == "add":
            tree.append(key)
        else:
            tree.remove(key)
        tree.check()
    assert most <= 255
    assert tree.tree_height() == 11 and len(tree) == 232
    target, score = worst_removal(tree)
    assert score[0] >= 5


def test_avl_keeps_time_order():
    tree = AvlTree()
    rng = random.Random(6)
    expected = []
    for key in range(400):
        tree.append(key)
        expected.append(key)
        if rng.random() < 0.4:
            victim = rng.choice(expected)
            tree.remove(victim)
            expected.remove(victim)
        tree.check()
    assert tree.keys() == expected
