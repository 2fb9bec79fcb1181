#!/usr/bin/env python3
"""Outline of a derivative from its netlist, by release 1.5's method.

usage: outline_rows.py FLOORPLAN.log LIMITS.toml [ROWS SITES]

The floorplan step's log gives the cell area, with every flop at its scan
flop's area, and the macro area. At 52% starting utilization they need a core
of (cells + macros) / 0.52. An exact 3:2 die on the site grid (0.054 by
0.27 um, with the 1.08 um margin) has 7.5 n + 20 sites by n rows with n even,
so n solves (0.405 n + 1.08) x 0.27 n = A_core and is rounded up to an even
count. The die area is held to the die_area_um2 goal of the limits file, and
ROWS and SITES, the settings in force, to the derived outline.
"""
import math
import re
import sys
import tomllib

SITE, ROW, MARGIN, START = 0.054, 0.27, 1.08, 0.52

log, limits = sys.argv[1], sys.argv[2]
match = re.search(r"^floorplan: cells ([\d.]+) um2 with scan, macros ([\d.]+) um2", open(log).read(), re.M)
if not match:
    sys.exit(f"outline: no cell and macro areas in {log}")
cells, macros = float(match.group(1)), float(match.group(2))

core = (cells + macros) / START
a, b = 7.5 * SITE * ROW, 20 * SITE * ROW
exact = (-b + math.sqrt(b * b + 4 * a * core)) / (2 * a)
rows = 2 * math.ceil(exact / 2)
sites = int(7.5 * rows + 20)
core_width, core_height = sites * SITE, rows * ROW
die_width, die_height = core_width + 2 * MARGIN, core_height + 2 * MARGIN
die = die_width * die_height

print(f"outline: cells {cells:.1f} um2 with scan, macros {macros:.1f} um2, core needed {core:,.0f} um2")
print(f"outline: n = {exact:.1f}, so {rows} rows by {sites} sites, core {core_width:.3f} x {core_height:.3f} um "
      f"at {100 * (cells + macros) / (core_width * core_height):.1f}%")
print(f"outline: die {die_width:.3f} x {die_height:.3f} um, {die:,.0f} um2")

goals = [goal for goal in tomllib.load(open(limits, "rb")).get("goal", []) if goal.get("figure") == "die_area_um2"]
if len(goals) != 1:
    sys.exit(f"outline: no single die_area_um2 goal in {limits}")
low, high = goals[0].get("min", 0), goals[0].get("max", math.inf)
failed = False
if low <= die <= high:
    print(f"pass die area inside the band of {limits}, {low:,} to {high:,} um2")
else:
    print(f"FAIL die area {die:,.0f} um2 outside the band of {limits}, {low:,} to {high:,} um2")
    failed = True
if len(sys.argv) > 3:
    setting = (int(sys.argv[3]), int(sys.argv[4]))
    if setting == (rows, sites):
        print(f"pass the settings give this outline, {rows} rows by {sites} sites")
    else:
        print(f"FAIL the settings give {setting[0]} rows by {setting[1]} sites, not {rows} by {sites}")
        failed = True
sys.exit(1 if failed else 0)
