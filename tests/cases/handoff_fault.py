"""Damage a copy of the hand-off views so that the read-back must fail.

The slow SPEF ends cleanly after half of its nets, the fast SPEF stops in the
middle of a line, and pin scan_out[3] is taken out of the LEF.

usage: python3 tests/cases/handoff_fault.py FOLDER
"""

import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])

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
