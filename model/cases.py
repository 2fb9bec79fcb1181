#!/usr/bin/env python3

import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference as ref

HOME = 40
TIMING_BACK_TO_BACK = "Send the voxels of each stream back to back, with tvalid high in every cycle."
TIMING_SWEEP = ("Run the case once back to back and once with 1, 2, 3 and 4 idle cycles before each prior "
                "voxel after the first, so that a key write cycle falls in the compare cycle of a later voxel.")


KEYS_ON_HASH = {}
KEYS_SEARCHED = []


def key_for(slot_hash, index):
    """The index-th coordinate with this hash, by z, then y, then x.

    The keys with z = 0 reach every hash 35 to 89 times, not equally often, so a
    plane of z is searched only when the planes below it hold too few keys.
    """
    slot_hash %= ref.SLOTS
    while len(KEYS_ON_HASH.get(slot_hash, [])) <= index:
        z = len(KEYS_SEARCHED)
        if z == 256:
            raise ValueError("no key %d on hash %d" % (index, slot_hash))
        for y in range(256):
            for x in range(256):
                KEYS_ON_HASH.setdefault(ref.slot_hash(x, y, z), []).append((x, y, z))
        KEYS_SEARCHED.append(z)
    return KEYS_ON_HASH[slot_hash][index]


def features(seed):
    return [((seed * 37 + c * 11) % 256) - 128 for c in range(ref.CHANNELS)]


def voxel(key, seed, age=0):
    return ref.Voxel(key[0], key[1], key[2], features(seed), age)


def tile(current, prior, age_limit=3):
    return ref.Tile(current, prior, age_limit=age_limit)


def second_window_claim():
    fillers = [voxel(key_for(HOME + i, 0), i) for i in range(5)]
    late = voxel(key_for(HOME + 5, 0), 10)
    early = voxel(key_for(HOME + 2, 1), 11)
    probe = voxel(key_for(HOME, 1), 12)
    return ("A probe whose first window is full reads its second window while an older claim for a slot "
            "of that window is still queued. Slots %d to %d hold five keys, the next voxel claims slot %d, "
            "and the last voxel hashes to %d and must take slot %d. In the second tile the claim of slot %d "
            "comes from a voxel that hashes to %d." % (HOME, HOME + 4, HOME + 5, HOME, HOME + 6, HOME + 5,
                                                         HOME + 2),
            TIMING_BACK_TO_BACK,
            [tile(fillers + [late, probe], []), tile(fillers + [early, probe], [])])


def second_window_replay():
    fillers = [voxel(key_for(HOME + i, 0), i) for i in range(4)]
    older = voxel(key_for(HOME, 1), 20)
    younger = voxel(key_for(HOME + 4, 1), 21)
    return ("A voxel needs its second window and the voxel behind it hashes to the first slot of that window. "
            "The younger probe must be cancelled and replayed, so the older voxel takes slot %d and the "
            "younger one slot %d, and the drain sends them in that order." % (HOME + 4, HOME + 5),
            TIMING_BACK_TO_BACK,
            [tile(fillers + [older, younger], [])])


def falling_ages():
    cell = key_for(HOME, 0)
    prior = [voxel(cell, 30, age=2), voxel(cell, 31, age=0), voxel(cell, 32, age=1)]
    other = voxel(key_for(HOME + 100, 0), 33)
    return ("Three prior voxels on one empty cell, back to back, with incoming ages 3, 1 and 2. The second "
            "updates the queued word of the first, and the third must see age 1, so the slot ends with age 1.",
            TIMING_SWEEP,
            [tile([other], prior)])


def write_and_update():
    first = key_for(HOME, 0)
    second = key_for(HOME, 1)
    prior = [voxel(second, 40 + a, age=a) for a in (2, 0)]
    falling = [voxel(second, 50 + a, age=a) for a in (6, 5, 4, 3, 2, 1, 0)]
    return ("Two keys share a hash. The current voxel takes slot %d and the prior voxels of the second key "
            "take slot %d, each lowering its age. A claim that updates the queued word in the cycle in which "
            "that word is written must leave it queued, so the slot ends with the smallest age." % (HOME, HOME + 1),
            TIMING_SWEEP,
            [tile([voxel(first, 39)], prior), tile([voxel(first, 49)], falling)])


def held_compare():
    cells = [key_for(HOME + 4 * i, 0) for i in range(3)]
    current = [voxel(c, 60 + i) for i, c in enumerate(cells)]
    prior = [voxel(c, 70 + i, age=1) for i, c in enumerate(cells)]
    probe = voxel(key_for(HOME, 2), 75, age=0)
    return ("Back-to-back merges into one feature bank (slots %d, %d and %d, bank %d) with a probe behind "
            "them whose window starts at the occupied slot %d. If the compare stage stalls on the feature "
            "bank it must keep its key words, and the probe must take slot %d." % (
                HOME, HOME + 4, HOME + 8, HOME % 4, HOME, HOME + 1),
            TIMING_SWEEP,
            [tile(current, prior + [probe])])


