#!/usr/bin/env python3
# ============================================================================
# prepare.py             Cell stubs and scan flop count for a netlist
# ============================================================================

import re
import sys
from pathlib import Path

netlist, stub_path, count_path = sys.argv[1:4]
model_paths = sys.argv[4:]

defined = set()
for path in model_paths:
    defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))

# Cell instances as written by OpenROAD, one per statement
instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.?)", re.M)
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
connected = {}
scan_flops = 0
for cell, _, first in instance.findall(Path(netlist).read_text()):
    if cell in keywords:
        continue
    connected[cell] = connected.get(cell, False) or first != ")"
    if cell.startswith("SDFH"):
        scan_flops += 1

# Physical-only cells (taps, fillers, decaps) become empty modules
stubs = []
missing = []
for cell in sorted(connected):
    if cell in defined or cell == "pmi":
        continue
    if connected[cell]:
        missing.append(cell)
    else:
        stubs.append(f"module {cell};\nendmodule\n")

if missing:
    sys.exit("prepare: no model for " + ", ".join(missing))

Path(stub_path).write_text("".join(stubs))
Path(count_path).write_text(f"{scan_flops}\n")
print(f"prepare: {len(connected)} cell types, {len(stubs)} stubbed, {scan_flops} scan flops")
