#!/usr/bin/env python3
"""Endpoints by path class, and the worst setup paths in parts.

Reads the files that scripts/path_classes.tcl writes, one for each mode and
corner (MODE_CORNER.txt with MODE_CORNER.txt.max.rpt beside it), and prints
two tables in reStructuredText: for each check and class, the count of
failing endpoints with their worst and total negative slack at each corner,
and the endpoints left under the flow's repair margin; then the worst setup
paths of the functional mode at SS, with cell and wire delay, the cells'
threshold voltages, the launch and capture clock arrivals, and the part of
the clock paths that the on-chip-variation derates add.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

CLASSES = [
    "forwarding loop", "decode to execute", "SRAM read to capture", "writes into a macro",
    "realign", "header input", "header output", "payload input", "payload output",
    "clock-gate enables", "register port", "other ports", "other core paths", "shift mode",
]
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
# derates of the constraints: late 1.05 on launch, early 0.95 on capture
LATE, EARLY = 1.05, 0.95
SETUP_MARGIN = 20.0
HOLD_MARGIN = 5.0


def unit(name):
    return name.split(".")[0] if "." in name else name


def path_class(mode, start, start_ref, end_pin, end, end_ref):
    if mode == "shift":
        return "shift mode"
    if end_ref.startswith("ICG"):
        return "clock-gate enables"
    ports = (start if start_ref == "port" else "", end if end_ref == "port" else "")
    if any(p.startswith("reg_") for p in ports) or "u_reg_port" in (unit(start), unit(end)) \
            or unit(start) == "u_mgmt_reset_sync" or unit(end) == "u_mgmt_reset_sync":
        return "register port"
    if re.match(r"hdr_in_|hdr_out_tready$", ports[0]):
        return "header input"
    if re.match(r"hdr_out_|hdr_in_tready$", ports[1]):
        return "header output"
    if ports[0].startswith("pay_in_"):
        return "payload input"
    if ports[1].startswith("pay_out_"):
        return "payload output"
    if any(ports):
        return "other ports"
    if start_ref.startswith("fakeram"):
        return "SRAM read to capture"
    if end_ref.startswith("fakeram"):
        return "writes into a macro"
    if unit(start) == "u_decode" and unit(end) == "u_execute":
        return "decode to execute"
    if unit(start) == "u_execute" and end.startswith("u_execute.g_word"):
        return "forwarding loop"
    if "u_realign" in (unit(start), unit(end)):
        return "realign"
    return "other core paths"


def read_endpoints(folder):
    rows = []
    found = 0
    for mode in MODES:
        for corner in CORNERS:
            path = folder / f"{mode}_{corner}.txt"
            if not path.exists():
                sys.exit(f"path classes: {path} is missing")
            found += 1
            for line in path.read_text().splitlines():
                if line.startswith("session"):
                    continue
                fields = line.split()
                if len(fields) != 8 or fields[0] != "endpoint":
                    sys.exit(f"path classes: {path}: unread line: {line}")
                _, check, slack, start, start_ref, end_pin, end, end_ref = fields
                rows.append((mode, corner, check, float(slack),
                             path_class(mode, start, start_ref, end_pin, end, end_ref), start, end))
    return rows, found


def class_table(rows, check, margin):
    title = "setup" if check == "max" else "hold"
    table = defaultdict(lambda: [0, 0.0, 0.0, 0])
    for mode, corner, chk, slack, cls, _, _ in rows:
        if chk != check:
            continue
        entry = table[(cls, corner)]
        if slack < 0:
            entry[0] += 1
            entry[2] += slack
        if slack < margin:
            entry[3] += 1
        if entry[0] == 0 and entry[1] == 0.0:
            entry[1] = slack
        entry[1] = min(entry[1], slack)
    head = ["class"] + [f"{corner} fail / WNS / TNS (<{margin:g})" for corner in CORNERS]
    lines = []
    for cls in CLASSES:
        if not any((cls, corner) in table for corner in CORNERS):
            continue
        cells = [cls]
        for corner in CORNERS:
            if (cls, corner) not in table:
                cells.append("-")
                continue
            fails, worst, total, under = table[(cls, corner)]
            cells.append(f"{fails} / {worst:+.1f} / {total:.1f} ({under})")
        lines.append(cells)
    return title, head, lines


def rst_table(head, lines):
    widths = [max(len(row[i]) for row in [head] + lines) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    out = [rule, "  ".join(h.ljust(w) for h, w in zip(head, widths)), rule]
    out += ["  ".join(c.ljust(w) for c, w in zip(row, widths)) for row in lines]
    out.append(rule)
    return "\n".join(out)


LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)")


def read_paths(report, mode):
    paths = []
    for block in report.read_text().split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"path classes: {report}: a path without slack")
        clock = [float(x) for x in re.findall(r"(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", block)]
        crpr = re.search(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block)
        arrival = block.split("data arrival time")[0]
        cell = wire = 0.0
        vts = defaultdict(int)
        last_inst = None
        cells = 0
        for line in arrival.splitlines():
            m = LINE.match(line)
            if not m:
                continue
            delay, pin, ref = float(m.group(1)), m.group(4), m.group(5)
            inst = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if ref in ("in", "out") or inst != last_inst:
                wire += delay
            else:
                cell += delay
                cells += 1
                vt = ref.rsplit("_", 1)[-1] if "ASAP7" in ref else "macro"
                vts[vt] += 1
            last_inst = inst
        launch = clock[0] if clock else 0.0
        capture = clock[1] if len(clock) > 1 else 0.0
        credit = float(crpr.group(1)) if crpr else 0.0
        ocv = launch * (1 - 1 / LATE) + capture * (1 / EARLY - 1) - credit
        end_group = re.search(r"Path Group: (.+)", block).group(1).strip()
        paths.append(dict(slack=float(slack.group(1)), start=start, end=end, cell=cell, wire=wire,
                          cells=cells, vts=dict(vts), launch=launch, capture=capture, crpr=credit,
                          ocv=ocv, group=end_group, mode=mode))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", type=Path, help="folder of MODE_CORNER.txt files")
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    rows, found = read_endpoints(args.folder)
    print(f"path classes: {found} sessions, {len(rows)} endpoint lines from {args.folder}\n")
    for check, margin in (("max", SETUP_MARGIN), ("min", HOLD_MARGIN)):
        title, head, lines = class_table(rows, check, margin)
        print(f"{title}: failing endpoints / WNS / TNS in ps, "
              f"(endpoints under the {margin:g} ps margin); '-' none within the listing limit\n")
        print(rst_table(head, lines) if lines else "(no endpoint listed)")
        print()

    report = args.folder / "func_SS.txt.max.rpt"
    if not report.exists():
        sys.exit(f"path classes: {report} is missing")
    paths = sorted(read_paths(report, "func"), key=lambda p: p["slack"])[:args.worst]
    head = ["slack", "start", "end", "cells", "cell", "wire", "Vt L/R/SL", "launch", "capture", "CRPR", "OCV"]
    lines = []
    for p in paths:
        vt = "/".join(str(p["vts"].get(v, 0)) for v in ("L", "R", "SL"))
        lines.append([f"{p['slack']:+.1f}", p["start"], p["end"], str(p["cells"]), f"{p['cell']:.1f}",
                      f"{p['wire']:.1f}", vt, f"{p['launch']:.1f}", f"{p['capture']:.1f}",
                      f"{p['crpr']:.1f}", f"{p['ocv']:.1f}"])
    print(f"worst {len(lines)} setup paths, functional mode at SS (ps): cell and wire delay of the data "
          "path, its cells by threshold voltage, launch and capture clock arrivals (for an input, the "
          "mean arrival that its budget counts from), the reconvergence credit, and what the 5% "
          "derates add on the two clock paths less that credit\n")
    print(rst_table(head, lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