def hold_and_write():
    first = key_for(HOME, 0)
    second = key_for(HOME + 4, 0)
    prior = [voxel(first, 80, age=1), voxel(second, 81, age=2), voxel(first, 82, age=0),
             voxel(second, 83, age=0), voxel(first, 84, age=0)]
    return ("Prior voxels on two cells of one bank (slots %d and %d), alternating, with ages that fall. A "
            "claim that stalls behind the feature bank while the key word of an older claim is written must "
            "still see that word, so each cell keeps one slot and ends with age 1." % (HOME, HOME + 4),
            TIMING_SWEEP,
            [tile([], prior)])


def merge_behind_merge():
    cell = key_for(HOME, 0)
    current = [voxel(cell, 90)]
    prior = [ref.Voxel(cell[0], cell[1], cell[2], [(c * 7 + k * 45) % 256 - 128 for c in range(ref.CHANNELS)], 1)
             for k in range(4)]
    return ("Four prior voxels merge into one slot back to back. Each merge after the first issues while the "
            "bank writes the same row and must take the forwarded word, so every channel ends with the "
            "maximum of all five voxels.",
            TIMING_SWEEP,
            [tile(current, prior)])


def probe_behind_claim():
    first = key_for(HOME, 0)
    second = key_for(HOME, 1)
    return ("Two voxels on one hash reach an empty table back to back. The first takes slot %d without reading "
            "its window, and the second issues while the first is in the compare stage, before its claim is in "
            "the map of occupied slots. The second must read its window and take slot %d. In the second tile "
            "both voxels are on one cell, and the second must merge into slot %d." % (HOME, HOME + 1, HOME),
            TIMING_BACK_TO_BACK,
            [tile([voxel(first, 100), voxel(second, 101)], []), tile([voxel(first, 102), voxel(first, 103)], [])])


def registered_claim():
    first = key_for(HOME, 0)
    second = key_for(HOME, 1)
    between = voxel(key_for(HOME + 100, 0), 112)
    return ("Two voxels on one hash reach an empty table two cycles apart. The second issues while the claim "
            "of the first is registered but not yet in the map of occupied slots, so it must read slot %d. "
            "In the first tile both voxels are on one cell and the second merges into slot %d. In the second "
            "tile they are on two cells and the second takes slot %d. The third tile has the two voxels of "
            "the first on one cell in the prior stream, with incoming ages 3 and 1, and the slot ends with "
            "age 1." % (HOME, HOME, HOME + 1),
            "Send the current voxels back to back. The current voxel on slot %d puts two cycles between "
            "the two on slot %d. Run the tiles once back to back and once with 1, 2, 3 and 4 idle cycles "
            "before each prior voxel after the first, so that with 1 idle cycle the prior voxels are two "
            "cycles apart." % (HOME + 100, HOME),
            [tile([voxel(first, 110), between, voxel(first, 111)], []),
             tile([voxel(first, 113), between, voxel(second, 114)], []),
             tile([], [voxel(first, 115, age=2), voxel(first, 116, age=0)])])


def claim_on_next_slot():
    first = key_for(HOME, 0)
    second = key_for(HOME, 1)
    return ("Three voxels of two keys on one hash reach an empty table back to back, the third on the cell "
            "of the second. The first takes slot %d and the second slot %d, which lies beyond the first slot "
            "of the third voxel's window. The third issues while the second's claim is in the compare stage "
            "and the first's claim is registered, so it must read slot %d as well as slot %d and merge into "
            "slot %d. The second tile sends the same keys as prior voxels with incoming ages 2, 1 and 1."
            % (HOME, HOME + 1, HOME + 1, HOME, HOME + 1),
            "Send the current voxels back to back. Run the tiles once back to back and once with 1, 2, 3 "
            "and 4 idle cycles before each prior voxel after the first. The prior voxels meet the hazard "
            "in the run without idle cycles.",
            [tile([voxel(first, 120), voxel(second, 121), voxel(second, 122)], []),
             tile([], [voxel(first, 123, age=1), voxel(second, 124, age=0), voxel(second, 125, age=0)])])


CASES = {
    "second_window_claim": second_window_claim,
    "second_window_replay": second_window_replay,
    "falling_ages": falling_ages,
    "write_and_update": write_and_update,
    "held_compare": held_compare,
    "hold_and_write": hold_and_write,
    "merge_behind_merge": merge_behind_merge,
    "probe_behind_claim": probe_behind_claim,
    "registered_claim": registered_claim,
    "claim_on_next_slot": claim_on_next_slot,
}


def main():
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    os.makedirs(root, exist_ok=True)
    for name, build in CASES.items():
        description, timing, tiles = build()
        expected = []
        for t in tiles:
            beats, counters = ref.run_tile(t)
            expected.append(ref.expected_to_json(beats, counters))
        case = {
            "description": description,
            "timing": timing,
            "tiles": [ref.tile_to_json(t) for t in tiles],
            "expected": expected,
        }
        with open(os.path.join(root, name + ".json"), "w") as handle:
            json.dump(case, handle, indent=1)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
