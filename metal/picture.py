import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, used_path, change_path, png_path = sys.argv[1:5]
lef_paths = sys.argv[5:]

# the register block, where the three counters and their spares lie, in um
area = db.DBox(88.0, 114.0, 152.0, 150.0)
skipped = r"(FILLER|DECAP|TAP_TAPCELL|PHY_EDGE)\w*"

sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

used = {line.split()[2] for line in open(used_path) if line.strip() and not line.startswith("#")}
changed = [line.split()[1] for line in open(change_path) if line.strip()]
if not used or not changed:
    sys.exit("metal picture: no used spare or no changed net")

def_text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.S | re.M).group(1)
nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", def_text, re.S | re.M).group(1)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("vta")
kinds = {"cell": layout.layer(1, 0), "spare": layout.layer(2, 0), "used": layout.layer(3, 0),
         "M1": layout.layer(11, 0), "M2": layout.layer(12, 0), "M3": layout.layer(13, 0), "M4": layout.layer(14, 0)}
found = {"used": 0}
for entry in components.split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                     entry)
    if not match:
        continue
    name, master, x, y = match.groups()
    name = name.replace("\\", "")
    if re.fullmatch(skipped, name) or re.match(skipped, master) or master.startswith("fakeram"):
        continue
    width, height = (round(size * dbu) for size in sizes[master])
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    kind = "used" if name in used else "spare" if name.startswith("spare_") else "cell"
    if kind == "used":
        box = box.enlarged(round(0.4 * dbu), round(0.4 * dbu))
    found[kind] = found.get(kind, 0) + 1
    top.shapes(kinds[kind]).insert(box)
if found["used"] != len(used):
    sys.exit(f"metal picture: {found['used']} used spares placed, the record names {len(used)}")

# the changed nets' wires, a path per segment at the layer's width
widths = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024}
segments = 0
for entry in nets.split(";"):
    match = re.match(r"\s*-\s+(\S+)", entry)
    if not match or match.group(1).replace("\\", "") not in changed:
        continue
    for layer, x0, y0, x1, y1 in re.findall(r"(M\d)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry):
        if layer not in widths:
            continue
        start = db.Point(int(x0), int(y0))
        end = db.Point(int(x0) if x1 == "*" else int(x1), int(y0) if y1 == "*" else int(y1))
        top.shapes(kinds[layer]).insert(db.Path([start, end], round(3 * widths[layer] * dbu)))
        segments += 1
if segments == 0:
    sys.exit("metal picture: no wire of a changed net")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for kind, colour in (("cell", "#3c3c3c"), ("spare", "#c07020"), ("used", "#ff3030"), ("M1", "#ffffff"),
                     ("M2", "#40a0ff"), ("M3", "#40ff80"), ("M4", "#ffe040")):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(kinds[kind]).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
width = 1400
view.save_image_with_options(png_path, width, round(width * area.height() / area.width()), 0, 2, 0, area, False)
print(f"picture {png_path}: {found['used']} used spares, {found.get('spare', 0)} other spares, {segments} segments of "
      f"{len(changed)} changed nets")
