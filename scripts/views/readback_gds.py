"""Reads the GDS back into KLayout and holds its outline to the abstract's size."""

import os
import re
import sys

import klayout.db as db


def fail(message):
    print(f"FAIL views readback: {message}")
    sys.exit(1)


gds = os.environ.get("VIEWS_GDS", "")
lef = os.environ.get("VIEWS_LEF", "")
for path in (gds, lef):
    if not path or not os.path.exists(path):
        fail(f"no file {path or '(not given)'}")

with open(lef) as file:
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", file.read(), re.MULTILINE)
if not size:
    fail(f"{lef} gives no SIZE")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["lassen_psr"]:
    fail(f"the GDS has the top cells {tops}, not lassen_psr alone")
top = layout.top_cell()
box = top.dbbox()

# Pins and straps may reach the die edge but never past it.
tolerance = 0.001
if box.left < -tolerance or box.bottom < -tolerance or box.right > width + tolerance or box.top > height + tolerance:
    fail(f"the GDS spans {box}, outside the abstract's 0,0 to {width},{height}")
if box.width() < width - 1.0 or box.height() < height - 1.0:
    fail(f"the GDS spans only {box} of the abstract's {width} by {height}")

print(f"gds: {layout.cells()} cells, {len(layout.layer_indexes())} layers, top lassen_psr spans {box}")
print(f"PASS gds: lassen_psr read by KLayout, {box.width():.3f} by {box.height():.3f} um within the abstract's {width} by {height}")
