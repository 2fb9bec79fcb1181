import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path, expected = sys.argv[1], sys.argv[2], int(sys.argv[3])
lef_paths = sys.argv[4:]

control = r"(u_apb|u_regs|u_ctrl|u_issue|u_in|u_drain)\..*\$_DFF\w*"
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

def_text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text)
area = db.DBox(*(int(value) / dbu for value in die.groups()))
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.S | re.M).group(1)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("vta")
kinds = {"cell": layout.layer(1, 0), "control": layout.layer(2, 0), "spare": layout.layer(3, 0),
         "macro": layout.layer(4, 0)}
found = {kind: 0 for kind in kinds}
marker = round(0.4 * dbu)
for entry in components.split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
    if not match:
        continue
    name, master, x, y, orient = match.groups()
    if re.fullmatch(skipped, name) or re.match(skipped, master):
        continue
    width, height = (round(size * dbu) for size in sizes[master])
    box = db.Box(int(x), int(y), int(x) + width, int(y) + height)
    if master.startswith("fakeram"):
        kind = "macro"
    elif name.startswith("spare_"):
        kind = "spare"
        box = box.enlarged(marker, marker)
    elif re.fullmatch(control, name.replace("\\", "")):
        kind = "control"
    else:
        kind = "cell"
    found[kind] += 1
    top.shapes(kinds[kind]).insert(box)
if found["spare"] != expected or found["control"] == 0:
    sys.exit(f"spare picture: {found['spare']} spare cells and {found['control']} control registers found, "
             f"expected {expected} spare cells")

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for kind, colour in (("cell", "#4a4a4a"), ("macro", "#1c2833"), ("control", "#3070ff"), ("spare", "#ff3030")):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(kinds[kind]).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
width = 1400
view.save_image_with_options(png_path, width, round(width * area.height() / area.width()), 0, 2, 0, area, False)
print(f"picture {png_path}: {found['spare']} spare cells in red, {found['control']} control registers in blue")
