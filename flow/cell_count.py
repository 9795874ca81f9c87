#!/usr/bin/env python3
"""Cell count of the synthesized netlist, from Yosys's stat -json report."""
import json
import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()
report = json.loads(text[text.index("{"):])
design = report["design"]
cells = design["num_cells_by_type"]

def count(pattern):
    return sum(n for name, n in cells.items() if re.match(pattern, name))

total = design["num_cells"]
macros = count(r"fake")
flops = count(r"(DFF|SDF)")
gates = count(r"ICG")
buffers = count(r"(BUF|TIE)")
print(f"cells {total}")
print(f"logic_cells {total - buffers - macros}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
print(f"buffers_and_ties {buffers}")
print(f"macros {macros}")
print(f"area_um2 {design.get('area', 0):.1f}")
