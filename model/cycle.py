#!/usr/bin/env python3

import argparse
import random
import sys

BANKS = 4
ROWS = 256
SLOTS = BANKS * ROWS
WINDOW = 4

CURRENT_VOXELS = 384
PRIOR_VOXELS = 384
MATCHING = 192
SEED = 2024
AGE_LIMIT = 3

# stages after acceptance at which a voxel can issue its probe
ISSUE_DELAY_CURRENT = 1
ISSUE_DELAY_PRIOR = 4
# cycles from the s_cur tlast beat to the first s_prior beat (pose load)
POSE_LOAD = 2
# drain: key row scan and clear take 2 cycles per row, the valid slot queue
# holds 3 rows, and a slot leaves the east edge 4 cycles after its read
DRAIN_ROW_CYCLES = 2
DRAIN_QUEUE = 3 * BANKS
DRAIN_LATENCY = 4


# three lines along y at one x, whose z values put them in banks 0, 1 and 2
# under the hash of release 1.6
LINE_X = 64
LINE_Z = (32, 40, 48)
LINE_LENGTH = 192

# rows of a bank that share a bit of the map of taken slots
MAP_ROWS = 4

# masks of hash bits 0 to 9 over {z, y, x}
HASH_MASKS = (0x4DDB07, 0x5B0393, 0xCC0B57, 0x3D297A, 0xA8613F, 0x545437, 0x4351BE, 0xAC3760, 0x963EB2, 0x29BE19)


def slot_hash(x, y, z):
    key = (z << 16) | (y << 8) | x
    return sum((bin(key & mask).count("1") & 1) << bit for bit, mask in enumerate(HASH_MASKS))


def standard_tile(seed=SEED):
    """384 current voxels, 384 prior voxels of which 192 land on current ones, identity pose."""
    rng = random.Random(seed)
    cells = set()
    while len(cells) < CURRENT_VOXELS + PRIOR_VOXELS - MATCHING:
        cells.add((rng.randrange(256), rng.randrange(256), rng.randrange(256)))
    cells = sorted(cells)
    rng.shuffle(cells)
    current = cells[:CURRENT_VOXELS]
    fresh = cells[CURRENT_VOXELS:]
    prior = [(c, rng.randrange(3)) for c in rng.sample(current, MATCHING)]
    prior += [(c, rng.randrange(3)) for c in fresh]
    rng.shuffle(prior)
    return [(c, None) for c in current], prior


def line_tile(seed=SEED):
    """The first two lines as current voxels by y, and as prior voxels the first half of each of them
    and the whole third line, all in slot order."""
    rng = random.Random(seed)
    lines = [[(LINE_X, y, z) for y in range(LINE_LENGTH)] for z in LINE_Z]
    current = lines[0] + lines[1]
    half = LINE_LENGTH // 2
    cells = sorted(lines[0][:half] + lines[1][:half] + lines[2], key=lambda c: slot_hash(*c))
    prior = [(c, rng.randrange(3)) for c in cells]
    return [(c, None) for c in current], prior


