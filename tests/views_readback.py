import sys
from pathlib import Path

import pya

DESIGN = "bisque_agg"
LABELS = {"Metal2": (10, 25), "Metal3": (30, 25), "TopMetal1": (126, 25)}   # pin text layers of the kit

misses = 0


def miss(text):
    global misses
    print(f"FAIL views_readback gds: {text}")
    misses += 1


def rows(path):
    if not path.is_file():
        print(f"FAIL views_readback gds: missing file {path}")
        sys.exit(1)
    return [line.split("\t") for line in path.read_text().split("\n") if line]


views = Path(sys.argv[1])
work = Path(sys.argv[2])
gds = views / f"{DESIGN}.gds"
if not gds.is_file():
    print(f"FAIL views_readback gds: missing view {gds}")
    sys.exit(1)
xmin, ymin, xmax, ymax, units = (int(value) for value in rows(work / "die.tsv")[0])
pins = {}
for name, layer, *box in rows(work / "pins.tsv"):
    pins.setdefault(name, set()).add(layer)

# TOP CELL AND OUTLINE
layout = pya.Layout()
layout.read(str(gds))
tops = [cell.name for cell in layout.top_cells()]
if tops != [DESIGN]:
    miss(f"the top cells are {tops}")
    sys.exit(1)
top = layout.top_cell()
box = top.dbbox()
outline = pya.DBox(xmin / units, ymin / units, xmax / units, ymax / units)
if box != outline:
    miss(f"the layout spans {box}, the die {outline}")

# PIN LABELS
found = {}
for layer, (number, datatype) in LABELS.items():
    index = layout.find_layer(number, datatype)
    if index is None:
        continue
    for shape in top.shapes(index).each(pya.Shapes.STexts):
        found.setdefault(shape.text.string, set()).add(layer)
for name, layers in sorted(pins.items()):
    if name not in found:
        miss(f"no label for pin {name}")
    elif not layers <= found[name]:
        miss(f"pin {name} is labelled on {sorted(found[name])}, drawn on {sorted(layers)}")
for name in sorted(set(found) - set(pins)):
    miss(f"label {name} names no pin of the routed database")

print(f"gds: {len(found)} pin labels, outline {box}")
if misses:
    print(f"FAIL views_readback gds: {misses} misses")
    sys.exit(1)
print("PASS views_readback gds")
