#!/usr/bin/env python3
"""Copies an abstract with the shapes of its two westmost north pins swapped.

usage: pin_order_fault.py VIEW.lef COPY.lef
"""
import re
import sys

view, copy = sys.argv[1], sys.argv[2]
text = open(view).read()
height = float(re.search(r"^\s*SIZE [\d.]+ BY ([\d.]+) ;", text, re.M).group(1))
north = []
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", match.group(2))
    if rect and abs(float(rect.group(4)) - height) < 0.001 and "USE SIGNAL" in match.group(2):
        north.append((float(rect.group(1)), match.group(1), rect.group(0)))
if len(north) < 2:
    sys.exit(f"pin order fault: fewer than two north pins in {view}")
north.sort()
(_, first, first_rect), (_, second, second_rect) = north[0], north[1]
if first_rect == second_rect:
    sys.exit(f"pin order fault: {first} and {second} have the same shape")


def swap(match):
    name, body = match.group(1), match.group(2)
    if name == first:
        body = body.replace(first_rect, second_rect)
    elif name == second:
        body = body.replace(second_rect, first_rect)
    return f"  PIN {name}\n{body}  END {name}"


text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1$", swap, text, flags=re.M | re.S)
open(copy, "w").write(text)
print(f"pin order fault: {first} and {second} swapped in {copy}")
