#!/usr/bin/env python3

import argparse
import json
import sys

SLOTS = 1024
BANKS = 4
PROBE_LIMIT = 8
CHANNELS = 32
IDENTITY_ROTATION = (0x4000, 0, 0, 0, 0x4000, 0, 0, 0, 0x4000)


class Voxel:
    def __init__(self, x, y, z, features, age=0):
        self.x = x
        self.y = y
        self.z = z
        self.features = list(features)
        self.age = age


class Tile:
    def __init__(self, current, prior, rotation=IDENTITY_ROTATION, translation=(0, 0, 0), age_limit=3):
        self.current = current
        self.prior = prior
        self.rotation = tuple(rotation)
        self.translation = tuple(translation)
        self.age_limit = age_limit


class Slot:
    def __init__(self, key, features, age, expired):
        self.key = key
        self.features = list(features)
        self.age = age
        self.expired = expired


# masks of parity bits 0 to 9 over {z, y, x}
HASH_MASKS = (0x4DDB07, 0x5B0393, 0xCC0B57, 0x3D297A, 0xA8613F, 0x545437, 0x4351BE, 0xAC3760, 0x963EB2, 0x29BE19)

# weights of the parity word and of x, y and z in the sum modulo 1024
PARITY_WEIGHT = 33
COORDINATE_WEIGHTS = (37, 91, 13)


def mask_parity(x, y, z):
    key = (z << 16) | (y << 8) | x
    return sum((bin(key & mask).count("1") & 1) << bit for bit, mask in enumerate(HASH_MASKS))


def slot_hash(x, y, z):
    total = PARITY_WEIGHT * mask_parity(x, y, z)
    for weight, value in zip(COORDINATE_WEIGHTS, (x, y, z)):
        total += weight * value
    return total % SLOTS


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def transform(rotation, translation, x, y, z):
    moved = []
    for i in range(3):
        row = [signed(r, 16) for r in rotation[3 * i:3 * i + 3]]
        total = row[0] * x + row[1] * y + row[2] * z + signed(translation[i], 24) + (1 << 13)
        moved.append(total >> 14)
    return moved


def beat_data(x, y, z, age, features):
    data = 0
    for c, value in enumerate(features):
        data |= (value & 0xFF) << (8 * c)
    data |= x << 256
    data |= y << 264
    data |= z << 272
    data |= age << 280
    return data


def unpack_beat(data):
    features = [signed(data >> (8 * c), 8) for c in range(CHANNELS)]
    x = (data >> 256) & 0xFF
    y = (data >> 264) & 0xFF
    z = (data >> 272) & 0xFF
    age = (data >> 280) & 0x7
    return x, y, z, age, features


class Table:
    def __init__(self):
        self.slots = [None] * SLOTS
        self.overflow = 0

    def lookup(self, x, y, z):
        key = (x, y, z)
        start = slot_hash(x, y, z)
        empty = None
        for step in range(PROBE_LIMIT):
            s = (start + step) % SLOTS
            entry = self.slots[s]
            if entry is not None and entry.key == key:
                return s, False
            if entry is None and empty is None:
                empty = s
        if empty is None:
            return None, False
        return empty, True

    def apply(self, x, y, z, features, age, expired):
        slot, insert = self.lookup(x, y, z)
        if slot is None:
            self.overflow += 1
            return None
        if insert:
            self.slots[slot] = Slot((x, y, z), features, age, expired)
        else:
            entry = self.slots[slot]
            entry.features = [max(a, b) for a, b in zip(entry.features, features)]
            entry.age = min(entry.age, age)
            entry.expired = entry.expired and expired
        return slot


def run_tile(tile):
    """Returns the output beats as (tdata, tlast, tuser) and the counters."""
    table = Table()
    range_drops = 0

    for voxel in tile.current:
        table.apply(voxel.x, voxel.y, voxel.z, voxel.features, 0, False)

    for voxel in tile.prior:
        x, y, z = transform(tile.rotation, tile.translation, voxel.x, voxel.y, voxel.z)
        if not all(0 <= v <= 255 for v in (x, y, z)):
            range_drops += 1
            continue
        incoming = voxel.age + 1
        table.apply(x, y, z, voxel.features, min(incoming, 7), incoming > tile.age_limit)

    beats = []
    expired = 0
    for entry in table.slots:
        if entry is None:
            continue
        if entry.expired:
            expired += 1
            continue
        x, y, z = entry.key
        beats.append([beat_data(x, y, z, entry.age, entry.features), 0, 0])
    if beats:
        beats[-1][1] = 1
    else:
        beats.append([0, 1, 1])

    counters = {"overflow": table.overflow, "range": range_drops, "expired": expired}
    return [tuple(b) for b in beats], counters


def table_slots(tile):
    """The occupied slots after the prior phase, for cases that check placement."""
    table = Table()
    for voxel in tile.current:
        table.apply(voxel.x, voxel.y, voxel.z, voxel.features, 0, False)
    for voxel in tile.prior:
        x, y, z = transform(tile.rotation, tile.translation, voxel.x, voxel.y, voxel.z)
        if all(0 <= v <= 255 for v in (x, y, z)):
            incoming = voxel.age + 1
            table.apply(x, y, z, voxel.features, min(incoming, 7), incoming > tile.age_limit)
    return {s: e for s, e in enumerate(table.slots) if e is not None}


# case files

def voxel_from_json(item):
    return Voxel(item["x"], item["y"], item["z"], item["features"], item.get("age", 0))


def voxel_to_json(voxel, prior):
    item = {"x": voxel.x, "y": voxel.y, "z": voxel.z}
    if prior:
        item["age"] = voxel.age
    item["features"] = voxel.features
    return item


def tile_from_json(item):
    pose = item.get("pose", {})
    return Tile([voxel_from_json(v) for v in item["current"]],
                [voxel_from_json(v) for v in item["prior"]],
                pose.get("rotation", IDENTITY_ROTATION),
                pose.get("translation", (0, 0, 0)),
                item.get("age_limit", 3))


def tile_to_json(tile):
    return {
        "pose": {"rotation": list(tile.rotation), "translation": list(tile.translation)},
        "age_limit": tile.age_limit,
        "current": [voxel_to_json(v, False) for v in tile.current],
        "prior": [voxel_to_json(v, True) for v in tile.prior],
    }


def expected_to_json(beats, counters):
    return {
        "beats": [{"tdata": "%072x" % data, "tlast": last, "tuser": user} for data, last, user in beats],
        "counters": counters,
    }


def main():
    parser = argparse.ArgumentParser(description="run the tiles of a case file through the reference model")
    parser.add_argument("case")
    parser.add_argument("--check", action="store_true", help="compare with the expected results in the file")
    parser.add_argument("--write", action="store_true", help="store the expected results in the file")
    arguments = parser.parse_args()

    with open(arguments.case) as handle:
        case = json.load(handle)

    results = []
    for item in case["tiles"]:
        beats, counters = run_tile(tile_from_json(item))
        results.append(expected_to_json(beats, counters))

    if arguments.write:
        case["expected"] = results
        with open(arguments.case, "w") as handle:
            json.dump(case, handle, indent=1)
            handle.write("\n")
    elif arguments.check:
        if case.get("expected") != results:
            print("%s: expected results differ from the reference model" % arguments.case)
            return 1
        print("%s: %d tiles match" % (arguments.case, len(results)))
    else:
        json.dump(results, sys.stdout, indent=1)
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
