#!/usr/bin/env python3
# handoff_check_gds.py GDS LEVEL LEF: the stream read by KLayout, against the abstract's outline
import re
import sys

import klayout.db as db

path, level, lef = sys.argv[1:4]
layout = db.Layout()
layout.read(path)

tops = [cell.name for cell in layout.top_cells()]
if tops != [level]:
    sys.exit(f"{path}: top cells {tops}, expected {level} alone")

with open(lef) as handle:
    size = re.search(rf"MACRO {level}\n.*?SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.S)
if not size:
    sys.exit(f"{lef}: no SIZE for {level}")
width, height = float(size.group(1)), float(size.group(2))

# the fakerams have no layout in the kit and stay empty cells
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram_")]
if empty:
    sys.exit(f"{path}: empty cells {empty[:10]}")

box = layout.cell(level).dbbox()
tolerance = 0.001
inside = box.left >= -tolerance and box.bottom >= -tolerance and box.right <= width + tolerance \
    and box.top <= height + tolerance
if not inside or box.width() < 0.99 * width or box.height() < 0.99 * height:
    sys.exit(f"{path}: {level} spans {box}, the abstract {width} x {height} um")

children = {}
for instance in layout.cell(level).each_inst():
    name = instance.cell.name
    children[name] = children.get(name, 0) + 1
layers = sum(1 for index in layout.layer_indexes() if not layout.cell(level).bbox_per_layer(index).empty())
print(f"gds: {level}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {layers} layers in use")
for name in ("thp_partition", "fakeram_256x128", "fakeram_256x64"):
    if name in children:
        print(f"gds: {children[name]} instances of {name}")
