#!/usr/bin/env python3
"""Writes the signal pins of a DEF as a table that the pin placement can restore.

usage: pin_table.py LAYOUT.def TABLE.txt
"""
import re
import sys

layout, table = sys.argv[1], sys.argv[2]
text = open(layout).read()
start = text.find("\nPINS ")
end = text.find("\nEND PINS", start)
if start < 0 or end < 0:
    sys.exit(f"pin table: no PINS section in {layout}")
section = text[start:end]
count = int(re.match(r"\nPINS (\d+) ;", section).group(1))

pin = re.compile(
    r"- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION \S+ \+ USE (\S+)\s+"
    r"\+ PORT\s+((?:\+ LAYER \S+ \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s+)+)"
    r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;")
shape = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")

rows = []
seen = 0
for match in pin.finditer(section):
    seen += 1
    name, use, shapes, status, x, y = match.groups()
    if use in ("POWER", "GROUND"):
        continue
    shapes = shape.findall(shapes)
    if len(shapes) != 1:
        sys.exit(f"pin table: {name} has {len(shapes)} shapes")
    layer, x1, y1, x2, y2 = shapes[0]
    x, y = int(x), int(y)
    rows.append(f"{name} {layer} {x + int(x1)} {y + int(y1)} {x + int(x2)} {y + int(y2)} {status}")
if seen != count:
    sys.exit(f"pin table: read {seen} of the {count} pins of {layout}")

with open(table, "w") as out:
    out.write(f"# signal pins of {layout.split('/')[-1]} in DEF units: name, layer, box, status;\n")
    out.write("# written by scripts/pin_table.py\n")
    out.write("\n".join(rows) + "\n")
print(f"pin table: {len(rows)} signal pins of {count} written to {table}")
