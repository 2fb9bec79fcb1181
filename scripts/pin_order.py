#!/usr/bin/env python3
"""Compares the edge and the order along it of every signal pin of two views.

usage: pin_order.py VIEW REFERENCE

Each is an abstract LEF or a pin table of scripts/pin_table.py. Pins are
ordered along an edge by the centre of their shape, west and east from south
to north and north and south from west to east, with the name breaking a tie.
"""
import re
import sys


def lef_pins(path):
    text = open(path).read()
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
    if not size:
        sys.exit(f"pin order: no SIZE in {path}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        rects = re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", body)
        if len(rects) != 1:
            sys.exit(f"pin order: {name} has {len(rects)} shapes in {path}")
        pins[name] = tuple(float(value) for value in rects[0])
    return width, height, pins


def table_pins(path):
    pins = {}
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        name, layer, x1, y1, x2, y2, status = line.split()
        pins[name] = tuple(int(value) / 1000 for value in (x1, y1, x2, y2))
    width = max(box[2] for box in pins.values())
    height = max(box[3] for box in pins.values())
    return width, height, pins


def edges(path):
    width, height, pins = (lef_pins if path.endswith(".lef") else table_pins)(path)
    if not pins:
        sys.exit(f"pin order: no signal pin in {path}")
    sides = {"west": [], "east": [], "north": [], "south": []}
    tolerance = 0.001
    for name, (x1, y1, x2, y2) in pins.items():
        if x1 <= tolerance:
            sides["west"].append(((y1 + y2) / 2, name))
        elif x2 >= width - tolerance:
            sides["east"].append(((y1 + y2) / 2, name))
        elif y2 >= height - tolerance:
            sides["north"].append(((x1 + x2) / 2, name))
        elif y1 <= tolerance:
            sides["south"].append(((x1 + x2) / 2, name))
        else:
            sys.exit(f"pin order: {name} of {path} lies on no edge")
    return {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}


view, reference = edges(sys.argv[1]), edges(sys.argv[2])
faults = 0
for side in ("west", "east", "north", "south"):
    ours, theirs = view[side], reference[side]
    if ours == theirs:
        print(f"pass {side}: {len(ours)} pins in the reference's order")
        continue
    faults += 1
    if sorted(ours) != sorted(theirs):
        moved = sorted(set(ours) ^ set(theirs))
        print(f"FAIL {side}: {len(moved)} pins on this edge in one view only, such as {moved[0]}")
        continue
    place = next(index for index, (a, b) in enumerate(zip(ours, theirs)) if a != b)
    print(f"FAIL {side}: order differs from pin {place + 1} on, {ours[place]} where the reference has {theirs[place]}")
print(f"pin order: {4 - faults} of 4 edges equal to {sys.argv[2]}")
sys.exit(1 if faults else 0)
