import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1:3]
lef_paths = sys.argv[3:]

# units by instance name, drawn in this order over the flow cells
units = [
    ("input and buffer", "#f2c500", [r"u_in\.", r"u_ifb\."]),
    ("pose", "#3d8bff", [r"u_pose\."]),
    ("issue and compare", "#ff4fa3", [r"u_issue\.", r"u_compare\."]),
    ("merge and banks", "#3fcf5a", [r"g_bank\[\d\]\.", r"u_fop\."]),
    ("drain and output", "#ff8c1a", [r"u_drain\."]),
    ("APB and registers", "#33d6d6", [r"u_apb\.", r"u_regs\.", r"u_ctrl\.", r"u_core_reset\."]),
]

# Synthesis optimizes across the unit borders and leaves the merged logic at the
# top level with bare numbered names, so it gets a colour of its own.
top_level = ("top level", "#a98ee0", [r"_\d+_"])
flow_cells = ("added by the flow", "#5c5c5c", [r"rebuffer\d+", r"load_slew\d+", r"input\d+", r"output\d+",
                                               r"remap\d+", r"scan_en_buffer[\d_]+"])
skipped = [r"TAP_TAPCELL_ROW_\d+_\d+", r"PHY_EDGE_ROW_\w+"]

pin_colour = "#ffffff"
macro_fill = "#1c2833"
macro_frame = "#e0e0e0"
die_frame = "#8c8c8c"
text_colour = "#e0e0e0"
background = "#000000"

# cell sizes
sizes = {}
for path in lef_paths:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# components and pins of the placed DEF
def_text = open(def_path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
die = [int(value) / dbu for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", def_text, re.S | re.M).group(1)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M).group(1)

layout = db.Layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("vta")
layer_numbers = {}


def layer(name):
    number = layer_numbers.setdefault(name, len(layer_numbers) + 1)
    return layout.layer(number, 0)


def unit_of(name, source):
    if any(re.fullmatch(pattern, name) for pattern in skipped):
        return None
    if source == "TIMING":
        return flow_cells[0]
    for label, _, patterns in units + [top_level, flow_cells]:
        if any(re.match(pattern, name) for pattern in patterns):
            return label
    sys.exit(f"unit_picture: no unit for instance {name}")


macros = []
counts = {}
for entry in components.split(";"):
    match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
    if not match:
        continue
    name, master, rest = match.groups()
    name = name.replace("\\", "")
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
    if not place:
        sys.exit(f"unit_picture: {name} is not placed")
    x, y = int(place.group(1)), int(place.group(2))
    if master not in sizes:
        sys.exit(f"unit_picture: no LEF size for {master}")
    width, height = (round(size * dbu) for size in sizes[master])
    if place.group(3) in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = db.Box(x, y, x + width, y + height)
    if master.startswith("fakeram"):
        macros.append((name, box))
        continue
    source = re.search(r"\+\s+SOURCE\s+(\w+)", rest)
    label = unit_of(name, source.group(1) if source else None)
    if label:
        top.shapes(layer(label)).insert(box)
        counts[label] = counts.get(label, 0) + 1

# Stop on a unit without cells or a missing bank, because a renamed prefix
# would otherwise drop out of the picture unnoticed.
for label, _, _ in units + [top_level, flow_cells]:
    if label not in counts:
        sys.exit(f"unit_picture: no cells for {label}")
if len(macros) != 8:
    sys.exit(f"unit_picture: {len(macros)} macros, the design has eight banks")

# macros outlined, with the bank name along the long side
font = db.TextGenerator.default_generator()
label_scale = 5.0
for name, box in macros:
    bank = re.fullmatch(r"g_bank\[(\d)\]\.u_(key|feat)_bank\.u_macro", name)
    if not bank:
        sys.exit(f"unit_picture: macro {name} is not a bank")
    title = {"key": "key bank", "feat": "feature bank"}[bank.group(2)] + " " + bank.group(1)
    top.shapes(layer("macro")).insert(box)
    label = font.text(title, layout.dbu, label_scale)
    label.move(-label.bbox().center().x, -label.bbox().center().y)
    label.transform(db.Trans(db.Trans.R90, box.center().x, box.center().y))
    top.shapes(layer("macro label")).insert(label)

# die outline
top.shapes(layer("die")).insert(db.DBox(*die).to_itype(layout.dbu))

# signal pins, drawn larger than their shapes so that they show
marker = round(0.8 * dbu)
for entry in pins.split(";"):
    place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
    if "+ SPECIAL" in entry or not place:
        continue
    x, y = int(place.group(1)), int(place.group(2))
    top.shapes(layer("pin")).insert(db.Box(x - marker, y - marker, x + marker, y + marker))

# legend below the die
columns = 4
row_height = 5.5
swatch = 3.0
column_width = (die[2] - die[0]) / columns
legend_top = die[1] - 1.5
for index, (label, colour, _) in enumerate(units + [top_level, flow_cells]):
    x = die[0] + 1.0 + (index % columns) * column_width
    y = legend_top - (index // columns + 1) * row_height
    top.shapes(layer(label)).insert(db.DBox(x, y, x + swatch, y + swatch).to_itype(layout.dbu))
    caption = db.DText(label, x + swatch + 1.5, y + swatch / 2)
    caption.valign = db.VAlign.VAlignCenter
    top.shapes(layer("legend")).insert(caption.to_itype(layout.dbu))
legend_bottom = y - 1.5

# drawing
view = lay.LayoutView()
view.set_config("background-color", background)
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
view.max_hier()


def show(name, fill, frame, pattern=0):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer_numbers[name]}/0@1"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


show(flow_cells[0], flow_cells[1], flow_cells[1])
show(top_level[0], top_level[1], top_level[1])
for label, colour, _ in units:
    show(label, colour, colour)
show("macro", macro_fill, macro_frame)
show("macro label", text_colour, text_colour)
show("die", die_frame, die_frame, pattern=1)
show("pin", pin_colour, pin_colour)
show("legend", text_colour, text_colour)

area = db.DBox(die[0] - 2.0, legend_bottom, die[2] + 2.0, die[3] + 2.0)
width = 640
height = round(width * area.height() / area.width())
view.save_image_with_options(png_path, width, height, 0, 2, 0, area, False)

for label, _, _ in units + [top_level, flow_cells]:
    print(f"{label:20s} {counts[label]:7d}")
print(f"picture {png_path} {width}x{height}")
