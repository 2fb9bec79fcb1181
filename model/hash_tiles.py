#!/usr/bin/env python3

import argparse
import math
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference as ref

TILE_CELLS = 576
LOSS_LIMIT = 28
HASHES = ("new", "release-1.7")

LISTED_BOXES = (
    ((102, 105, 206), (48, 2, 6)),
    ((105, 217, 12), (36, 2, 8)),
    ((3, 196, 96), (2, 2, 144)),
    ((96, 245, 111), (72, 2, 4)),
)


# per-coordinate tables, checked against the reference model below

def hash_function(name):
    parity = [[ref.mask_parity(*(v if axis == a else 0 for a in range(3))) for v in range(256)] for axis in range(3)]
    px, py, pz = parity
    if name == "release-1.7":
        return lambda x, y, z: px[x] ^ py[y] ^ pz[z]

    weight = ref.PARITY_WEIGHT
    lx, ly, lz = [[w * v for v in range(256)] for w in ref.COORDINATE_WEIGHTS]
    return lambda x, y, z: (weight * (px[x] ^ py[y] ^ pz[z]) + lx[x] + ly[y] + lz[z]) % ref.SLOTS


def check_hash_function(function):
    rng = random.Random(7)
    keys = [(rng.randrange(256), rng.randrange(256), rng.randrange(256)) for _ in range(4096)]
    keys += [(0, 0, 0), (255, 255, 255), (0x12, 0x34, 0x56)]
    return all(function(*k) == ref.slot_hash(*k) for k in keys)


# table with a probe of 8 slots, empty at the start of each tile

def loss(hash_of, cells):
    slots = [None] * ref.SLOTS
    dropped = 0
    for cell in cells:
        start = hash_of(*cell)
        for step in range(ref.PROBE_LIMIT):
            s = (start + step) % ref.SLOTS
            if slots[s] is None:
                slots[s] = cell
                break
            if slots[s] == cell:
                break
        else:
            dropped += 1
    return dropped


# tile families, each in arrival order with x first, then y, then z

def box(corner, size):
    (x0, y0, z0), (a, b, c) = corner, size
    return [(x, y, z) for z in range(z0, z0 + c) for y in range(y0, y0 + b) for x in range(x0, x0 + a)]


def random_corner(rng, size):
    return tuple(rng.randrange(257 - s) for s in size)


def box_shapes(low, high):
    return [(a, b, c) for a in range(1, 257) for b in range(1, 257) for c in range(1, 257) if low <= a * b * c <= high]


def box_family(size):
    if size[0] * size[1] * size[2] > TILE_CELLS:
        return "boxes of 577 to 640 cells"
    side = min(size)
    if side <= 2:
        return "boxes of 576, smallest side %d" % side
    return "boxes of 576, smallest side 3 to 4" if side <= 4 else "boxes of 576, smallest side 5 or more"


