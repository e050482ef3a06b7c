"""Cycle model of the age walk with its candidate map, at full load.

Each way of the 256 sets holds a fixed number of candidates (contexts that can age), placed at
random. A slot starts every second cycle: its first edge reads both state macros, its second edge
writes one way of a random set, so each walk gets the other way's edge. A write to a candidate
marks its pair. The walk passes a pair with a clear bit in one cycle, reads every other pair on
free edges, and clears a pair's bit after reading both sets and finding no candidate. The model
prints, for each number of candidates per way, the largest gap between visits of one context and
the number of gaps over the 1,024-cycle bound. It is a model of the walk, not the RTL: it has no
registered pass decision, no eviction queue and no idle cycles.
"""
import argparse
import random

SETS = 256
BOUND = 1024


def run(candidates, cycles, seed):
    rng = random.Random(seed)
    cand = [set(rng.sample(range(SETS), candidates)) for _ in range(2)]
    dirty = [[any(2 * p + k in cand[w] for k in range(2)) for p in range(SETS // 2)] for w in range(2)]
    last = [[0] * SETS for _ in range(2)]
    pointer = [0, 0]
    keep = [False, False]
    largest = 0
    over = 0

    def visit(w, s, cycle):
        nonlocal largest, over
        gap = cycle - last[w][s]
        largest = max(largest, gap)
        over += gap > BOUND
        last[w][s] = cycle

    for cycle in range(cycles):
        read_edge = cycle % 2 == 0
        written = None if read_edge else (rng.randrange(2), rng.randrange(SETS))
        for w in range(2):
            p = pointer[w]
            if p % 2 == 0 and not dirty[w][p // 2]:
                visit(w, p, cycle)
                visit(w, p + 1, cycle)
                pointer[w] = (p + 2) % SETS
                continue
            if read_edge or written[0] == w:
                continue
            visit(w, p, cycle)
            keep[w] = (keep[w] if p % 2 else False) or p in cand[w]
            if p % 2 and not keep[w]:
                dirty[w][p // 2] = False
            pointer[w] = (p + 1) % SETS
        if written and written[1] in cand[written[0]]:
            dirty[written[0]][written[1] // 2] = True
    for w in range(2):
        for s in range(SETS):
            visit(w, s, cycles)
    return largest, over


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("counts", nargs="*", type=int, default=[0, 32, 64, 96, 128, 160, 192, 224, 256])
    arguments = parser.parse_args()
    print(f"{'candidates per way':>18} {'largest gap':>12} {'gaps over ' + str(BOUND):>16}")
    for count in arguments.counts:
        largest, over = run(count, arguments.cycles, arguments.seed)
        print(f"{count:>18} {largest:>12} {over:>16}")


if __name__ == "__main__":
    main()
