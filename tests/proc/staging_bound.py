#!/usr/bin/env python3
import argparse
import itertools
import multiprocessing
import random
import sys

WORDS = 32


def check_cycle(n):
    """Cycle of check read slot n (and of handoff write phases 0 to 3) within a pass."""
    return 8 * (n // 4) + n % 4


def pass_starts(gaps, delay):
    """First-beat cycles and check-pass starts of a stream of units.

    A pass starts `delay` cycles after the first beat on the pins, at cycle 64
    of the previous pass at the earliest, and never at cycles 65 to 69 of it.
    """
    first_beats, starts = [], []
    cycle = 1000
    for number, gap in enumerate(gaps):
        if number:
            cycle = first_beats[-1] + 64 + gap
        first_beats.append(cycle)
        wanted = cycle + delay
        if number == 0:
            starts.append(wanted)
        elif wanted <= starts[-1] + 64:
            starts.append(starts[-1] + 64)
        elif wanted < starts[-1] + 70:
            starts.append(starts[-1] + 70)
        else:
            starts.append(wanted)
    return first_beats, starts


def variable_read(start, m):
    """Cycle of the variable read of word b + m in the pass that starts at `start`."""
    if 1 <= m <= 30:
        return start + check_cycle(m + 1) + 4
    return start + (68 if m == 31 else 69)


def run_stream(word_type, gaps, orders, blocking, reading, delay):
    """One word type through the staging; returns (largest occupancy, deadline misses).

    orders[k]: words of unit k in arrival order (type A on even beats, B on odd).
    blocking[k]: word offset b of the d = 2 class of the pass started by unit k,
    whose variable pass reads the slot that unit k + 1 overwrites.
    reading[k]: word offset b of the d = 0 class of unit k's own row.
    """
    first_beats, starts = pass_starts(gaps, delay)
    words = []
    for k in range(len(gaps) - 1):
        for i, word in enumerate(orders[k]):
            arrival = first_beats[k] + 1 + 2 * i + word_type
            release = variable_read(starts[k - 1], (word - blocking[k - 1]) % WORDS) + 1 if k else 0
            slot = (word - reading[k]) % WORDS
            deadline = starts[k + 1] + check_cycle(slot) - 1
            words.append((arrival, release, deadline, k, slot))
    words.sort()

    buffer = []
    occupancy = 0
    misses = 0
    next_word = 0
    grid = 0
    for cycle in range(words[0][0], max(w[2] for w in words) + 2):
        while grid + 1 < len(starts) and starts[grid + 1] <= cycle:
            grid += 1
        arriving = None
        if next_word < len(words) and words[next_word][0] == cycle:
            arriving = words[next_word]
            next_word += 1
        if cycle >= starts[0] and (cycle - starts[grid]) % 8 < 4 or cycle < starts[0] and cycle % 8 < 4:
            ready = [w for w in buffer if w[1] <= cycle]
            if ready:
                chosen = min(ready, key=lambda w: (w[3], w[4]))
                buffer.remove(chosen)
                if chosen[2] < cycle:
                    misses += 1
        if arriving:
            buffer.append(arriving)
        occupancy = max(occupancy, len(buffer))
        misses += sum(1 for w in buffer if w[2] < cycle)
    return occupancy, misses


# SEARCHES

def rotation(first):
    return [(first + i) % WORDS for i in range(WORDS)]


def exhaustive_case(arguments):
    word_type, gap, blocking, reading, delay = arguments
    units = 6
    gaps = [0] * units
    gaps[2] = gap
    occupancy, misses = run_stream(word_type, gaps, [rotation(0)] * units, [blocking] * units,
                                   [reading] * units, delay)
    return occupancy, misses, ("rotation", word_type, gap, blocking, reading)


def random_case(arguments):
    seed, delay = arguments
    rng = random.Random(seed)
    units = 8
    gaps = [rng.choice([0, 0, 0, rng.randrange(1, 13), rng.randrange(1, 120)]) for _ in range(units)]
    if rng.random() < 0.5:
        orders = [rotation(rng.randrange(WORDS)) for _ in range(units)]
    else:
        orders = [rng.sample(range(WORDS), WORDS) for _ in range(units)]
    blocking = [rng.randrange(WORDS) for _ in range(units)]
    reading = [rng.randrange(WORDS) for _ in range(units)]
    word_type = rng.randrange(2)
    occupancy, misses = run_stream(word_type, gaps, orders, blocking, reading, delay)
    return occupancy, misses, ("random", seed)


def main():
    parser = argparse.ArgumentParser(description="worst-case search for the processor's input staging")
    parser.add_argument("--delay", type=int, default=6, help="cycles from a unit's first beat to its check pass")
    parser.add_argument("--depth", type=int, default=5, help="staging entries per word type")
    parser.add_argument("--random", type=int, default=4000, help="random streams after the exhaustive part")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    gaps = list(range(0, 13)) + [40]
    exhaustive = [(t, g, b2, b0, args.delay)
                  for t, g, b2, b0 in itertools.product((0, 1), gaps, range(WORDS), range(WORDS))]
    randoms = [(seed, args.delay) for seed in range(args.random)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(exhaustive_case, exhaustive, chunksize=64)
        results += pool.map(random_case, randoms, chunksize=16)

    worst = max(results, key=lambda r: r[0])
    failed = [r for r in results if r[1] or r[0] > args.depth]
    print(f"staging_bound: delay {args.delay}, depth {args.depth}: {len(results)} streams "
          f"({len(exhaustive)} exhaustive, {len(randoms)} random)")
    print(f"staging_bound: largest occupancy {worst[0]} in {worst[2]}")
    if failed:
        for occupancy, misses, case in failed[:10]:
            print(f"staging_bound: FAIL occupancy {occupancy}, {misses} late words in {case}")
        print(f"staging_bound: FAIL {len(failed)} streams")
        return 1
    print("staging_bound: PASS no word late, occupancy within the depth")
    return 0


if __name__ == "__main__":
    sys.exit(main())
