#!/usr/bin/env python3

import collections
import itertools
import random
import sys

LOOP_STAGES = 5
CYCLES = 40000
CLOCK_MHZ = 1200


def simulate(queue_depth, next_passes):
    # a returning pass wins S1; the fifo reads on odd cycles into the queue, two cycles late
    queue = 0
    in_flight = collections.deque()
    returning = {}
    verdicts = 0
    for cycle in range(CYCLES):
        while in_flight and in_flight[0] == cycle:
            in_flight.popleft()
            queue += 1

        if cycle in returning:
            remaining = returning.pop(cycle)
        elif queue > 0:
            queue -= 1
            remaining = next_passes()
        else:
            remaining = 0

        if remaining > 1:
            returning[cycle + LOOP_STAGES] = remaining - 1
        elif remaining == 1:
            verdicts += 1

        if cycle % 2 == 1 and queue + len(in_flight) < queue_depth:
            in_flight.append(cycle + 2)
    return verdicts * CLOCK_MHZ / CYCLES


def repeating(pattern):
    source = itertools.cycle(pattern)
    return lambda: next(source)


def burst_then_two(burst):
    source = itertools.chain(burst, itertools.repeat(2))
    return lambda: next(source)


def random_mix(seed):
    generator = random.Random(seed)
    return lambda: generator.choice((1, 2, 3))


TRAFFIC = [
    ("two passes each", lambda: repeating([2])),
    ("burst 3, 2, 2, 1, then two passes", lambda: burst_then_two([3, 2, 2, 1])),
    ("repeating 1, 2, 3", lambda: repeating([1, 2, 3])),
    ("repeating 2, 2, 3, 1", lambda: repeating([2, 2, 3, 1])),
    ("random 1, 2 or 3", lambda: random_mix(1)),
]


def main():
    depths = [int(word) for word in sys.argv[1:]] or [1, 2, 3]
    print("traffic," + ",".join(f"depth {depth}" for depth in depths))
    for name, make_source in TRAFFIC:
        figures = [simulate(depth, make_source()) for depth in depths]
        print(f"{name}," + ",".join(f"{figure:.0f}" for figure in figures))


if __name__ == "__main__":
    main()
