#!/usr/bin/env python3
"""Power of a signed-off layout by group, unit, clock network, hold-buffer kind and payload path."""
import argparse
import collections
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from routed_picture import LEF_FILES, Design, read_lef  # noqa: E402
from unit_picture import UNITS, assign, category, instance_of  # noqa: E402

GROUPS = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
          "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
MACRO_MASTERS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")
FLOP_PINS = {"D": "functional", "SI": "shift"}


def fail(message):
    print(f"power breakdown: FAIL: {message}")
    sys.exit(1)


def read_instances(path):
    power = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w",
                                                  "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields")
        try:
            power[fields[0]] = (fields[1], *(float(value) * 1e3 for value in fields[2:]))
        except ValueError:
            fail(f"{path} line {number}: not a number")
    return power


def read_hold_lists(folder):
    listed = {}
    for name in sorted(os.listdir(folder)):
        match = re.fullmatch(r"hold_cells_(\w+)\.txt", name)
        if not match:
            continue
        for line in open(os.path.join(folder, name)):
            if line.strip() and not line.startswith("#"):
                listed[line.strip()] = match.group(1)
    if not listed:
        fail(f"no hold_cells_*.txt in {folder}")
    return listed


def hold_kinds(design, pins, listed):
    """Kind of path that each hold buffer serves, from the pins at the end of its chain."""
    loads = collections.defaultdict(list)
    for net in design.nets:
        if net["use"] != "SIGNAL":
            continue
        driver, sinks = None, []
        for instance, pin in net["pins"]:
            instance = instance.replace("\\", "")
            if instance == "PIN":
                sinks.append(("PIN", pin))
                continue
            master = design.components[instance][0]
            if pins.get(master, {}).get(pin, {}).get("direction") == "OUTPUT":
                driver = instance
            else:
                sinks.append((instance, pin))
        if driver:
            loads[driver] += sinks
    kinds = {}
    payload = set()
    for start in listed:
        ends, seen, todo = set(), set(), [start]
        while todo:
            cell = todo.pop()
            if cell in seen:
                continue
            seen.add(cell)
            for instance, pin in loads[cell]:
                if instance in listed:
                    todo.append(instance)
                elif instance != "PIN" and design.components[instance][0] in MACRO_MASTERS:
                    ends.add("macro")
                else:
                    ends.add(FLOP_PINS.get(pin, "functional"))
                    if instance.startswith("u_payload.") or instance == "PIN" and pin.startswith("pay_"):
                        payload.add(start)
        if "macro" in ends:
            kinds[start] = "into a macro"
        elif ends == {"shift"}:
            kinds[start] = "shift-mode scan"
        else:
            kinds[start] = "functional flop to flop"
    return kinds, payload


