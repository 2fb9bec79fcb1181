#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference as ref

BANKS = 4
ROWS = 256
SLOTS = BANKS * ROWS
WINDOW = 4

CURRENT_VOXELS = 384
PRIOR_VOXELS = 384
MATCHING = 192
SEED = 2024
RANDOM_TILES = 4
AGE_LIMIT = 3
FEATURE_QUEUE = 5

# cycles from acceptance to the read of the first window
READ_DELAY_CURRENT = 2
READ_DELAY_PRIOR = 5
# cycles from the s_cur tlast beat to the first s_prior beat (pose load)
POSE_LOAD = 2
# drain: a row is read and cleared in one cycle, a group without a map bit
# in any bank is passed in one cycle, the valid slot queue holds 3 rows, and
# a slot leaves the east edge 4 cycles after its read. Release 1.8 took 2
# cycles for a row with a used slot and passed no group.
DRAIN_QUEUE = 3 * BANKS
DRAIN_LATENCY = 4

# design settings and limits
MAP_ROWS = 2
QUEUE_DEPTH = 3
DEPTHS = (4, 5, 6, 7)
LIMIT = 2000
LITE_LIMIT = 2400

# three lines along y at one x, whose z values put them in banks 0, 1 and 2
# under the hash of release 1.6
LINE_X = 64
LINE_Z = (32, 40, 48)
LINE_LENGTH = 192


# cells are (key, hash), so that tiles built on hashes need no key search
def coordinate_cell(x, y, z):
    return (x, y, z), ref.slot_hash(x, y, z)


def hash_cell(slot_hash, index):
    slot_hash %= SLOTS
    return ("hash", slot_hash, index), slot_hash


def with_ages(cells, rng):
    return [(c, rng.randrange(3)) for c in cells]


def random_tile(seed):
    rng = random.Random(seed)
    cells = set()
    while len(cells) < CURRENT_VOXELS + PRIOR_VOXELS - MATCHING:
        cells.add((rng.randrange(256), rng.randrange(256), rng.randrange(256)))
    cells = sorted(cells)
    rng.shuffle(cells)
    cells = [coordinate_cell(*c) for c in cells]
    current = cells[:CURRENT_VOXELS]
    prior = with_ages(rng.sample(current, MATCHING) + cells[CURRENT_VOXELS:], rng)
    rng.shuffle(prior)
    return current, prior


def line_tile(seed):
    rng = random.Random(seed)
    lines = [[coordinate_cell(LINE_X, y, z) for y in range(LINE_LENGTH)] for z in LINE_Z]
    half = LINE_LENGTH // 2
    current = lines[0] + lines[1]
    prior = []
    for part in (lines[0][:half], lines[1][:half], lines[2]):
        prior += sorted(part, key=lambda c: c[1])
    return current, with_ages(prior, rng)


