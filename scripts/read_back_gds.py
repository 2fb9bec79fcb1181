"""Read the hand-off GDS as the level above would, with the kit's layer map.

usage: $PYTHON_EXE scripts/read_back_gds.py vta.gds layers.lyp ports.txt
"""

import re
import sys

import klayout.db as kdb

# the kit has no layout for its memory macros, so their cells stay empty
EMPTY_ALLOWED = re.compile(r"^fakeram7_")


def fail(text):
    print(f"FAIL gds: {text}")
    sys.exit(1)


def kit_layers(path):
    names = {}
    with open(path) as layers:
        text = layers.read()
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        source = re.search(r"<source>(\d+)/(\d+)@\d+</source>", block)
        name = re.search(r"<name>(.*?)</name>", block)
        if source:
            key = (int(source.group(1)), int(source.group(2)))
            words = name.group(1).split()[3:] if name else []
            names[key] = " ".join(words) or f"{key[0]}/{key[1]}"
    return names


def main():
    gds, layer_file, ports_file = sys.argv[1:4]
    names = kit_layers(layer_file)
    if not names:
        fail(f"no layer in {layer_file}")

    layout = kdb.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail(f"{gds} cannot be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["vta"]:
        fail(f"top cells are {tops}, not vta alone")
    top = layout.top_cell()

    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    unexpected = [name for name in empty if not EMPTY_ALLOWED.match(name)]
    box = top.dbbox()
    print(f"gds: top cell vta, {layout.cells()} cells, {box.width():.3f} x {box.height():.3f} um,"
          f" empty cells {' '.join(empty) or 'none'}")
    if unexpected:
        fail(f"cells without layout: {' '.join(unexpected)}")

    used = []
    outside = []
    labels = set()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = (info.layer, info.datatype)
        owners = sorted(cell.name for cell in layout.each_cell() if not cell.shapes(index).is_empty())
        if not owners:
            continue
        if key in names:
            used.append(names[key].removesuffix(" drawing"))
        else:
            shapes = sum(layout.cell(name).shapes(index).size() for name in owners)
            outside.append(f"{key[0]}/{key[1]} ({shapes} shapes in {' '.join(owners[:3])})")
        if names.get(key, "").endswith("label"):
            for shape in top.shapes(index).each():
                if shape.is_text():
                    labels.add(shape.text_string)
    print(f"gds: {len(used)} kit layers: {', '.join(used)}")
    if outside:
        fail(f"layers outside the kit's map: {', '.join(outside)}")

    with open(ports_file, "w") as ports:
        ports.write("\n".join(sorted(labels)) + "\n")
    with open(ports_file + ".size", "w") as size:
        size.write(f"{box.width():.3f} {box.height():.3f}\n")
    print(f"gds: {len(labels)} pin labels on the top cell")
    print("gds: read")


if __name__ == "__main__":
    main()
