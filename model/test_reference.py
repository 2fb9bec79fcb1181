#!/usr/bin/env python3

import glob
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import reference as ref

FAILURES = []


def check(name, got, expected):
    if got != expected:
        FAILURES.append("%s: got %r, expected %r" % (name, got, expected))


def flat(value):
    return [value] * ref.CHANNELS


def decoded(beats):
    return [ref.unpack_beat(data)[:4] + (last, user) for data, last, user in beats]


def keys_on(slot_hash, count):
    """The first keys with this hash and z = 0, by y and then x."""
    keys = []
    for y in range(256):
        for x in range(256):
            if ref.slot_hash(x, y, 0) == slot_hash:
                keys.append((x, y, 0))
                if len(keys) == count:
                    return keys
    raise ValueError(slot_hash)


def main():
    # hash, worked by hand
    check("parity example", ref.mask_parity(0x12, 0x34, 0x56), 122)
    check("hash example", ref.slot_hash(0x12, 0x34, 0x56), 302)
    check("hash x", ref.slot_hash(1, 0, 0), 316)
    check("hash y", ref.slot_hash(0, 1, 0), 282)
    check("hash z", ref.slot_hash(0, 0, 1), 952)
    check("hash all ones", ref.slot_hash(255, 255, 255), 894)

    # pose: rounding half up with an arithmetic shift
    identity = ref.IDENTITY_ROTATION
    check("pose identity", ref.transform(identity, (0, 0, 0), 10, 20, 30), [10, 20, 30])
    check("pose half up", ref.transform(identity, (1 << 13, 0, 0), 10, 0, 0)[0], 11)
    check("pose half down", ref.transform(identity, (-(1 << 13), 0, 0), 10, 0, 0)[0], 10)
    check("pose below half", ref.transform(identity, (-(1 << 13) - 1, 0, 0), 10, 0, 0)[0], 9)
    swap = (0, 0x4000, 0, 0x4000, 0, 0, 0, 0, 0xC000)
    check("pose swap and negate", ref.transform(swap, (0, 0, 0x40000), 3, 4, 5), [4, 3, 11])

    # one current voxel
    beats, counters = ref.run_tile(ref.Tile([ref.Voxel(1, 2, 3, flat(-5))], []))
    check("single beat", decoded(beats), [(1, 2, 3, 0, 1, 0)])
    check("single features", ref.unpack_beat(beats[0][0])[4], flat(-5))
    check("single counters", counters, {"overflow": 0, "range": 0, "expired": 0})

    # empty table gives one empty beat
    beats, counters = ref.run_tile(ref.Tile([], []))
    check("empty beat", beats, [(0, 1, 1)])

    # merge by signed maximum, age of the current voxel
    features = list(range(-16, 16))
    other = [-v for v in features]
    tile = ref.Tile([ref.Voxel(7, 7, 7, features)], [ref.Voxel(7, 7, 7, other, age=5)])
    beats, counters = ref.run_tile(tile)
    check("merge max", ref.unpack_beat(beats[0][0])[4], [max(a, b) for a, b in zip(features, other)])
    check("merge age", ref.unpack_beat(beats[0][0])[3], 0)

    # prior insert: incoming age is age + 1, expired above the limit, dropped at the drain
    tile = ref.Tile([], [ref.Voxel(9, 0, 0, flat(1), age=3)], age_limit=3)
    beats, counters = ref.run_tile(tile)
    check("expired dropped", beats, [(0, 1, 1)])
    check("expired counted", counters["expired"], 1)
    tile = ref.Tile([], [ref.Voxel(9, 0, 0, flat(1), age=2)], age_limit=3)
    beats, counters = ref.run_tile(tile)
    check("age plus one", decoded(beats), [(9, 0, 0, 3, 1, 0)])

    # either order of an expired and a young prior voxel on one cell
    for ages in ((3, 0), (0, 3)):
        prior = [ref.Voxel(9, 0, 0, flat(a), age=a) for a in ages]
        beats, counters = ref.run_tile(ref.Tile([], prior, age_limit=3))
        check("order %r" % (ages,), decoded(beats), [(9, 0, 0, 1, 1, 0)])
        check("order %r features" % (ages,), ref.unpack_beat(beats[0][0])[4], flat(3))

    # age 7 gives 8, over every limit, and the field stays 7
    for limit in (0, 7):
        beats, counters = ref.run_tile(ref.Tile([], [ref.Voxel(9, 0, 0, flat(1), age=7)], age_limit=limit))
        check("age 7 limit %d" % limit, counters["expired"], 1)
    table = ref.Table()
    slot = table.apply(9, 0, 0, flat(1), 7, True)
    check("age field saturates", table.slots[slot].age, 7)

    # range drop
    tile = ref.Tile([], [ref.Voxel(255, 0, 0, flat(1))], translation=(1 << 14, 0, 0))
    beats, counters = ref.run_tile(tile)
    check("range counted", counters["range"], 1)
    check("range beat", beats, [(0, 1, 1)])

    # nine keys on one hash: eight slots, one overflow, output in slot order
    keys = keys_on(40, 9)
    check("one hash", {ref.slot_hash(*k) for k in keys}, {40})
    beats, counters = ref.run_tile(ref.Tile([ref.Voxel(x, y, z, flat(y)) for x, y, z in keys], []))
    check("overflow", counters["overflow"], 1)
    check("slot order", [b[:3] for b in decoded(beats)], [k for k in keys[:8]])
    check("tlast", [b[4] for b in decoded(beats)], [0] * 7 + [1])

    # probe wraps at slot 1023
    keys = keys_on(1023, 3)
    table = ref.Table()
    for x, y, z in keys:
        table.apply(x, y, z, flat(0), 0, False)
    check("wrap hash", ref.slot_hash(*keys[0]), 1023)
    check("wrap slots", [s for s, e in enumerate(table.slots) if e is not None], [0, 1, 1023])

    # expected results of every case file
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
    for path in sorted(glob.glob(os.path.join(root, "*.json"))):
        with open(path) as handle:
            case = json.load(handle)
        results = []
        for item in case["tiles"]:
            beats, counters = ref.run_tile(ref.tile_from_json(item))
            results.append(ref.expected_to_json(beats, counters))
        check(os.path.basename(path), case.get("expected"), results)

    for line in FAILURES:
        print(line)
    print("reference checks: %d failed" % len(FAILURES))
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())
