import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1:3]
lef_paths = sys.argv[3:]

# the strip from CNT_EXPIRED's enable logic in the drain to the STATUS registers, in um
area = db.DBox(20.0, 118.0, 122.0, 154.0)
new_cells = r"u_regs\.(eco_expired_\w+|expired_seen\$_DFF_P_)"
anchors = r"u_regs\.(range_seen\$_DFF_P_|rdata\\\[19\\\]\$_DFFE_PP_|_2675_|u_count_expired\.u_icg\._0[34]_)"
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
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.S | re.M).group(1)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("vta")
kinds = {"cell": layout.layer(1, 0), "anchor": layout.layer(2, 0), "new": layout.layer(3, 0),
         "label": layout.layer(4, 0), "macro": layout.layer(5, 0)}
found = {"new": 0, "anchor": 0}
centers = {}
marker = round(0.5 * dbu)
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
    elif re.fullmatch(new_cells, name):
        kind = "new"
        centers[name] = box.center()
        box = box.enlarged(marker, marker)
    elif re.fullmatch(anchors, name):
        kind = "anchor"
        box = box.enlarged(marker, marker)
    else:
        kind = "cell"
    found[kind] = found.get(kind, 0) + 1
    top.shapes(kinds[kind]).insert(box)
if found["new"] != 6 or found["anchor"] != 5:
    sys.exit(f"eco picture: {found['new']} new cells and {found['anchor']} anchors found, expected 6 and 5")

# short labels, the register's group above and the event's below, and the event net as a flight line
labels = {"expired_seen$_DFF_P_": ("register", 0, 2.2), "eco_expired_next_gate": ("next state", 0, 4.2),
          "eco_expired_q_inverter": ("q", 0, -2.2), "eco_expired_read_gate": ("read", 0, 2.2),
          "eco_expired_event_gate": ("event", 0, 2.2), "eco_expired_event_buffer": ("buffer", 0, -2.2)}
for name, center in centers.items():
    text, dx, dy = labels[name.replace("u_regs.", "")]
    caption = db.DText(text, center.x * layout.dbu + dx, center.y * layout.dbu + dy)
    caption.halign = db.HAlign.HAlignCenter
    top.shapes(kinds["label"]).insert(caption.to_itype(layout.dbu))
line = db.Path([centers["u_regs.eco_expired_event_buffer"], centers["u_regs.eco_expired_next_gate"]], round(0.15 * dbu))
top.shapes(kinds["new"]).insert(line)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()
for kind, colour in (("cell", "#4a4a4a"), ("macro", "#1c2833"), ("anchor", "#33d6d6"), ("new", "#ff3030"),
                     ("label", "#ffffff")):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layout.get_info(kinds[kind]).layer}/0@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
width = 1400
view.save_image_with_options(png_path, width, round(width * area.height() / area.width()), 0, 2, 0, area, False)
print(f"picture {png_path}: {found['new']} new cells, {found['anchor']} cells they join")
