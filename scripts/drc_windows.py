#!/usr/bin/env python3
"""Which of sign-off's DRC windows cover the wires of an ECO's touched nets.

The DRC check of the kit without decks runs on a draw of the die's windows
(the die cut into ceil(width / 10 um) by ceil(height / 10 um) equal tiles).
Each window's GDS in a run's drc folder holds that tile with a small halo,
so the tile is found from the centre of its via shapes. A tile is needed
when a touched net's routed wire, before or after the ECO, enters it, and
holds new metal when a wire or via of the ECO's DEF is not in the start DEF."""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = [(21, 0), (25, 0), (35, 0), (45, 0), (55, 0), (65, 0), (75, 0)]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def read_nets(def_path, names):
    """Routed shapes of the named nets: (layer, x0, y0, x1, y1) in um, vias as points."""
    shapes = {name: set() for name in names}
    units = None
    current = None
    in_nets = False
    with open(def_path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", line)]
                die = (numbers[2], numbers[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                current = text.split()[1].replace("\\", "")
                current = current if current in shapes else None
                continue
            if current is None:
                continue
            match = re.match(r"(?:\+ ROUTED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer, rest = match.groups()
            points = []
            last = None
            for x, y in POINT.findall(rest.split("RECT")[0]):
                px = last[0] if x == "*" else float(x)
                py = last[1] if y == "*" else float(y)
                last = (px, py)
                points.append(last)
            via = re.search(r"\)\s+(VIA\S*|\S+_VIA\S*|\S+)\s*$", rest) if len(points) == 1 and "RECT" not in rest else None
            kind = via.group(1) if via else ("rect" if "RECT" in rest else "wire")
            if len(points) == 1:
                points.append(points[0])
            shapes[current].add((layer, kind) + tuple(v / units for v in points[0] + points[-1]))
    if units is None:
        raise ValueError(f"{def_path}: no UNITS line")
    missing = sorted(name for name, found in shapes.items() if not found)
    return shapes, (die[0] / units, die[1] / units), missing


class Grid:
    def __init__(self, die):
        self.columns = math.ceil(die[0] / 10.0 - 1e-9)
        self.rows = math.ceil(die[1] / 10.0 - 1e-9)
        self.width = die[0] / self.columns
        self.height = die[1] / self.rows

    def tile(self, x, y):
        return (min(int(x // self.width), self.columns - 1), min(int(y // self.height), self.rows - 1))

    def tiles(self, x0, y0, x1, y1):
        c0, r0 = self.tile(min(x0, x1), min(y0, y1))
        c1, r1 = self.tile(max(x0, x1), max(y0, y1))
        return {(c, r) for c in range(c0, c1 + 1) for r in range(r0, r1 + 1)}

    def box(self, tile):
        c, r = tile
        return (c * self.width, r * self.height, (c + 1) * self.width, (r + 1) * self.height)


def drawn_tiles(folder, grid):
    tiles = {}
    paths = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not paths:
        raise ValueError(f"{folder}: no window GDS in drc/")
    for path in paths:
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cell()
        box = db.Box()
        for layer in VIA_LAYERS:
            index = layout.find_layer(*layer)
            if index is not None:
                box += db.Region(top.begin_shapes_rec(index)).bbox()
        if box.empty():
            raise ValueError(f"{path}: no via shapes to place the window by")
        centre = box.center().to_dtype(layout.dbu)
        tiles[grid.tile(centre.x, centre.y)] = path
    return tiles


def markers(folder, grid):
    counts = {}
    path = os.path.join(folder, "drc", "violations.txt")
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            x = (float(fields[1]) + float(fields[3])) / 2
            y = (float(fields[2]) + float(fields[4])) / 2
            tile = grid.tile(x, y)
            counts.setdefault(tile, {}).setdefault(fields[0], 0)
            counts[tile][fields[0]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF before the ECO")
    parser.add_argument("--eco", required=True, help="DEF after the ECO")
    parser.add_argument("--nets", required=True, help="touched nets, one name a line first")
    parser.add_argument("--all", action="store_true", help="exit 3 while a needed window is not drawn")
    parser.add_argument("runs", nargs="+", help="sign-off output folders that ran drc")
    args = parser.parse_args()

    try:
        with open(args.nets) as handle:
            names = [line.split()[0] for line in handle if line.strip() and not line.startswith("#")]
        before, die, _ = read_nets(args.start, names)
        after, die_after, missing = read_nets(args.eco, names)
        if missing or die != die_after:
            raise ValueError(f"nets without wire in {args.eco}: {' '.join(missing)}" if missing else "the dies differ")
        grid = Grid(die)
        needed, new_metal = {}, set()
        for name in names:
            for shape in before[name] | after[name]:
                for tile in grid.tiles(*shape[2:]):
                    needed.setdefault(tile, set()).add(name)
            for shape in after[name] - before[name]:
                new_metal |= grid.tiles(*shape[2:])
        draws = [(folder, drawn_tiles(folder, grid), markers(folder, grid)) for folder in args.runs]
    except (OSError, ValueError, RuntimeError) as error:
        print(f"drc windows: FAIL, {error}")
        return 1

    print(f"grid: {grid.columns} x {grid.rows} windows of {grid.width:.3f} x {grid.height:.3f} um; "
          f"{len(names)} touched nets cross {len(needed)} windows, {len(new_metal)} of them with new metal")
    for folder, tiles, _ in draws:
        print(f"draw {os.path.basename(folder.rstrip('/'))}: {len(tiles)} windows, {len(set(tiles) & set(needed))} of the needed")
    print("window (column, row)  box um                       new metal  drawn by                markers (rules)")
    undrawn = []
    for tile in sorted(needed, key=lambda t: (t[1], t[0])):
        by = [os.path.basename(folder.rstrip("/")) for folder, tiles, _ in draws if tile in tiles]
        found = {}
        for folder, tiles, counts in draws:
            if tile in tiles:
                for rule, count in counts.get(tile, {}).items():
                    found[rule] = max(found.get(rule, 0), count)
        box = grid.box(tile)
        marker_text = ", ".join(f"{rule} {count}" for rule, count in sorted(found.items())) or "none"
        print(f"({tile[0]:2d}, {tile[1]:2d})              ({box[0]:6.2f}, {box[1]:6.2f})-({box[2]:6.2f}, {box[3]:6.2f})  "
              f"{'yes' if tile in new_metal else 'no ':9s}  {' '.join(by) or 'none':22s}  {marker_text}")
        if not by:
            undrawn.append(tile)
    print(f"drc windows: {len(needed) - len(undrawn)} of {len(needed)} needed windows drawn; not drawn: "
          f"{' '.join(f'({c}, {r})' for c, r in undrawn) or 'none'}")
    return 3 if args.all and undrawn else 0


if __name__ == "__main__":
    sys.exit(main())