def bank_tile(seed):
    rng = random.Random(seed)
    cells = [hash_cell(BANKS * (i % ROWS) + i // ROWS, 0) for i in range(CURRENT_VOXELS + PRIOR_VOXELS - MATCHING)]
    return cells[:CURRENT_VOXELS], with_ages(cells[CURRENT_VOXELS - MATCHING:], rng)


# two cells on each first slot of bank b, and a third on each in the prior part
def shared_slot_tile(seed, bank):
    rng = random.Random(seed)
    hashes = [BANKS * r + bank for r in range(MATCHING)]
    current = [hash_cell(h, 0) for h in hashes] + [hash_cell(h, 1) for h in hashes]
    prior = [hash_cell(h, 0) for h in hashes] + [hash_cell(h, 2) for h in hashes]
    return current, with_ages(prior, rng)


# cells in rows whose group of four rows is already marked in the map
def marked_group_tile(seed, bank):
    rng = random.Random(seed)
    markers = [hash_cell(BANKS * 4 * g + bank, 0) for g in range(64)]
    filled = [hash_cell(BANKS * (4 * g + j) + bank, 0) for g in range(64) for j in (1, 2, 3)]
    second = [hash_cell(BANKS * (4 * g + j) + bank, 1) for g in range(64) for j in (1, 2)]
    beside = [hash_cell(BANKS * (4 * g + j) + bank + 1, 0) for g in range(64) for j in (0, 3)]
    third = [hash_cell(BANKS * (4 * g + 1) + bank, 2) for g in range(64)]
    return markers + filled + second, with_ages(filled + beside + third, rng)


# groups of two rows: the first claim of a group marks it in the map, and the
# second then reads and writes the same key bank. Bank b fills every row and
# the other banks only the first rows, so the drain ends on rows of one slot,
# or with last_groups only the last rows, so the drain starts on them.
def two_row_tile(seed, bank, last_groups=False):
    rng = random.Random(seed)
    home = [(bank, g) for g in range(ROWS // 2)]
    others = [((bank + k) % BANKS, g) for k, count in ((1, 54), (2, 54), (3, 52))
              for g in (range(ROWS // 2 - count, ROWS // 2) if last_groups else range(count))]

    def cells(groups, row):
        return [hash_cell(BANKS * (2 * g + row) + b, 0) for b, g in groups]

    current = cells(home, 0) + cells(home, 1) + cells(others[:64], 0) + cells(others[:64], 1)
    merges = cells(home, 1) + cells(home[:64], 0)
    inserts = cells(others[64:], 0) + cells(others[64:], 1)
    return current, with_ages(merges + inserts, rng)


# input E's pattern packed into rows 112 to 255, so the drain starts on 112
# empty rows: the 72 groups of bank b from group 56 on, then the first 120
# of those of the next three banks
def packed_tile(seed, bank):
    rng = random.Random(seed)
    groups = [((bank + k) % BANKS, g) for k in range(BANKS) for g in range(56, ROWS // 2)]

    def cells(chosen, row):
        return [hash_cell(BANKS * (2 * g + row) + b, 0) for b, g in chosen]

    current = cells(groups[:72], 0) + cells(groups[:72], 1) + cells(groups[72:192], 0) + cells(groups[72:192], 1)
    merges = cells(groups[:72], 1) + cells(groups[:72], 0) + cells(groups[72:120], 0)
    inserts = cells(groups[192:], 0) + cells(groups[192:], 1)
    return current, with_ages(merges + inserts, rng)


def tiles(seed):
    found = [("Random tile, seed %d" % (seed + n), random_tile(seed + n)) for n in range(RANDOM_TILES)]
    found += [("Input A", line_tile(seed)), ("Input B", bank_tile(seed))]
    for build, name in ((shared_slot_tile, "C"), (marked_group_tile, "D"), (two_row_tile, "E"),
                        (packed_tile, "F"), (lambda s, b: two_row_tile(s, b, True), "G")):
        found += [("Input %s, bank %d" % (name, bank), build(seed, bank)) for bank in (0, 1)]
    return found


class Voxel:
    def __init__(self, cell, age, prior, accepted):
        self.key, self.home = cell
        self.prior = prior
        self.age = age
        self.accepted = accepted
        self.ready = accepted + (READ_DELAY_PRIOR if prior else READ_DELAY_CURRENT)
        self.written = None


class Pipeline:
    def __init__(self, ifb_depth, queue_depth, map_rows, prefix):
        self.ifb_depth = ifb_depth
        self.queue_depth = queue_depth
        self.map_rows = map_rows
        self.prefix = prefix
        self.table = [None] * SLOTS
        self.taken = set()
        self.key_queue = [[] for _ in range(BANKS)]
        self.operations = []
        self.writing = [None] * BANKS
        self.compared = None
        self.second = None
        self.replay = None
        self.waiting = []
        self.entries = []
        self.updated = set()
        self.counts = dict.fromkeys(("windows", "bare", "reads", "writes", "held", "second", "replay", "conflict",
                                     "overflow"), 0)

    def map_bit(self, slot):
        return slot % BANKS, slot // BANKS // self.map_rows

    @staticmethod
    def window(voxel, number):
        start = (voxel.home + WINDOW * (number - 1)) % SLOTS
        return [(start + p) % SLOTS for p in range(WINDOW)]

    # the map holds every claim up to the last cycle's, and the probe in
    # compare may claim any slot of its window
    def maybe_taken(self, slot):
        if self.map_bit(slot) in self.taken:
            return True
        return self.compared is not None and slot in self.window(self.compared[0], self.compared[1])

    def slots_read(self, voxel, number):
        slots = self.window(voxel, number)
        if number == 2:
            return slots
        if not self.prefix:
            return slots if self.maybe_taken(slots[0]) else []
        read = []
        for slot in slots:
            if not self.maybe_taken(slot):
                break
            read.append(slot)
        return read

    def compare(self, voxel, number, read, cycle):
        slots = self.window(voxel, number)

        # unread slots look empty, which must not change the outcome
        outcome = []
        for words in ([self.table[s] for s in slots], [self.table[s] if s in read else None for s in slots]):
            target = next((s for s, w in zip(slots, words) if w is not None and w[0] == voxel.key), None)
            insert = target is None
            if insert:
                target = next((s for s, w in zip(slots, words) if w is None), None)
            outcome.append((target, insert))
        assert outcome[0] == outcome[1], "a window that stops early claims another slot"
        target, insert = outcome[0]

        if target is None:
            if number == 1:
                self.second = voxel
                self.counts["second"] += 1
                return None
            self.counts["overflow"] += 1
            self.entries.remove(voxel)
            return None

        incoming = 0 if not voxel.prior else min(voxel.age + 1, 7)
        expired = voxel.prior and voxel.age + 1 > AGE_LIMIT
        if insert:
            new = (voxel.key, incoming, expired)
        else:
            key, age, old_expired = self.table[target]
            new = (key, min(age, incoming), old_expired and expired)
        changed = new != self.table[target]
        self.table[target] = new

        bank, row = target % BANKS, target // BANKS
        if changed:
            queue = self.key_queue[bank]
            if row in queue:
                self.updated.add((bank, row))
            else:
                queue.append(row)
                assert len(queue) <= self.queue_depth, "key write queue overflow"
        self.operations.append((voxel, bank, row, not insert, cycle + 1))
        assert len(self.operations) <= min(self.ifb_depth, FEATURE_QUEUE), "feature operation queue overflow"
        return target

    def issue(self, cycle, cancel):
        in_flight = self.compared is not None and not cancel
        room = all(len(q) + in_flight < self.queue_depth for q in self.key_queue)
        if self.second is not None:
            voxel, number = self.second, 2
        elif self.replay is not None:
            voxel, number = self.replay, 1
        elif self.waiting and self.waiting[0].ready <= cycle:
            voxel, number = self.waiting[0], 1
        else:
            return None
        if not room:
            self.counts["held"] += 1
            return None

        if number == 2:
            self.second = None
        elif voxel is self.replay:
            self.replay = None
        else:
            self.waiting.pop(0)
        read = self.slots_read(voxel, number)
        self.counts["windows" if read else "bare"] += 1
        self.counts["reads"] += len(read)
        return voxel, number, read

    def step(self, cycle):
        heads = [q[0] if q else None for q in self.key_queue]
        self.updated = set()

        # feature writes, then one start on the feature bus
        for bank in range(BANKS):
            if self.writing[bank] is not None:
                voxel = self.writing[bank][0]
                voxel.written = cycle
                self.entries.remove(voxel)
        writing = self.writing
        self.writing = [None] * BANKS
        seen = set()
        for operation in self.operations:
            voxel, bank, row, merge, ready = operation
            if bank in seen:
                continue
            seen.add(bank)
            if ready <= cycle and (writing[bank] is None or not merge or writing[bank][1] == row):
                self.writing[bank] = (voxel, row)
                self.counts["conflict"] += cycle - ready
                self.operations.remove(operation)
                break

        # bank issue, before the compare changes the queues and the map
        cancel = self.second is not None
        issued = self.issue(cycle, cancel)

        # compare; the probe behind a second window is replayed after it
        claim = None
        if self.compared is not None:
            voxel, number, read = self.compared
            if cancel:
                assert self.replay is None, "replay register taken"
                self.replay = voxel
                self.counts["replay"] += 1
            else:
                claim = self.compare(voxel, number, read, cycle)

        # every bank that no window reads writes its oldest word. A word
        # updated by this cycle's claim stays queued, because the bank takes
        # the old one.
        read_banks = {s % BANKS for s in issued[2]} if issued is not None else set()
        for bank, row in enumerate(heads):
            if row is not None and bank not in read_banks:
                self.counts["writes"] += 1
                if (bank, row) not in self.updated:
                    self.key_queue[bank].remove(row)

        if claim is not None:
            self.taken.add(self.map_bit(claim))
        self.compared = issued

    def empty(self):
        return (not self.entries and not any(self.key_queue) and not self.operations
                and all(w is None for w in self.writing) and self.second is None and self.replay is None
                and self.compared is None)


def run(tile, ifb_depth, queue_depth=QUEUE_DEPTH, map_rows=MAP_ROWS, prefix=True, drain_1_8=False):
    current, prior = tile
    pipeline = Pipeline(ifb_depth, queue_depth, map_rows, prefix)
    position = 0
    phase = "current"
    prior_start = None
    voxels = []
    cycle = 0
    phase_cycles = {}

    while True:
        pipeline.step(cycle)

        # input stage: one beat per cycle while an entry is free, counting
        # the entries written at this edge
        free = pipeline.ifb_depth - len(pipeline.entries)
        beat = None
        if phase == "current" and free > 0:
            beat = (current[position], 0, False)
        elif phase == "pose" and cycle >= prior_start:
            phase = "prior"
        if phase == "prior" and free > 0:
            beat = (prior[position][0], prior[position][1], True)
        if beat is not None:
            voxel = Voxel(beat[0], beat[1], beat[2], cycle)
            pipeline.entries.append(voxel)
            pipeline.waiting.append(voxel)
            voxels.append(voxel)
            position += 1
            if phase == "current" and position == len(current):
                phase = "pose"
                prior_start = cycle + 1 + POSE_LOAD
                phase_cycles["current"] = cycle + 1
                position = 0
            elif phase == "prior" and position == len(prior):
                phase = "retire"
                phase_cycles["prior"] = cycle + 1
        if phase == "retire" and pipeline.empty():
            break
        cycle += 1
        if cycle > 20000:
            raise RuntimeError("tile does not finish")

    # drain
    drain_start = cycle + 1
    valid = [s for s in range(SLOTS) if pipeline.table[s] is not None and not pipeline.table[s][2]]
    by_row = [sum(1 for s in valid if s // BANKS == r) for r in range(ROWS)]
    used = [sum(1 for b in range(BANKS) if pipeline.table[BANKS * r + b] is not None) for r in range(ROWS)]
    used_row_cycles = 2 if drain_1_8 else 1
    queued = 0
    sent = 0
    t = drain_start
    row = 0
    next_scan = drain_start
    last = None
    arrivals = []
    while sent < len(valid):
        group_free = row % map_rows == 0 and not any(used[row:row + map_rows])
        if row < ROWS and t >= next_scan and group_free and not drain_1_8:
            row += map_rows
            next_scan = t + 1
        elif row < ROWS and t >= next_scan and queued + by_row[row] <= DRAIN_QUEUE:
            queued += by_row[row]
            arrivals.extend([t] * by_row[row])
            next_scan = t + (used_row_cycles if used[row] else 1)
            row += 1
        if arrivals and arrivals[0] < t:
            arrivals.pop(0)
            queued -= 1
            sent += 1
            last = t + DRAIN_LATENCY
        t += 1
    tile_cycles = last + 1

    residences = [v.written - v.accepted for v in voxels if v.written is not None]
    counts = dict(pipeline.counts)
    counts.update({
        "tile": tile_cycles,
        "current": phase_cycles["current"],
        "prior": phase_cycles["prior"] - phase_cycles["current"],
        "drain": tile_cycles - phase_cycles["prior"],
        "residence": sum(residences) / len(residences),
        "valid": len(valid),
    })
    return counts


def limit_of(depth, arguments):
    return arguments.lite_limit if depth == 4 else arguments.limit


def print_tile(name, tile, arguments):
    header = ("depth", "tile", "current", "prior", "drain", "windows", "bare", "reads", "writes", "held",
              "second", "replay", "conflict", "residence", "limit")
    print()
    print(name)
    print("%5s %5s %7s %5s %5s %7s %5s %5s %6s %5s %6s %6s %8s %9s %5s" % header)
    results = {}
    for depth in DEPTHS:
        c = run(tile, depth, arguments.queue_depth, arguments.map_rows, not arguments.whole_windows,
                arguments.release_1_8_drain)
        results[depth] = c
        print("%5d %5d %7d %5d %5d %7d %5d %5d %6d %5d %6d %6d %8d %9.2f %5d" % (
            depth, c["tile"], c["current"], c["prior"], c["drain"], c["windows"], c["bare"], c["reads"],
            c["writes"], c["held"], c["second"], c["replay"], c["conflict"], c["residence"],
            limit_of(depth, arguments)))
    return results


# release 1.7's issue runs with its own drain, release 1.8's
def sweep(found, drain_1_8):
    settings = [("prefix", m, q) for m in (1, 2, 4) for q in (3, 4)] + [("whole", 4, 4)]
    depths = " ".join("%5s" % ("D%d" % d) for d in DEPTHS)
    for name, tile in found:
        print()
        print(name)
        print("%6s %8s %5s %s" % ("reads", "map rows", "queue", depths))
        for rule, map_rows, queue in settings:
            cycles = [run(tile, d, queue, map_rows, rule == "prefix", drain_1_8 or rule == "whole")["tile"]
                      for d in DEPTHS]
            print("%6s %8d %5d %s" % (rule, map_rows, queue, " ".join("%5d" % c for c in cycles)))


def main():
    parser = argparse.ArgumentParser(description="cycle model of the standard tile")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--map-rows", type=int, default=MAP_ROWS, help="rows of a bank per bit of the map")
    parser.add_argument("--queue-depth", type=int, default=QUEUE_DEPTH, help="key write queue entries per bank")
    parser.add_argument("--whole-windows", action="store_true",
                        help="release 1.7 issue: a first window reads all four banks unless its first slot is "
                             "clear, and key words are written only in cycles without a window")
    parser.add_argument("--release-1-8-drain", action="store_true",
                        help="release 1.8's drain, which vta-ecc keeps: two cycles for a row with a used slot, "
                             "and no group passed")
    parser.add_argument("--limit", type=int, default=LIMIT, help="tile cycles allowed at depths 5 to 7")
    parser.add_argument("--lite-limit", type=int, default=LITE_LIMIT, help="tile cycles allowed at depth 4")
    parser.add_argument("--sweep", action="store_true",
                        help="tile cycles for map rows 1, 2 and 4, queue depths 3 and 4, and release 1.7 issue")
    arguments = parser.parse_args()

    found = tiles(arguments.seed)
    print("Cycle model of tiles of 384 current and 384 prior voxels, of which 192 match, with identity pose "
          "(seed %d)." % arguments.seed)
    print("It is a model of the pipeline rules, not a measurement of the RTL.")
    if arguments.sweep:
        sweep(found, arguments.release_1_8_drain)
        return 0

    if arguments.whole_windows:
        print("Release 1.7 issue, one map bit for %d rows, key write queues of %d."
              % (arguments.map_rows, arguments.queue_depth))
    else:
        print("Windows read up to the first free slot, one map bit for %d rows, key write queues of %d."
              % (arguments.map_rows, arguments.queue_depth))
    failures = []
    summary = []
    for name, tile in found:
        results = print_tile(name, tile, arguments)
        summary.append((name, [results[d]["tile"] for d in DEPTHS]))
        for depth in DEPTHS:
            if results[depth]["tile"] > limit_of(depth, arguments):
                failures.append("%s, depth %d: %d cycles over the limit of %d"
                                % (name, depth, results[depth]["tile"], limit_of(depth, arguments)))

    print()
    print("%-22s %s" % ("tile cycles", " ".join("%5s" % ("D%d" % d) for d in DEPTHS)))
    for name, cycles in summary:
        print("%-22s %s" % (name, " ".join("%5d" % c for c in cycles)))
    print()
    for line in failures:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
