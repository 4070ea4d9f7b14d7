#!/usr/bin/env python3
"""Monte Carlo figures for the ID map at load and for the balance of nodes across engines."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_cases import depth_profile  # noqa: E402
from qrt_model import (ADD, DELETE, EXECUTE, REDUCE, IdMap, QrtModel, feed_word,  # noqa: E402
                       scramble)


# ID map at load

def map_load(live, churn, seed):
    """Fill the map with random IDs to a live count, then delete and insert at random."""
    rng = random.Random(seed)
    table = IdMap()
    entries = []
    inserts = 0
    failures = 0
    moves = 0
    node = 0

    def insert():
        nonlocal inserts, failures, moves, node
        scr = scramble(rng.getrandbits(64))
        node = node % 255 + 1
        engine = rng.randrange(6)
        placed, written = table.insert(scr, engine, node)
        inserts += 1
        if not placed:
            failures += 1
            return
        if len(written) > 1:
            moves += 1
        entries.append((scr, engine, node))

    while len(entries) < live:
        insert()
    for _ in range(churn):
        index = rng.randrange(len(entries))
        scr, engine, node_number = entries[index]
        entries[index] = entries[-1]
        entries.pop()
        assert table.clear(scr, engine, node_number) is not None
        while len(entries) < live:
            insert()
    return inserts, failures, moves


# Engine balance under the workload's traffic

def engine_balance(engines, messages, seed, live=1000):
    rng = random.Random(seed)
    model = QrtModel(engines)
    touch = 50040
    depth = 32
    born = {}
    next_id = [1]

    def wanted(centre):
        levels = {}
        for distance in range(depth):
            levels[(0, centre - 1 - distance)] = depth_profile(distance)
            levels[(1, centre + distance)] = depth_profile(distance)
        return levels

    def fresh():
        next_id[0] += 1
        return scramble(next_id[0] * 0x9E3779B97F4A7C15 & ((1 << 64) - 1))

    def send(order_id, side, price, qty, kind):
        model.feed(feed_word(order_id, price, qty, side, kind))
        if model.last.new_level:
            born[model.last.new_level] = now

    targets = wanted(touch)
    scale = live / sum(targets.values())
    now = 0
    for key in sorted(targets, key=lambda key: (-targets[key], key)):
        for _ in range(round(targets[key] * scale)):
            send(fresh(), key[0], key[1], rng.randrange(1, 400), ADD)
    most = 0
    total = 0
    for now in range(1, messages + 1):
        if now % 2000 == 0:
            touch += rng.choice((-6, -4, -3, 3, 4, 6))
            targets = wanted(touch)
        roll = rng.random()
        if roll < 0.45:
            young = any(now - born.get(key, -10 ** 6) < 2000
                        and len(level.orders) < targets.get(key, 0) * scale / 2
                        for key, level in model.levels.items())
            choices = [key for key in targets if not young or model.level(*key) is not None]
            weights = []
            for key in choices:
                level = model.level(*key)
                weights.append(max(targets[key] * scale - (len(level.orders) if level else 0), 0) + 0.3)
            key = rng.choices(choices, weights)[0]
            send(fresh(), key[0], key[1], rng.randrange(1, 400), ADD)
        else:
            stale = [level for key, level in model.levels.items() if key not in targets]
            if roll < 0.95 and stale and rng.random() < 0.7:
                order = rng.choice(rng.choice(stale).orders)
            elif 0.80 <= roll < 0.95:
                side = rng.randrange(2)
                levels = [level for key, level in model.levels.items() if key[0] == side]
                best = max(levels, key=lambda level: level.price if side == 0 else -level.price)
                order = best.orders[0]
            else:
                order = rng.choice(list(model.orders.values()))
            side = order.level.side
            price = order.level.price
            if roll < 0.80:
                send(order.id, side, price, 0, DELETE)
            elif roll < 0.95:
                full = rng.random() < 0.7 or order.qty < 2
                send(order.id, side, price, order.qty if full else rng.randrange(1, order.qty), EXECUTE)
            else:
                send(order.id, side, price, rng.randrange(1, order.qty) if order.qty > 1 else 1, REDUCE)
        most = max(most, max(255 - model.free_count(engine) for engine in range(engines)))
        total += len(model.orders)
    drops = model.counters[0x08] + model.counters[0x07] + model.counters[0x09]
    return most, total / messages, drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--trials", type=int, default=8)
    parser.add_argument("--churn", type=int, default=20000)
    parser.add_argument("--messages", type=int, default=12000)
    arguments = parser.parse_args()

    print("ID map, random IDs, %d trials of fill plus %d delete-insert pairs"
          % (arguments.trials, arguments.churn))
    print("| live orders | inserts | failed | failed per million | inserts that moved an entry |")
    print("|---|---|---|---|---|")
    for live in (1000, 1530, 1800):
        inserts = failures = moves = 0
        for trial in range(arguments.trials):
            result = map_load(live, arguments.churn, 1000 * live + trial)
            inserts += result[0]
            failures += result[1]
            moves += result[2]
        print("| %d | %d | %d | %.1f | %.3f%% |"
              % (live, inserts, failures, 1e6 * failures / inserts, 100.0 * moves / inserts))

    print()
    print("Engine balance, about 1,000 live orders in 64 levels, %d messages after the fill,"
          " touch moved every 2,000, %d seeds" % (arguments.messages, arguments.trials))
    print("| N_ENGINES | nodes | mean live orders | most used engine (mean of peaks) "
          "| most used engine (worst peak) | dropped adds |")
    print("|---|---|---|---|---|---|")
    for engines in (4, 5, 6, 7):
        peaks = []
        lives = []
        drops = 0
        for trial in range(arguments.trials):
            most, mean_live, dropped = engine_balance(engines, arguments.messages, 77 + trial)
            peaks.append(most)
            lives.append(mean_live)
            drops += dropped
        print("| %d | %d | %.0f | %.0f | %d | %d |"
              % (engines, 255 * engines, sum(lives) / len(lives), sum(peaks) / len(peaks),
                 max(peaks), drops))


if __name__ == "__main__":
    main()
