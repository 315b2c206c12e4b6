#!/usr/bin/env python3
# Dispatch throughput model

import argparse
import random
from collections import deque

HALF_SHELL = [
    (1, 0, 0), (-1, 1, 0), (0, 1, 0), (1, 1, 0),
    (-1, -1, 1), (0, -1, 1), (1, -1, 1), (-1, 0, 1), (0, 0, 1), (1, 0, 1),
    (-1, 1, 1), (0, 1, 1), (1, 1, 1),
]

BATCH = 16
PEAK_PER_TILE = 0.5


def cell_index(x, y, z, grid):
    return x + grid[0] * (y + grid[1] * z)


def dispatch_order(counts):
    """Home batches, largest cell first, ties by cell index."""
    cells = sorted((c for c in range(len(counts)) if counts[c] > 0), key=lambda c: (-counts[c], c))
    order = []
    for cell in cells:
        for batch in range((counts[cell] + BATCH - 1) // BATCH):
            order.append((cell, batch))
    return order


def batch_segments(cell, batch, counts, grid):
    """Records of one home batch as segments of atom_pairs values (0 for HOME)."""
    count = counts[cell]
    size = min(BATCH, count - BATCH * batch)
    segments = [[0] * size, list(range(1, size))]
    later = count - BATCH * (batch + 1)
    if later > 0:
        segments.append([size] * later)
    nx, ny, nz = grid
    x = cell % nx
    y = (cell // nx) % ny
    z = cell // (nx * ny)
    for dx, dy, dz in HALF_SHELL:
        neighbor = cell_index((x + dx) % nx, (y + dy) % ny, (z + dz) % nz, grid)
        segments.append([size] * counts[neighbor])
    return [s for s in segments if s]


class Tile:
    def __init__(self):
        self.records = deque()
        self.trigger = None
        self.queue = deque()
        self.credit = 0
        self.credit_back = deque()
        self.busy_until = 0
        self.flushed = False
        self.flush_granted = False
        self.work_end = 0
        self.ready_at = 0
        self.last_grant = -2


def simulate(counts, grid, tiles, queue_depth, start_cycles, arrival, drain, seed):
    """Cycle-level run of the walkers, both atom buses and stand-in tiles."""
    rng = random.Random(seed)
    order = deque(dispatch_order(counts))
    half = tiles // 2
    state = [Tile() for _ in range(tiles)]
    for tile in state:
        tile.credit = queue_depth
    pointer = [half - 1, half - 1]
    total_pairs = 0

    def assign(tile):
        if order:
            cell, batch = order.popleft()
            segments = batch_segments(cell, batch, counts, grid)
            for index, segment in enumerate(segments):
                for position, pairs in enumerate(segment):
                    last = index == len(segments) - 1 and position == 0
                    tile.records.append((pairs, last))
        else:
            tile.records.append((-1, False))

    # Start each tile after the first slots and one planner pass
    for number, tile in enumerate(state):
        tile.ready_at = start_cycles + number
        assign(tile)

    now = 0
    while not all(tile.flushed for tile in state):
        # Return each credit two cycles after the tile takes the record
        for tile in state:
            while tile.credit_back and tile.credit_back[0] <= now:
                tile.credit_back.popleft()
                tile.credit += 1

        # Grant one record a cycle on each bus in round-robin order. A shared bank holds one bus for a cycle.
        grants = []
        for h in range(2):
            for step in range(1, half + 1):
                local = (pointer[h] + step) % half
                tile = state[h * half + local]
                # A tile taken in the last cycle sits out one cycle while its walker steps
                if tile.records and tile.credit > 0 and now >= tile.ready_at and tile.last_grant < now - 1:
                    grants.append((h, local))
                    break
        if len(grants) == 2 and rng.randrange(8) == 0:
            grants.pop(rng.randrange(2))
        for h, local in grants:
            pointer[h] = local
            tile = state[h * half + local]
            pairs, last = tile.records.popleft()
            tile.credit -= 1
            tile.last_grant = now
            tile.queue.append((now + arrival, pairs))
            if last:
                assign(tile)

        # Take records at the tile's rate
        for tile in state:
            if tile.flushed or now < tile.busy_until:
                continue
            if tile.queue and tile.queue[0][0] <= now:
                _, pairs = tile.queue.popleft()
                tile.credit_back.append(now + 2)
                if pairs < 0:
                    tile.flushed = True
                    tile.work_end = now
                else:
                    tile.busy_until = now + max(1, 2 * pairs)
                    total_pairs += pairs
        now += 1

    work_end = max(tile.work_end for tile in state)
    cycles = work_end + drain
    return total_pairs, cycles, state, work_end


def sustained_fill(rng, grid):
    return [rng.randint(12, 16) for _ in range(grid[0] * grid[1] * grid[2])]


def main():
    parser = argparse.ArgumentParser(description="Estimate sustained pairs per cycle of the dispatch.")
    parser.add_argument("--fills", type=int, default=20)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--queue-depth", type=int, default=2)
    parser.add_argument("--start", type=int, default=85, help="cycles from start to the first walker grant")
    parser.add_argument("--arrival", type=int, default=5, help="cycles from a bus grant to the tile queue")
    parser.add_argument("--drain", type=int, default=80, help="cycles from the last flush taken to the last update")
    arguments = parser.parse_args()

    grid = (8, 4, 4)
    peak = PEAK_PER_TILE * arguments.tiles
    rng = random.Random(arguments.seed)
    figures = []
    print(f"grid {grid}, {arguments.tiles} tiles, {arguments.fills} fills of 12 to 16 atoms a cell")
    for fill in range(arguments.fills):
        counts = sustained_fill(rng, grid)
        pairs, cycles, state, work_end = simulate(counts, grid, arguments.tiles, arguments.queue_depth,
                                                  arguments.start, arguments.arrival, arguments.drain, fill)

        # Split the loss against the peak into its causes
        tail = sum(work_end - tile.work_end for tile in state) / len(state)
        start = arguments.start + arguments.drain
        rate = pairs / cycles
        loss = 1.0 - rate / peak
        tail_share = tail / cycles
        start_share = start / cycles
        other_share = loss - tail_share - start_share
        figures.append(rate)
        print(f"fill {fill}: {pairs} pairs in {cycles} cycles, {rate:.3f} pairs per cycle, "
              f"loss {100 * loss:.2f}% (tail {100 * tail_share:.2f}%, start and flush {100 * start_share:.2f}%, "
              f"bus and switches {100 * other_share:.2f}%)")

    print(f"pairs per cycle: worst {min(figures):.3f}, mean {sum(figures) / len(figures):.3f} "
          f"(target 5.4, peak {peak:.1f})")
    return 0 if min(figures) >= 0.9 * peak else 1


if __name__ == "__main__":
    raise SystemExit(main())
