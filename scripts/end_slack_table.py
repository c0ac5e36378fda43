#!/usr/bin/env python3
"""Before-and-after table of the ECO's touched ends, from scripts/end_slack.tcl
or from the per-endpoint slack that sign-off writes (timing/MODE/CORNER/sta.tsv)."""

import os
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")


def read(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}: cannot read '{line.strip()}'")
            slacks[fields[0]] = (float(fields[1]), float(fields[2]))
    return slacks


def read_signoff(path, ends):
    """Worst setup and hold slack in ps of the named ends in sign-off's sta.tsv."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or len(fields) < 6 or fields[5] not in ends:
                continue
            column = 0 if fields[1] == "max" else 1
            value = float(fields[4]) * 1000.0
            entry = slacks.setdefault(fields[5], [None, None])
            entry[column] = value if entry[column] is None else min(entry[column], value)
    for name in ends:
        if name not in slacks or None in slacks[name]:
            raise ValueError(f"{path}: no setup and hold slack for {name}")
    return {name: tuple(values) for name, values in slacks.items()}


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "--signoff":
        before_run, after_run, wanted = sys.argv[2], sys.argv[3], sys.argv[4:]
        source = lambda layout, mode, corner: read_signoff(
            os.path.join(before_run if layout == "before" else after_run, "timing", mode, corner, "sta.tsv"), wanted)
    else:
        folder = sys.argv[1]
        source = lambda layout, mode, corner: read(os.path.join(folder, f"{layout}_{mode}_{corner}.txt"))
    rows = []
    ends = None
    for mode in MODES:
        for corner in CORNERS:
            tables = {}
            for layout in ("before", "after"):
                try:
                    tables[layout] = source(layout, mode, corner)
                except (OSError, ValueError) as error:
                    print(f"end slack table: FAIL, {error}")
                    return 1
            names = sorted(tables["before"])
            if not names or names != sorted(tables["after"]) or (ends is not None and names != ends):
                print(f"end slack table: FAIL, the ends differ in {mode} {corner}")
                return 1
            ends = names
            for name in names:
                before, after = tables["before"][name], tables["after"][name]
                rows.append((name, mode, corner, before[0], after[0], before[1], after[1]))
    header = ("end", "mode", "corner", "setup before", "setup after", "hold before", "hold after")
    cells = [header] + [(n, m, c) + tuple(f"{v:.1f}" for v in values) for n, m, c, *values in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(header, widths)))
    print(rule)
    for row in cells[1:]:
        print("  ".join(v.ljust(w) for v, w in zip(row, widths)))
    print(rule)
    worst_setup = min(r[4] for r in rows)
    worst_hold = min(r[6] for r in rows)
    print(f"\nworst after the ECO: setup {worst_setup:.1f} ps, hold {worst_hold:.1f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
