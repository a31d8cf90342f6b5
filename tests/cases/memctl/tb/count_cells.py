#!/usr/bin/env python3
"""Cell counts from an ORFS synth_stat.txt: standard cells, flip-flops, macros and area."""

import re
import sys

path, name = sys.argv[1], sys.argv[2]
text = open(path).read()
block = text[text.index(f"=== {name} ==="):]
rows = re.findall(r"^\s+(\d+)\s+([\d.E+-]+)\s+(\S+)$", block, re.M)
if not rows:
    sys.exit(f"count_cells: no cell rows in {path}")

macros = sum(int(count) for count, _, cell in rows if cell.startswith("fakeram"))
flops = sum(int(count) for count, _, cell in rows if re.match(r"(DFF|SDF|DHL|DLL)", cell))
standard = sum(int(count) for count, _, cell in rows if cell.endswith(("_R", "_L", "_SL")))
area = sum(float(value) for _, value, cell in rows if cell.endswith(("_R", "_L", "_SL")))
print(f"{name}: {standard} standard cells ({flops} flip-flops, {area:.0f} um2), {macros} SRAM macros")
