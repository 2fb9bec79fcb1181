#!/usr/bin/env python3
"""Pin table of a narrower die that keeps a release's pin order.

usage: scaled_pin_table.py RELEASE_TABLE PLACED.def TABLE.txt

The west and east pins are taken as the flow spread them in PLACED.def. Each
north pin keeps its layer and its place in RELEASE_TABLE's order, with x
scaled by the ratio of the die widths and snapped to its layer's tracks.
"""
import re
import sys

release_table, layout, table = sys.argv[1:4]
text = open(layout).read()

die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
if not die:
    sys.exit(f"scaled pin table: no DIEAREA in {layout}")
die_width, die_height = int(die.group(1)), int(die.group(2))

# vertical tracks by layer: start, count, step
tracks = {}
for start, count, step, layer in re.findall(r"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
    tracks[layer] = (int(start), int(count), int(step))

# pins of the placed layout, as the release table lists them
start = text.find("\nPINS ")
end = text.find("\nEND PINS", start)
if start < 0 or end < 0:
    sys.exit(f"scaled pin table: no PINS section in {layout}")
pin = re.compile(
    r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION \S+ \+ USE (\S+)\s+"
    r"\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
    r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) N ;")
placed = {}
supplies = len(re.findall(r"\+ USE (?:POWER|GROUND)", text[start:end]))
for name, use, layer, x1, y1, x2, y2, x, y in pin.findall(text[start:end]):
    if use in ("POWER", "GROUND"):
        continue
    x, y = int(x), int(y)
    placed[name] = (layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2))
count = int(re.match(r"\nPINS (\d+) ;", text[start:end]).group(1))

release = []
for line in open(release_table):
    if line.startswith("#") or not line.strip():
        continue
    name, layer, x1, y1, x2, y2, status = line.split()
    release.append((name, layer, int(x1), int(y1), int(x2), int(y2)))
if set(name for name, *_ in release) != set(placed):
    sys.exit(f"scaled pin table: {release_table} and {layout} hold different signal pins")
release_width = max(box[4] for box in release)
release_height = max(box[5] for box in release)

rows = {}
# west and east pins as placed
for name, (layer, x1, y1, x2, y2) in placed.items():
    if x1 <= 0 or x2 >= die_width:
        rows[name] = (layer, x1, y1, x2, y2)

# north pins in the release's order along the edge, each on a track of its
# layer; a pin whose track is taken, or which would pass the pin before it
# on another layer, moves east to the next track, which keeps the order
north = [pin for pin in release if pin[5] == release_height]
used = {}
last_release = None
last_centre = -1
for name, layer, x1, y1, x2, y2 in sorted(north, key=lambda pin: (pin[2] + pin[4], pin[0])):
    if layer not in tracks:
        sys.exit(f"scaled pin table: no vertical tracks on {layer} for {name}")
    first, number, step = tracks[layer]
    half = (x2 - x1) // 2
    release_centre = x1 + half
    lowest = last_centre + (1 if release_centre != last_release else 0)
    index = max(round((release_centre * die_width / release_width - first) / step), used.get(layer, -1) + 1,
                -(-(lowest - first) // step))
    x = first + index * step
    if index >= number or x - half + (x2 - x1) > die_width:
        sys.exit(f"scaled pin table: {name} runs off the east end of the north edge")
    used[layer] = index
    last_release, last_centre = release_centre, x
    rows[name] = (layer, x - half, die_height - (y2 - y1), x - half + (x2 - x1), die_height)

missing = set(placed) - set(rows)
if missing:
    sys.exit(f"scaled pin table: {len(missing)} pins on no edge, such as {sorted(missing)[0]}")
if len(placed) + supplies != count:
    sys.exit(f"scaled pin table: read {len(placed)} signal pins of the {count} pins of {layout}")

with open(table, "w") as out:
    out.write(f"# signal pins in DEF units for a die of {die_width} by {die_height}: name, layer, box, status;\n")
    out.write(f"# written by scripts/scaled_pin_table.py from {release_table} and the placed pins\n")
    for name in sorted(rows):
        layer, x1, y1, x2, y2 = rows[name]
        out.write(f"{name} {layer} {x1} {y1} {x2} {y2} PLACED\n")
print(f"scaled pin table: {len(rows)} pins, {len(north)} north ones scaled by "
      f"{die_width / release_width:.5f}, written to {table}")