def bank_tile(seed=SEED):
    """Cell i on hash 4 (i mod 256) + i div 256, the first key of that hash with z = 0 by y and then x.
    The current voxels are cells 0 to 383 and the prior voxels cells 192 to 575, in that order."""
    rng = random.Random(seed)
    first_key = {}
    for y in range(256):
        for x in range(256):
            first_key.setdefault(slot_hash(x, y, 0), (x, y, 0))
    cells = [first_key[(BANKS * (i % ROWS) + i // ROWS) % SLOTS]
             for i in range(CURRENT_VOXELS + PRIOR_VOXELS - MATCHING)]
    current = cells[:CURRENT_VOXELS]
    prior = [(c, rng.randrange(3)) for c in cells[CURRENT_VOXELS - MATCHING:]]
    return [(c, None) for c in current], prior


TILES = (("Random tile", standard_tile), ("Line tile", line_tile), ("Bank tile", bank_tile))


def map_bit(slot):
    return slot % BANKS, slot // BANKS // MAP_ROWS


class Voxel:
    def __init__(self, index, key, age, prior, accepted):
        self.index = index
        self.key = key
        self.home = slot_hash(*key)
        self.prior = prior
        self.age = age
        self.accepted = accepted
        self.ready = accepted + (ISSUE_DELAY_PRIOR if prior else ISSUE_DELAY_CURRENT)
        self.window = 1
        self.without_window = False
        self.written = None


class Pipeline:
    def __init__(self, ifb_depth, key_queue_depth):
        self.ifb_depth = ifb_depth
        self.key_queue_depth = key_queue_depth
        self.table = [None] * SLOTS
        self.occupied = set()
        self.claim = None
        self.key_queue = [[] for _ in range(BANKS)]
        self.feature_queue = [[] for _ in range(BANKS)]
        self.merging = [None] * BANKS
        self.writing_row = [None] * BANKS
        self.stages = [None, None]
        self.second = None
        self.waiting = []
        self.entries = []
        self.pending_writes = None
        self.counts = {"write": 0, "forced": 0, "replay": 0, "second": 0, "conflict": 0, "overflow": 0, "idle": 0}

    # claim of one window, by the table as it stands (the compare sees it through the queues)
    def compare(self, voxel, cycle):
        start = (voxel.home + WINDOW * (voxel.window - 1)) % SLOTS
        slots = [(start + p) % SLOTS for p in range(WINDOW)]
        target = next((s for s in slots if self.table[s] is not None and self.table[s][0] == voxel.key), None)
        insert = False
        if voxel.without_window:
            # it takes its first slot as an insert, which the table must bear out
            chain = [self.table[(start + p) % SLOTS] for p in range(2 * WINDOW)]
            assert chain[0] is None and all(e is None or e[0] != voxel.key for e in chain), \
                "probe without a window finds its slot taken"
        if target is None:
            target = next((s for s in slots if self.table[s] is None), None)
            insert = target is not None
        if target is None:
            if voxel.window == 1:
                return "second"
            self.counts["overflow"] += 1
            self.entries.remove(voxel)
            return "overflow"

        incoming = 0 if not voxel.prior else min(voxel.age + 1, 7)
        expired = voxel.prior and voxel.age + 1 > AGE_LIMIT
        if insert:
            new = (voxel.key, incoming, expired)
        else:
            key, age, old_expired = self.table[target]
            new = (key, min(age, incoming), old_expired and expired)
        changed = new != self.table[target]
        self.table[target] = new
        self.claim = target

        bank, row = target % BANKS, target // BANKS
        if changed:
            queue = self.key_queue[bank]
            if row in queue:
                self.updated.add((bank, row))
            else:
                queue.append(row)
                assert len(queue) <= self.key_queue_depth, "key write queue overflow"
        self.feature_queue[bank].append((voxel, row, not insert, cycle + 1))
        return "claim"

    # a first window whose first slot is empty in the map and in the windows of
    # both probes ahead, whose claims are not yet in the map
    def needs_no_window(self, voxel):
        if voxel.window != 1 or map_bit(voxel.home) in self.occupied:
            return False
        for ahead in self.stages:
            if ahead is not None:
                start = (ahead.home + WINDOW * (ahead.window - 1)) % SLOTS
                if (voxel.home - start) % SLOTS < WINDOW:
                    return False
        return True

    def step(self, cycle):
        self.updated = set()
        self.claim = None

        # compare stage
        probe = self.stages[1]
        ask_second = False
        if probe is not None:
            outcome = self.compare(probe, cycle)
            if outcome == "second":
                probe.window = 2
                ask_second = True

        # key write cycle issued in the last cycle writes now; a word updated
        # by this cycle's claim stays queued
        if self.pending_writes is not None:
            for bank, row in self.pending_writes:
                if (bank, row) not in self.updated:
                    self.key_queue[bank].remove(row)
            self.pending_writes = None

        # bank issue
        in_flight = sum(1 for s in self.stages if s is not None)
        room = all(len(q) + in_flight + 1 <= self.key_queue_depth for q in self.key_queue)
        issued = None
        candidate = None
        if self.second is not None:
            if room:
                issued = self.second
                self.second = None
        else:
            candidate = next((v for v in self.waiting if v.ready <= cycle), None)
            if candidate is not None and room:
                issued = candidate
                self.waiting.remove(candidate)
        if issued is not None:
            issued.without_window = self.needs_no_window(issued)
        if issued is None or issued.without_window:
            if any(self.key_queue):
                self.pending_writes = [(b, q[0]) for b, q in enumerate(self.key_queue) if q]
                self.counts["write"] += 1
                if issued is None and (self.second is not None or candidate is not None):
                    self.counts["forced"] += 1
            elif issued is None:
                self.counts["idle"] += 1
        if self.claim is not None:
            self.occupied.add(map_bit(self.claim))

        # a second window cancels the younger probes behind it
        next_stages = [issued, self.stages[0]]
        if ask_second:
            self.counts["second"] += 1
            cancelled = [v for v in (self.stages[0], issued) if v is not None]
            self.counts["replay"] += len(cancelled)
            for v in reversed(cancelled):
                self.waiting.insert(0, v)
            self.waiting.sort(key=lambda v: v.index)
            next_stages = [None, None]
            self.second = probe
        self.stages = next_stages

        # merge units
        for bank in range(BANKS):
            writing = self.merging[bank]
            if writing is not None:
                voxel = writing[0]
                voxel.written = cycle
                self.entries.remove(voxel)
            queue = self.feature_queue[bank]
            self.merging[bank] = None
            if queue:
                voxel, row, merge, ready = queue[0]
                if ready <= cycle:
                    if writing is None or not merge or writing[1] == row:
                        self.merging[bank] = (voxel, row)
                        self.counts["conflict"] += cycle - ready
                        queue.pop(0)

    def empty(self):
        return (not self.entries and not any(self.key_queue) and not any(self.feature_queue)
                and all(m is None for m in self.merging) and self.pending_writes is None
                and self.second is None and all(s is None for s in self.stages))


def run(tile, ifb_depth, key_queue_depth):
    current, prior = tile
    pipeline = Pipeline(ifb_depth, key_queue_depth)
    stream = current
    position = 0
    index = 0
    phase = "current"
    prior_start = None
    residences = []
    voxels = []
    cycle = 0
    phase_cycles = {}

    while True:
        free = pipeline.ifb_depth - len(pipeline.entries)
        pipeline.step(cycle)

        # input stage: one beat per cycle while an entry is free
        if phase == "current" and free > 0:
            key, age = current[position]
            voxel = Voxel(index, key, age, False, cycle)
            pipeline.entries.append(voxel)
            pipeline.waiting.append(voxel)
            voxels.append(voxel)
            index += 1
            position += 1
            if position == len(current):
                phase = "pose"
                prior_start = cycle + 1 + POSE_LOAD
                phase_cycles["current"] = cycle + 1
                position = 0
        elif phase == "pose" and cycle >= prior_start:
            phase = "prior"
        if phase == "prior" and free > 0 and cycle >= prior_start:
            key, age = prior[position]
            voxel = Voxel(index, key, age, True, cycle)
            pipeline.entries.append(voxel)
            pipeline.waiting.append(voxel)
            voxels.append(voxel)
            index += 1
            position += 1
            if position == len(prior):
                phase = "retire"
        if phase == "retire" and pipeline.empty():
            phase_cycles["prior"] = cycle + 1
            break
        cycle += 1
        if cycle > 20000:
            raise RuntimeError("tile does not finish")

    # drain
    drain_start = cycle + 1
    valid = [s for s in range(SLOTS) if pipeline.table[s] is not None and not pipeline.table[s][2]]
    by_row = [sum(1 for s in valid if s // BANKS == r) for r in range(ROWS)]
    queued = 0
    sent = 0
    t = drain_start
    row = 0
    next_scan = drain_start
    last = None
    arrivals = []
    while sent < len(valid):
        if row < ROWS and t >= next_scan and queued + by_row[row] <= DRAIN_QUEUE:
            queued += by_row[row]
            arrivals.extend([t] * by_row[row])
            row += 1
            next_scan = t + DRAIN_ROW_CYCLES
        if arrivals and arrivals[0] < t:
            arrivals.pop(0)
            queued -= 1
            sent += 1
            last = t + DRAIN_LATENCY
        t += 1
    tile_cycles = last + 1

    for v in voxels:
        if v.written is not None:
            residences.append(v.written - v.accepted + 1)

    counts = dict(pipeline.counts)
    counts.update({
        "tile": tile_cycles,
        "current": phase_cycles["current"],
        "prior": phase_cycles["prior"] - phase_cycles["current"],
        "drain": tile_cycles - drain_start,
        "residence": sum(residences) / len(residences),
        "valid": len(valid),
    })
    return counts


def main():
    parser = argparse.ArgumentParser(description="cycle model of the standard tile")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()

    print("Cycle model of three tiles of 384 current and 384 prior voxels, of which 192 match, with identity pose "
          "(seed %d)." % arguments.seed)
    print("It is a model of the pipeline rules, not a measurement of the RTL.")
    header = ("depth", "queue", "tile", "current", "prior", "drain", "write", "forced", "second", "replay",
              "conflict", "residence", "limit")
    failures = []
    for name, build in TILES:
        tile = build(arguments.seed)
        print()
        print(name)
        print("%5s %5s %6s %7s %6s %6s %6s %6s %6s %6s %8s %9s %6s" % header)
        for depth in (4, 5, 6, 7):
            limit = 2400 if depth == 4 else 2000
            for queue in (2, 3, 4, 6):
                c = run(tile, depth, queue)
                print("%5d %5d %6d %7d %6d %6d %6d %6d %6d %6d %8d %9.2f %6d" % (
                    depth, queue, c["tile"], c["current"], c["prior"], c["drain"], c["write"], c["forced"],
                    c["second"], c["replay"], c["conflict"], c["residence"], limit))
                if queue == 4 and c["tile"] > limit:
                    failures.append("%s, depth %d with queue depth 4: %d cycles over the limit of %d"
                                    % (name.lower(), depth, c["tile"], limit))
    print()
    for line in failures:
        print(line)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
