#!/usr/bin/env python3
# ==============================================================================
# keepout_wires.py - signal wires inside the routed top's keep-out
# ==============================================================================

import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: keepout_wires.py ROUTED_DEF")

# A centre line this close to the box counts, half the widest signal wire
# (M6 and M7, 32 nm) with a little to spare
MARGIN = 20

point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")

with open(sys.argv[1]) as handle:
    text = handle.read()

# The keep-out is the M1 routing blockage that stands on the south edge
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
if not die or not blockages:
    sys.exit("keepout_wires.py: no DIEAREA or BLOCKAGES section")
die_y = int(die.group(2))
box = None
for match in re.finditer(r"- LAYER M1 RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
    x0, y0, x1, y1 = map(int, match.groups())
    if y0 == die_y:
        box = (x0 - MARGIN, y0, x1 + MARGIN, y1 + MARGIN)
if box is None:
    sys.exit("keepout_wires.py: no M1 routing blockage on the south edge")

nets = re.search(r"^NETS (\d+) ;(.*?)^END NETS", text, re.M | re.S)
if not nets:
    sys.exit("keepout_wires.py: no NETS section")


def crosses(xa, ya, xb, yb):
    return min(xa, xb) < box[2] and box[0] < max(xa, xb) and min(ya, yb) < box[3] and box[1] < max(ya, yb)


# Every routed path is a run of points, each reusing the coordinate that a
# star stands for. A via or a rectangle sits at the last point.
inside = []
count = 0
for net in re.split(r"^\s*- ", nets.group(2), flags=re.M)[1:]:
    name = net.split(None, 1)[0]
    count += 1
    hit = False
    for path in re.split(r"\+ ROUTED|\bNEW\b", net)[1:]:
        last = None
        for match in point.finditer(path):
            x = last[0] if match.group(1) == "*" else int(match.group(1))
            y = last[1] if match.group(2) == "*" else int(match.group(2))
            start = last or (x, y)
            if crosses(start[0], start[1], x, y) or crosses(x, y, x, y):
                hit = True
            last = (x, y)
    if hit:
        inside.append(name)

if count != int(nets.group(1)):
    sys.exit(f"keepout_wires.py: read {count} nets of {nets.group(1)}")

x0, y0, x1, y1 = (value / 1000.0 for value in (box[0] + MARGIN, box[1], box[2] - MARGIN, box[3] - MARGIN))
if inside:
    print(f"keep-out {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um: {len(inside)} signal nets wired inside, "
          + ", ".join(inside[:5]))
    sys.exit(1)
print(f"keep-out {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} um: no signal wire inside, {count} nets read")