def wall(rng):
    length = rng.randint(36, 72)
    size = [2, length, -(-TILE_CELLS // (2 * length))]
    rng.shuffle(size)
    return box(random_corner(rng, size), size)[:TILE_CELLS]


def patch(rng):
    steps = rng.randint(1, 4), rng.randint(1, 4)
    plane = rng.randrange(3)
    u0 = rng.randrange(256 - 23 * steps[0])
    v0 = rng.randrange(256 - 23 * steps[1])
    w = rng.randrange(256)
    cells = []
    for j in range(24):
        for i in range(24):
            u, v = u0 + steps[0] * i, v0 + steps[1] * j
            cells.append(((u, v, w), (u, w, v), (w, u, v))[plane])
    return cells


# a surface of 24 x 24 cells whose height follows a plane of slope up to 1 in each direction
def slope(rng):
    rise = rng.uniform(-1, 1), rng.uniform(-1, 1)
    plane = rng.randrange(3)
    u0, v0, w0 = rng.randrange(233), rng.randrange(233), rng.randrange(48, 208)
    cells = []
    for j in range(24):
        for i in range(24):
            u, v, w = u0 + i, v0 + j, w0 + math.floor(rise[0] * i + rise[1] * j + 0.5)
            cells.append(((u, v, w), (u, w, v), (w, u, v))[plane])
    return cells


# arcs of 4 rad of lidar rings at one z, one cell per step, as the bench draws them but placed
# and turned at random
def rings(rng):
    cx, cy, z = rng.randint(44, 211), rng.randint(44, 211), rng.randrange(256)
    turn = rng.uniform(0, 2 * math.pi)
    radius, spacing = rng.randint(6, 16), rng.randint(3, 8)
    cells, used = [], set()
    while len(cells) < TILE_CELLS and radius <= 120:
        for step in range(-2 * radius, 2 * radius + 1):
            angle = step / radius + turn
            x = cx + math.floor(radius * math.cos(angle) + 0.5)
            y = cy + math.floor(radius * math.sin(angle) + 0.5)
            if 0 <= x < 256 and 0 <= y < 256 and (x, y) not in used and len(cells) < TILE_CELLS:
                used.add((x, y))
                cells.append((x, y, z))
        radius += spacing
    return cells


def random_cells(rng):
    cells, used = [], set()
    while len(cells) < TILE_CELLS:
        cell = (rng.randrange(256), rng.randrange(256), rng.randrange(256))
        if cell not in used:
            used.add(cell)
            cells.append(cell)
    return cells


# one job builds its tiles from its own seed, so the result does not depend on the job count

def jobs():
    work = [("listed", 0, corner, size) for corner, size in LISTED_BOXES]
    work += [("listed shapes", 100 + n, None, size) for n, (corner, size) in enumerate(LISTED_BOXES)]
    work += [("box", 1000 + n, None, size) for n, size in enumerate(box_shapes(TILE_CELLS, TILE_CELLS))]
    work += [("large box", 5000 + n, None, size) for n, size in enumerate(box_shapes(TILE_CELLS + 1, 640))]
    for n, family in enumerate(("walls", "patches", "slopes", "rings", "random")):
        work += [(family, 10000 + 100 * n + part, None, None) for part in range(8)]
    return work


def run_job(arguments):
    hash_name, positions, (kind, seed, corner, size) = arguments
    hash_of = hash_function(hash_name)
    rng = random.Random(seed)
    makers = {"walls": wall, "patches": patch, "slopes": slope, "rings": rings, "random": random_cells}
    if kind == "listed":
        tiles = [("boxes at the listed positions", box(corner, size))]
    elif kind == "listed shapes":
        name = "listed shapes at random positions"
        tiles = [(name, box(random_corner(rng, size), size)) for _ in range(4 * positions)]
    elif kind == "box":
        tiles = [(box_family(size), box(random_corner(rng, size), size)) for _ in range(positions)]
    elif kind == "large box":
        tiles = [(box_family(size), box(random_corner(rng, size), size)) for _ in range(max(1, positions // 16))]
    else:
        tiles = [(kind, makers[kind](rng)) for _ in range(4 * positions)]

    results = []
    for family, cells in tiles:
        low = [min(c[axis] for c in cells) for axis in range(3)]
        extent = [max(c[axis] for c in cells) - low[axis] + 1 for axis in range(3)]
        where = "%d x %d x %d at %d, %d, %d" % tuple(extent + low)
        results.append((family, len(cells), loss(hash_of, cells), where))
    return results


def main():
    parser = argparse.ArgumentParser(description="drop counts of compact tiles in the slot table")
    parser.add_argument("--hash", choices=HASHES, default="new")
    parser.add_argument("--positions", type=int, default=256, help="random positions of each box shape of 576 cells")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    if not check_hash_function(hash_function("new")):
        print("the table form of the hash differs from the reference model")
        return 1

    families = {}
    with Pool(min(arguments.jobs, 4)) as pool:
        work = [(arguments.hash, arguments.positions, job) for job in jobs()]
        for results in pool.imap_unordered(run_job, work, chunksize=8):
            for family, cells, dropped, where in results:
                entry = families.setdefault(family, {"tiles": 0, "total": 0, "worst": (-1, None), "over": 0})
                entry["tiles"] += 1
                entry["total"] += dropped
                entry["worst"] = max(entry["worst"], (dropped, where))
                if cells == TILE_CELLS and dropped > LOSS_LIMIT:
                    entry["over"] += 1

    print("hash %s, %d positions for each box shape of 576 cells" % (arguments.hash, arguments.positions))
    print("%-38s %6s %5s %5s %5s  %s" % ("family", "tiles", "mean", "worst", "over", "worst tile (extent at corner)"))
    worst = 0
    over = 0
    for family in sorted(families):
        entry = families[family]
        dropped, where = entry["worst"]
        print("%-38s %6d %5.1f %5d %5d  %s" % (family, entry["tiles"], entry["total"] / entry["tiles"], dropped,
                                               entry["over"], where))
        over += entry["over"]
        if family != "boxes of 577 to 640 cells":
            worst = max(worst, dropped)
    print("worst tile of 576 cells drops %d, %d tiles above %d" % (worst, over, LOSS_LIMIT))
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
