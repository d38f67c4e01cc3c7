import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="read a hand-off GDS back and compare its outline with the LEF")
parser.add_argument("gds")
parser.add_argument("--top", required=True)
parser.add_argument("--lef", required=True)
arguments = parser.parse_args()

failures = []

# outline of the abstract
with open(arguments.lef) as lef:
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.M)
if not size:
    sys.exit(f"readback gds: no SIZE in {arguments.lef}")
width, height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(arguments.gds)
tops = [cell.name for cell in layout.top_cells()]
print(f"gds: {arguments.gds}, {layout.cells()} cells, top cells {', '.join(tops)}")
if tops != [arguments.top]:
    failures.append(f"top cells {tops}, expected [{arguments.top}] alone")

# bounding box and layers of the top cell
top = layout.cell(arguments.top) if layout.has_cell(arguments.top) else None
if top is not None:
    box = top.dbbox()
    print(f"gds: bounding box {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
          f"{box.width():.3f} x {box.height():.3f} um")
    layers = [info for info in layout.layer_infos()
              if not top.bbox_per_layer(layout.layer(info)).empty()]
    print(f"gds: {len(layers)} layers in use: "
          + " ".join(f"{info.layer}/{info.datatype}" for info in sorted(layers, key=lambda i: (i.layer, i.datatype))))
    if box.empty():
        failures.append("the top cell is empty")

    # every shape must lie inside the outline, and the design must reach its corners
    # within the core margin, so a layout of another size fails
    if box.left < -0.0005 or box.bottom < -0.0005 or box.right > width + 0.0005 or box.top > height + 0.0005:
        failures.append(f"shapes reach beyond the LEF outline {width} x {height} um")
    if box.width() < 0.9 * width or box.height() < 0.9 * height:
        failures.append(f"bounding box {box.width():.3f} x {box.height():.3f} um is far inside the LEF outline {width} x {height} um")
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    print(f"gds: {len(empty)} cells without layout: {', '.join(sorted(empty))}")

for failure in failures:
    print(f"FAIL: {failure}")
print(f"readback gds: {'FAIL' if failures else 'PASS'}")
sys.exit(1 if failures else 0)
