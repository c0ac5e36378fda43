#!/usr/bin/env python3
"""Shifts every cell of one spare group by a distance, in a copy of the DEF and of the spare list."""

import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--group", required=True)
parser.add_argument("--distance", type=float, default=40.0, help="um")
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--spares", required=True)
parser.add_argument("--out-def", required=True)
parser.add_argument("--out-spares", required=True)
args = parser.parse_args()

with open(args.def_path) as handle:
    text = handle.read()
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
placement = re.compile(rf"^(\s*- spare_{args.group}_\w+ \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \))", re.M)
points = [(int(match.group(2)), int(match.group(3))) for match in placement.finditer(text)]
if len(points) < 2:
    sys.exit(f"move group: no cells of {args.group} in {args.def_path}")

# Take the first direction that keeps the group inside the die, with a
# 10 um allowance for the cells' own width and height.
step = round(args.distance * units)
allowance = 10 * units
for dx, dy in ((step, 0), (-step, 0), (0, step), (0, -step)):
    if all(die[0] <= x + dx and x + dx + allowance <= die[2] and die[1] <= y + dy and y + dy + allowance <= die[3]
           for x, y in points):
        break
else:
    sys.exit(f"move group: {args.group} cannot move {args.distance} um and stay inside the die")

moved = placement.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + dx} {int(m.group(3)) + dy}{m.group(4)}", text)
with open(args.out_def, "w") as handle:
    handle.write(moved)

with open(args.spares) as handle, open(args.out_spares, "w") as out:
    for line in handle:
        words = line.split()
        if not line.startswith("#") and len(words) == 6 and words[4] == args.group:
            words[2] = f"{float(words[2]) + dx / units:.3f}"
            words[3] = f"{float(words[3]) + dy / units:.3f}"
            line = " ".join(words) + "\n"
        out.write(line)
print(f"move group: {len(points)} cells of {args.group} moved by ({dx / units:g}, {dy / units:g}) um")
