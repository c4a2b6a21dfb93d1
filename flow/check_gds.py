# GDS against its DEF

import re
import sys

import pya

# Count the vias that the DEF places on routed and supply nets
with open(def_path) as source:
    text = source.read()
sections = re.findall(r"^(?:SPECIALNETS|NETS) \d+ ;(.*?)^END (?:SPECIALNETS|NETS)", text, re.M | re.S)
keywords = {"NEW", "RECT", "MASK", "VIRTUAL", "SHAPE", "STYLE", "DO", "BY", "STEP"}
placed = 0
for section in sections:
    for name in re.findall(r"\)\s+([A-Za-z_][^\s;()]*)", section):
        if name not in keywords and not name.startswith("+"):
            placed += 1
print(f"check_gds: {placed} vias in {def_path}")

# Count the via instances in the stream's top cell
layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"check_gds: FAIL {gds} has no cell {top}")
    sys.exit(1)
streamed = 0
empty = []
for instance in top_cell.each_inst():
    cell = layout.cell(instance.cell_index)
    if cell.name.startswith("VIA_"):
        streamed += instance.size()
for cell in layout.each_cell():
    if cell.is_empty() and cell.cell_index() != top_cell.cell_index():
        empty.append(cell.name)
print(f"check_gds: {streamed} via instances in {gds}")

# Judge the stream
failures = []
if placed == 0:
    failures.append("the DEF places no via")
if streamed != placed:
    failures.append(f"{placed - streamed} of {placed} vias are missing from the stream")
if empty:
    failures.append(f"{len(empty)} cells are empty, among them {', '.join(sorted(empty)[:5])}")
for failure in failures:
    print(f"check_gds: FAIL {failure}")
if failures:
    sys.exit(1)
print("check_gds: every via and cell of the DEF is in the stream")
