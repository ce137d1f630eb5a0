"""Cut the abstract's layer obstructions back from the edge pins.

write_abstract_lef -bloat_occupied_layers covers each occupied layer with one
obstruction over the whole block, pins included, so that the top's router
can reach no pin without a spacing fault against it. Each signal pin on a
block edge gets a notch in its own layer's obstruction, one track pitch wider
than the pin on both sides and as deep as the pin.

Usage: python3 flow/scripts/lef_pin_access.py BLOCK.lef
"""

import re
import sys

import klayout.db as db

PITCH = {"Metal1": 0.48, "Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
SCALE = 1000


def box(values):
    return db.Box(*(round(float(value) * SCALE) for value in values))


path = sys.argv[1]
text = open(path).read()
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
if not size:
    sys.exit(f"{path}: no SIZE")
width, height = (round(float(value) * SCALE) for value in size.groups())

# Signal pins
notches = {}
pins = 0
for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.M | re.S):
    body = pin.group(2)
    if re.search(r"USE (POWER|GROUND)", body):
        continue
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if not found or layer not in PITCH:
            continue
        shape = box(found.groups())
        pitch = round(PITCH[layer] * SCALE)
        if shape.bottom == 0 or shape.top == height:
            notch = db.Box(shape.left - pitch, shape.bottom, shape.right + pitch, shape.top)
        elif shape.left == 0 or shape.right == width:
            notch = db.Box(shape.left, shape.bottom - pitch, shape.right, shape.top + pitch)
        else:
            sys.exit(f"{path}: pin {pin.group(1)} is not on an edge")
        notches.setdefault(layer, db.Region()).insert(notch)
        pins += 1
if not pins:
    sys.exit(f"{path}: no signal pin found")

# Obstructions
obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not obs:
    sys.exit(f"{path}: no OBS")
lines = ["  OBS"]
layer = None
for line in obs.group(1).splitlines():
    found = re.match(r"\s*LAYER (\S+) ;", line)
    if found:
        layer = found.group(1)
        lines.append(f"    LAYER {layer} ;")
        continue
    found = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
    if not found:
        sys.exit(f"{path}: unread OBS line: {line}")
    if layer not in notches:
        lines.append(line)
        continue
    region = (db.Region(box(found.groups())) - notches[layer]).merged()
    for piece in region.decompose_trapezoids():
        shape = piece.bbox()
        lines.append("     RECT  " + " ".join(f"{value / SCALE:.3f}" for value in
                                             (shape.left, shape.bottom, shape.right, shape.top)) + " ;")
lines.append("  END\n")
open(path, "w").write(text[:obs.start()] + "\n".join(lines) + text[obs.end():])
print(f"{path}: {pins} pins cut out of the obstructions on {', '.join(sorted(notches))}")
