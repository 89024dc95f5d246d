#!/usr/bin/env python3
# ==============================================================================
# unit_cells.py - standard cells per unit from hierarchical synthesis
# ==============================================================================

import re
import sys
from collections import defaultdict

if len(sys.argv) < 4:
    sys.exit("usage: unit_cells.py SYNTH_STAT TOP UNIT_MODULE...")

stat_file, top, units = sys.argv[1], sys.argv[2], sys.argv[3:]

# Macros in each module
section = re.compile(r"^=== (.+) ===$")
macro = re.compile(r"^\s+(\d+)\s+\S+\s+(fakeram\S*|fakeregfile\S*)$")
entry = re.compile(r"^\s+(\d+)\s+\S+\s+(\S+)$")

macros = defaultdict(int)
module_of = {}
tree = []
current = None
with open(stat_file) as stat:
    for line in stat:
        line = line.rstrip()
        match = section.match(line)
        if match:
            current = match.group(1).lstrip("\\")
            kind, _, path = current.partition("$")
            if path:
                module_of[path] = kind
            continue
        if current == "design hierarchy":
            # The tree ends at its first blank line
            if not line.strip() and tree:
                current = "design totals"
                continue
            match = entry.match(line)
            if match:
                tree.append((int(match.group(1)), match.group(2)))
            continue
        match = macro.match(line)
        if match and current:
            macros[current] += int(match.group(1))

if not tree or tree[0][1] != top:
    sys.exit(f"unit_cells.py: no design hierarchy under {top} in {stat_file}")

# Own cells of every instance by its path, macros left out. The tree gives
# the top's total and every other instance's own count, and leaves out an
# instance without cells of its own, whose type its section still names.
own = {top: tree[0][0]}
for cells, name in tree[1:]:
    kind, _, path = name.partition("$")
    module_of[path] = kind
    own[path] = cells - macros[name]
    own[top] -= cells
module_of[top] = top

# Each instance counts toward its nearest unit, wrappers and glue included
totals = defaultdict(int)
instances = defaultdict(set)
for path, cells in own.items():
    owner = path
    while module_of.get(owner) not in units and "." in owner:
        owner = owner.rsplit(".", 1)[0]
    unit = module_of[owner] if module_of.get(owner) in units else top
    totals[unit] += cells
    instances[unit].add(owner)

print(f"{'Module':<24} {'Instances':>9} {'Cells each':>10} {'Cells':>8}")
for unit in units + [top]:
    if unit not in totals:
        sys.exit(f"unit_cells.py: no instance of {unit}")
    number = len(instances[unit])
    print(f"{unit:<24} {number:>9} {totals[unit] / number:>10.0f} {totals[unit]:>8}")
print(f"{'total':<24} {'':>9} {'':>10} {sum(totals.values()):>8}")
