import re
import sys

import pya

DESIGN = "skiver_dcu"
results = []


def verdict(name, ok, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    print(f"{results.count(True)} passed, {results.count(False)} failed")
    sys.exit(0 if all(results) else 1)


# ABSTRACT
with open(f"{views}/{DESIGN}.lef") as lef_file:
    lef = lef_file.read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef, re.M)
pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
if not size or not pins:
    verdict("gds-read", False, "no SIZE or no PIN in the abstract")
    finish()
width, height = float(size.group(1)), float(size.group(2))

# LAYOUT
layout = pya.Layout()
try:
    layout.read(f"{views}/{DESIGN}.gds")
except Exception as error:
    verdict("gds-read", False, str(error).splitlines()[0])
    finish()
tops = [cell.name for cell in layout.top_cells()]
verdict("gds-read", tops == [DESIGN], f"top cells {tops}")
if tops != [DESIGN]:
    finish()
top = layout.top_cell()

box = top.dbbox()
outline = (box.left, box.bottom, box.right, box.top)
verdict("gds-outline", max(abs(a - b) for a, b in zip(outline, (0, 0, width, height))) < 0.001,
        f"bounding box {box}, abstract {width} x {height}")

labels = set()
for layer in layout.layer_indexes():
    for shape in top.shapes(layer).each(pya.Shapes.STexts):
        labels.add(shape.text_string)
missing = sorted(pins - labels)
verdict("gds-labels", not missing,
        f"{len(pins)} pins of the abstract labelled" if not missing
        else f"{len(missing)} pins without a label: {', '.join(missing[:5])}")
finish()
