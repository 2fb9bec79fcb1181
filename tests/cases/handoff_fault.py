"""Damage a copy of the hand-off views so that the read-back must fail.

views: the slow SPEF ends cleanly after half of its nets, the fast SPEF stops
in the middle of a line, and pin scan_out[3] is taken out of the LEF.

constraints: the func constraints source the sign-off command's port budget
helper, the shift constraints hold scan_en at 1 at the port as release 1.0
did, the capture constraints lose the reset's hold exception, and the GDS
gets a shape on layer 31/0, which the kit's map lacks.

warning: the func constraints name a port that the netlist lacks.

spares: one spare cell of the table is given another type, and another is
taken out of it.

usage: $PYTHON_EXE tests/cases/handoff_fault.py FOLDER views|constraints|warning|spares
"""

import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
case = sys.argv[2]


def replace_once(path, old, new):
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"handoff_fault: {path.name} does not hold exactly one copy of {old.splitlines()[0]!r}")
    path.write_text(text.replace(old, new))


if case == "views":
    spef = folder / "vta_slow.spef"
    text = spef.read_bytes()
    cut = text.find(b"\n*D_NET ", len(text) // 2)
    if cut < 0:
        sys.exit("handoff_fault: vta_slow.spef has no net after its middle")
    spef.write_bytes(text[: cut + 1])

    spef = folder / "vta_fast.spef"
    text = spef.read_bytes()
    spef.write_bytes(text[: len(text) * 3 // 5])

    lef = folder / "vta.lef"
    text = lef.read_text()
    cut = re.sub(r"\n  PIN scan_out\[3\]\n.*?\n  END scan_out\[3\]\n", "\n", text, flags=re.S)
    if cut == text:
        sys.exit("handoff_fault: vta.lef has no pin scan_out[3]")
    lef.write_text(cut)
    print("handoff_fault: vta_slow.spef ends after half of its nets, vta_fast.spef is cut in a line, "
          "and pin scan_out[3] is out of vta.lef")

elif case == "spares":
    table = folder / "vta_spare_cells.txt"
    rows = table.read_text().splitlines()
    cells = [index for index, row in enumerate(rows) if row.startswith("spare_") and "NAND2x1" in row]
    if len(cells) < 2:
        sys.exit("handoff_fault: vta_spare_cells.txt has fewer than two NAND2x1 spares")
    rows[cells[0]] = rows[cells[0]].replace("NAND2x1", "NAND2x2")
    del rows[cells[1]]
    table.write_text("\n".join(rows) + "\n")
    print("handoff_fault: a NAND2x1 spare is listed as NAND2x2 and another is out of vta_spare_cells.txt")

elif case == "constraints":
    import klayout.db as kdb

    func = folder / "vta_func.sdc"
    func.write_text("source /opt/signoff/sdc.tcl\n" + func.read_text())

    shift = folder / "vta_shift.sdc"
    text = shift.read_text()
    cut = re.sub(r"\n  set scan_flops .*?\n  }\n", "\n  set_case_analysis 1 [get_ports scan_en]\n", text, flags=re.S)
    if cut == text:
        sys.exit("handoff_fault: vta_shift.sdc sets no case value on the scan flops")
    shift.write_text(cut)

    replace_once(folder / "vta_capture.sdc", "set_false_path -hold -from [list $rst_core $rst_apb]\n", "")

    layout = kdb.Layout()
    layout.read(str(folder / "vta.gds"))
    top = layout.top_cell()
    top.shapes(layout.layer(31, 0)).insert(kdb.Box(0, 0, 4000, 4000))
    (folder / "vta.gds").unlink()
    layout.write(str(folder / "vta.gds"))
    print("handoff_fault: vta_func.sdc sources the port budget helper, vta_shift.sdc holds scan_en at the port, "
          "vta_capture.sdc keeps hold from the resets, and vta.gds has a shape on 31/0")

elif case == "warning":
    func = folder / "vta_func.sdc"
    func.write_text(func.read_text() + "set_load 5 [get_ports no_such_port]\n")
    print("handoff_fault: vta_func.sdc names the port no_such_port")

else:
    sys.exit(f"handoff_fault: unknown case {case}")