def table(title, header, rows):
    print(f"\n{title}")
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        print("  " + "  ".join(str(cell).ljust(widths[0]) if column == 0 else str(cell).rjust(widths[column])
                               for column, cell in enumerate(row)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off output folder (report.json, power/)")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--flow", required=True, help="flow build folder with the hold_cells_*.txt lists")
    parser.add_argument("--json", help="write the figures here")
    args = parser.parse_args()

    try:
        report = json.load(open(os.path.join(args.signoff, "report.json")))
        figures = report["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the sign-off report: {error}")
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        fail(f"report.json has no {', '.join(missing)}")
    power = read_instances(os.path.join(args.signoff, "power", "instances.tsv"))
    sizes, pins, _ = read_lef(LEF_FILES)
    design = Design(args.def_path, connections=True)
    unknown = [name for name in power if name.replace("\\", "") not in design.components]
    if unknown:
        fail(f"{len(unknown)} instances of the power table are not in the DEF, first {unknown[0]}")
    units, _ = assign(design, pins)
    listed = read_hold_lists(args.flow)
    kinds, payload_holds = hold_kinds(design, pins, {name for name in listed if name in design.components})
    out = {"groups": {name: figures[name] for name in GROUPS}}
    window = (figures.get("bench_traffic_start_ns"), figures.get("bench_traffic_end_ns"))

    print(f"power breakdown: {args.signoff}, {len(power)} instances")
    table("Groups (sign-off figures, mW)", ("group", "mW"),
          [(name[:-3], f"{figures[name]:.2f}") for name in GROUPS])
    estimates = figures["power_mw"] - sum(entry[4] for entry in power.values())
    print(f"  instance power {figures['power_mw'] - estimates:.2f} mW and macro estimates {estimates:.2f} mW")

    def area(name):
        width, height = sizes.get(design.components[name][0], (0.0, 0.0))
        return width * height

    # units
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        name = name.replace("\\", "")
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        kind = category(name)
        if cell in MACRO_MASTERS:
            unit = "macros (Liberty)"
        elif kind == "clock tree":
            unit = "clock tree"
        elif name in listed:
            unit = "hold buffers"
        else:
            unit = units.get(name) or kind or "unassigned"
        entry = by_unit[unit]
        entry[0] += 1
        for index, value in enumerate((internal, switching, leakage, total)):
            entry[index + 1] += value
    rows = [(unit, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}")
            for unit, (count, internal, switching, leakage, total) in sorted(by_unit.items(), key=lambda x: -x[1][4])]
    table("Units (instance power, mW; repair buffers with the unit they serve; macros, tree and hold buffers apart)",
          ("unit", "cells", "internal", "switching", "leakage", "total"), rows)
    out["units"] = {unit: {"cells": entry[0], "mw": entry[4]} for unit, entry in by_unit.items()}

    # cells by kind
    kinds_of_cells = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, *_rest) in design.components.items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) or cell in MACRO_MASTERS:
            continue
        kind = category(name)
        if name in listed:
            key = "hold buffers"
        elif kind == "clock tree":
            key = "clock tree buffers and inverters"
        elif cell.startswith("ICG"):
            key = "clock gates"
        elif cell.startswith(("SDF", "DFF", "DLL")):
            key = "flops and latches"
        elif kind == "repair":
            key = "repair and port buffers"
        else:
            key = "logic"
        kinds_of_cells[key][0] += 1
        kinds_of_cells[key][1] += area(name)
    rows = [(key, count, f"{cells_area:.1f}") for key, (count, cells_area) in
            sorted(kinds_of_cells.items(), key=lambda x: -x[1][0])]
    rows.append(("all", sum(entry[0] for entry in kinds_of_cells.values()),
                 f"{sum(entry[1] for entry in kinds_of_cells.values()):.1f}"))
    table("Cells by kind (taps and fill aside)", ("kind", "cells", "area um2"), rows)
    out["cells"] = {key: {"cells": count, "area_um2": cells_area} for key, (count, cells_area) in kinds_of_cells.items()}

    # clock network
    clock = collections.defaultdict(lambda: [0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        name = name.replace("\\", "")
        if category(name) == "clock tree":
            key, value = "tree buffers and inverters", total
        elif cell.startswith("ICG"):
            feeds_macro = name.startswith(tuple(unit + "." for unit in ("u_bundle_mem", "u_action_mem",
                                                                          "u_template_mem"))) and ".u_sram." in name
            key, value = "clock gates of macros" if feeds_macro else "clock gates of flops", total
        elif cell in MACRO_MASTERS:
            key, value = "macro clock pins (macro internal power)", internal
        elif cell.startswith(("SDF", "DFF", "DLL")):
            key, value = "flop internal power (mostly the clock pin)", internal
        else:
            continue
        clock[key][0] += 1
        clock[key][1] += value
    table("Clock network (mW)", ("part", "cells", "mW"),
          [(key, count, f"{value:.3f}") for key, (count, value) in sorted(clock.items(), key=lambda x: -x[1][1])])
    out["clock"] = {key: {"cells": count, "mw": value} for key, (count, value) in clock.items()}

    # hold buffers
    hold = collections.defaultdict(lambda: [0, 0.0, 0.0])
    cell_area = 0.0
    for name, (cell, *_rest) in design.components.items():
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) or cell in MACRO_MASTERS:
            continue
        cell_area += area(name)
    for name in kinds:
        entry = hold[kinds[name]]
        entry[0] += 1
        entry[1] += area(name)
        entry[2] += power.get(name, ("", 0, 0, 0, 0.0))[4]
    rows = [(kind, count, f"{cell_area_:.1f}", f"{100 * cell_area_ / cell_area:.2f}", f"{value:.3f}")
            for kind, (count, cell_area_, value) in sorted(hold.items())]
    total_hold = [sum(entry[index] for entry in hold.values()) for index in range(3)]
    rows.append(("all", total_hold[0], f"{total_hold[1]:.1f}", f"{100 * total_hold[1] / cell_area:.2f}",
                 f"{total_hold[2]:.3f}"))
    table("Hold buffers by the kind of path that needed them",
          ("kind", "cells", "area um2", "% of cell area", "mW"), rows)
    print(f"  of them on the payload path: {len(payload_holds)} cells, "
          f"{sum(power.get(name, ('', 0, 0, 0, 0.0))[4] for name in payload_holds):.3f} mW")
    out["hold"] = {kind: {"cells": c, "area_um2": a, "mw": p} for kind, (c, a, p) in hold.items()}
    out["hold_payload_cells"] = len(payload_holds)

    # payload path
    payload = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        name = name.replace("\\", "")
        if units.get(name) != "u_payload" or name in listed:
            continue
        if instance_of(name) == "u_payload":
            key = "flops and gates of the RTL"
        elif category(name) == "repair":
            key = "repair buffers"
        else:
            key = "other logic"
        payload[key][0] += 1
        payload[key][1] += internal + leakage
        payload[key][2] += switching
    rows = [(key, count, f"{cell_power:.3f}", f"{wire:.3f}")
            for key, (count, cell_power, wire) in sorted(payload.items())]
    table("Payload path (mW; switching is the power of the driven pins and wire)",
          ("part", "cells", "internal and leakage", "switching"), rows)
    out["payload"] = {key: {"cells": c, "cell_mw": p, "switching_mw": s} for key, (c, p, s) in payload.items()}

    print(f"\npower breakdown: window {window[0]} to {window[1]} ns, power {figures['power_mw']:.2f} mW")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(out, handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
