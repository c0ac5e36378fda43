#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import math
import os
import re
import sys

WEST = re.compile(r"^(hdr_in_|pay_in_)")
EAST = re.compile(r"^(hdr_out_|pay_out_)")
NORTH = re.compile(r"^(reg_|scan_|clk$|rst_n$|mgmt_clk$|mgmt_rst_n$)")
HORIZONTAL = {"M2", "M4", "M6", "M8"}
VERTICAL = {"M1", "M3", "M5", "M7", "M9"}
ORIENT = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
MACROS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_256x256")

# Limits that the settings do not carry
ASPECT_TOLERANCE = 0.01
UTILIZATION_TOLERANCE = 1.0
FLUSH_TOLERANCE = 0.1
CLEARANCE_SHARE = 0.9


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                value = match.group(2).strip("{}")
                settings[match.group(1)] = value
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    classes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "special_layers": {}}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise ValueError("no ROW statements")
    design["rows"] = [(int(x) / units, int(y) / units, int(n) * int(sx) / units) for x, y, n, _, sx, _ in rows]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for record in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            location = (int(x) / units, int(y) / units, orient, status)
        else:
            location = None
        design["components"][plain(name)] = (master, location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for record in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, _, rest = match.groups()
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        special = "+ SPECIAL" in rest
        design["pins"][plain(name)] = (
            layer.group(1) if layer else None,
            (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            special,
        )

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for record in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", record, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])
        design["nets"][plain(name)] = [(plain(a), b) for a, b in connections]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", rest))
        if layers:
            design["special_layers"].setdefault("signal", set()).update(layers)
    return design


class Check:
    def __init__(self):
        self.failures = []
        self.passes = []

    def expect(self, condition, name, detail):
        (self.passes if condition else self.failures).append(f"{name}: {detail}")


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text)
    if not match:
        raise ValueError(f"layer range {text!r}")
    return int(match.group(1)), int(match.group(2))


def check_outline(check, design, settings, floorplan_report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = float(settings["aspect_ratio"])
    ratio = width / height
    check.expect(abs(ratio - aspect) <= ASPECT_TOLERANCE * aspect, "outline ratio",
                 f"die {width:.3f} x {height:.3f} um, ratio {ratio:.4f} against {aspect}")

    target = 100 * float(settings["target_utilization"])
    check.expect(abs(target - 52.0) < 1e-9, "utilization target", f"settings ask {target:.1f}%, the specification 52%")
    if floorplan_report:
        figures = {}
        with open(floorplan_report) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2:
                    figures[words[0]] = words[1:]
        start = float(figures["utilization_pct"][0])
        check.expect(abs(start - target) <= UTILIZATION_TOLERANCE, "starting utilization",
                     f"{start:.2f}% of the core from the synthesized area, target {target:.1f}%")


def check_macros(check, design, settings, sizes, legalized):
    die = design["die"]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    clearance = float(settings["macro_edge_clearance"])
    halo = float(settings["macro_halo"])
    macros = {}
    for name, (master, location) in design["components"].items():
        if master in MACROS:
            macros[name] = (master, location)
    check.expect(len(macros) == 18, "macro count", f"{len(macros)} macros")
    boxes = {}
    for name, (master, location) in macros.items():
        if location is None:
            check.expect(False, "macro placed", f"{name} has no location")
            continue
        x, y, orient, status = location
        width, height = sizes[master]
        boxes[name] = (x, y, x + width, y + height)
        check.expect(ORIENT.get(orient) in ("R0", "MY"), "macro orientation", f"{name} is {ORIENT.get(orient, orient)}")
        check.expect(status == "FIXED", "macro fixed", f"{name} is {status}")
        if master == "fakeram_256x64":
            gap = core[3] - (y + height)
            check.expect(-1e-6 <= gap <= FLUSH_TOLERANCE, "bundle row flush north", f"{name} {gap:.3f} um below the core edge")
        else:
            gap = y - core[1]
            check.expect(-1e-6 <= gap <= FLUSH_TOLERANCE, "south row flush south", f"{name} {gap:.3f} um above the core edge")
        west = x - core[0]
        east = core[2] - (x + width)
        check.expect(min(west, east) >= CLEARANCE_SHARE * clearance, "edge clearance",
                     f"{name} {min(west, east):.2f} um from the west or east core edge, about {clearance} asked")

    # order and mirroring along each row
    for masters, label in ((("fakeram_256x64",), "bundle"), (("fakeram_256x128", "fakeram7_256x256"), "south")):
        row = sorted((box[0], name) for name, box in boxes.items() if macros[name][0] in masters)
        orients = [ORIENT.get(macros[name][1][2]) for _, name in row]
        expected = ["MY", "R0"] * (len(row) // 2)
        check.expect(orients == expected, f"{label} row pairs", " ".join(orients))
    bundle = sorted((box[0], name) for name, box in boxes.items() if macros[name][0] == "fakeram_256x64")
    order = []
    for _, name in bundle:
        match = re.search(r"g_bank\[(\d+)\].*g_slice\[(\d+)\]", name)
        order.append((int(match.group(2)), int(match.group(1))) if match else None)
    expected = [(slice_, bank) for slice_ in range(3) for bank in range(4)]
    check.expect(order == expected, "bundle row order", "slice-major, banks ascending" if order == expected else str(order))

    # overlaps and keep-outs
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            overlap = a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6
            check.expect(not overlap, "macro overlap", f"{first} and {second}")
    # The keep-outs are the rows cut a halo wide around each macro, and
    # once legalized, the cells that stand on the rows.
    row_height = 0.27
    inside = []
    for x, y, length in design["rows"]:
        for macro, box in boxes.items():
            if x < box[2] + halo - 1e-6 and box[0] - halo < x + length - 1e-6 and y < box[3] + halo - 1e-6 and box[1] - halo < y + row_height - 1e-6:
                inside.append(f"row at ({x:.3f}, {y:.3f}) in the keep-out of {macro}")
                break
    check.expect(not inside, "macro keep-outs, rows",
                 f"{len(inside)} rows within {halo} um of a macro" + (f", first {inside[0]}" if inside else ""))
    if not legalized:
        return core
    intruders = []
    for name, (master, location) in design["components"].items():
        if master in MACROS or location is None or master.startswith("TAPCELL"):
            continue
        width, height = sizes.get(master, (0.0, 0.0))
        cell = (location[0], location[1], location[0] + width, location[1] + height)
        for macro, box in boxes.items():
            keep = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            if cell[0] < keep[2] - 1e-6 and keep[0] < cell[2] - 1e-6 and cell[1] < keep[3] - 1e-6 and keep[1] < cell[3] - 1e-6:
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    check.expect(not intruders, "macro keep-outs, cells",
                 f"{len(intruders)} cells within {halo} um of a macro" + (f", first {intruders[0]}" if intruders else ""))
    return core


def bit_index(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def check_pins(check, design):
    die = design["die"]
    wrong = []
    buses = {}
    for name, (layer, location, special) in design["pins"].items():
        if special:
            continue
        if location is None or layer is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = location
        if WEST.match(name):
            side_ok = abs(x - die[0]) < 1e-3 and layer in HORIZONTAL
            along = -y
        elif EAST.match(name):
            side_ok = abs(x - die[2]) < 1e-3 and layer in HORIZONTAL
            along = -y
        elif NORTH.match(name):
            side_ok = abs(y - die[3]) < 1e-3 and layer in VERTICAL
            along = x
        else:
            side_ok = False
            along = 0
        if not side_ok:
            wrong.append(f"{name} at ({x:.3f}, {y:.3f}) on {layer}")
        bus, index = bit_index(name)
        if index is not None:
            buses.setdefault(bus, []).append((index, along))
    check.expect(not wrong, "pin sides", f"{len(wrong)} pins off their edge or layer" + (f", first {wrong[0]}" if wrong else ""))

    out_of_order = [bus for bus, bits in buses.items() if not bus.startswith("scan_")
                    and [a for _, a in sorted(bits)] != sorted(a for _, a in bits)]
    check.expect(not out_of_order, "pin bit order", "every bus in bit order" if not out_of_order else " ".join(out_of_order))

    for side, header, payload in (("west", "hdr_in_", "pay_in_"), ("east", "hdr_out_", "pay_out_")):
        header_low = min((loc[1] for n, (_, loc, s) in design["pins"].items() if n.startswith(header) and loc), default=None)
        payload_high = max((loc[1] for n, (_, loc, s) in design["pins"].items() if n.startswith(payload) and loc), default=None)
        check.expect(header_low is not None and payload_high is not None and payload_high < header_low,
                     f"{side} payload south of header", f"payload up to {payload_high}, header from {header_low}")


def check_layers(check, design, settings):
    low, high = layer_range(settings["signal_layers"])
    check.expect(low >= 1 and high == 7, "signal layers", f"settings route signals on M{low} to M{high}")
    low, high = layer_range(settings["clock_layers"])
    check.expect(low >= 1 and high <= 7, "clock layers", f"settings route clocks on M{low} to M{high}")
    high_signal = sorted(layer for layer in design["special_layers"].get("signal", set()) if int(layer[1:]) > 7)
    check.expect(not high_signal, "signal wires below M8", "none above M7" if not high_signal else " ".join(high_signal))
    high_pins = [name for name, (layer, _, special) in design["pins"].items()
                 if not special and layer and int(layer[1:]) > 7]
    check.expect(not high_pins, "signal pins below M8", f"{len(high_pins)} signal pins on M8 or M9")
    supply = [name for name, (layer, _, special) in design["pins"].items() if special]
    supply_layers = {design["pins"][name][0] for name in supply}
    check.expect(sorted(supply) == ["VDD", "VSS"] and supply_layers == {"M9"}, "supply pins",
                 f"{' '.join(sorted(supply))} on {' '.join(sorted(l for l in supply_layers if l))}")


def check_scan(check, design, settings, chains_path):
    chains = {}
    with open(chains_path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            chain, order, instance, inverted = line.split()
            chains.setdefault(int(chain), []).append((int(order), instance, int(inverted)))
    expected = int(settings["scan_chains"])
    check.expect(sorted(chains) == list(range(expected)), "chain count", f"{len(chains)} chains, {expected} asked")

    components = design["components"]
    flops = lambda chain: [e for e in chain if components.get(e[1], ("",))[0].startswith("SDFH")]
    lengths = [len(flops(chain)) for chain in chains.values()]
    balance = float(settings["scan_balance"])
    if lengths:
        check.expect(max(lengths) <= (1 + balance) * min(lengths), "chain balance",
                     f"{min(lengths)} to {max(lengths)} flops, within {100 * balance:.0f}% asked")

    on_chain = {e[1] for chain in chains.values() for e in chain}
    scan_flops = {n for n, (m, _) in components.items() if m.startswith("SDFH")}
    missing = sorted(scan_flops - on_chain)
    check.expect(not missing, "every scan flop on a chain", f"{len(missing)} left off" + (f", first {missing[0]}" if missing else ""))
    repeated = sum(len(chain) for chain in chains.values()) - len(on_chain)
    check.expect(repeated == 0, "no flop twice", f"{repeated} repeated")
    plain_flops = sorted(n for n, (m, _) in components.items() if re.match(r"^DFF(HQN|LQN|HQ|LQ)x", m))
    check.expect(not plain_flops, "no plain flops left", f"{len(plain_flops)}" + (f", first {plain_flops[0]}" if plain_flops else ""))
    asynchronous = sorted(n for n, (m, _) in components.items() if m.startswith("DFFASRHQN"))
    if asynchronous:
        print(f"note: {len(asynchronous)} flops with an asynchronous reset have no scan twin and stay off the chains: "
              + " ".join(asynchronous))

    # Trace each link through the nets, past buffers and inverters.
    pins_on = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pins_on[(instance, pin)] = net
    broken = []
    for number, chain in sorted(chains.items()):
        chain = sorted(chain)
        source = ("PIN", f"scan_in[{number}]")
        parity = 0
        for order, instance, inverted in chain:
            master = components.get(instance, ("",))[0]
            pin = "SI" if master.startswith("SDFH") else "D"
            found, flips = trace(design, pins_on, source, (instance, pin))
            if not found:
                broken.append(f"chain {number} step {order} into {instance}/{pin}")
                break
            parity ^= flips
            if master.startswith("SDFH"):
                parity ^= 1
            if parity != inverted:
                broken.append(f"chain {number} step {order} {instance} inversion")
                break
            source = (instance, "QN" if master.startswith("SDFH") else "Q")
        else:
            found, _ = trace(design, pins_on, source, ("PIN", f"scan_out[{number}]"))
            if not found:
                broken.append(f"chain {number} end to scan_out[{number}]")
    check.expect(not broken, "chain wiring", f"{len(broken)} broken links" + (f", first {broken[0]}" if broken else ""))


def trace(design, pins_on, source, target):
    """Finds target behind source's net, through any tree of buffers and inverters."""
    start = pins_on.get(source)
    frontier = [(start, 0)] if start else []
    seen = set()
    while frontier:
        net, flips = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        connections = design["nets"][net]
        if target in connections:
            return True, flips
        for instance, pin in connections:
            master = design["components"].get(instance, ("",))[0] if instance != "PIN" else ""
            if pin == "A" and re.match(r"^(BUF|INV|HB|CKINV)", master):
                output = pins_on.get((instance, "Y"))
                if output:
                    frontier.append((output, flips ^ bool(re.match(r"^(INV|CKINV)", master))))
    return False, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--floorplan-report")
    parser.add_argument("--chains", help="scan chain list; leave out before stitching")
    parser.add_argument("--unlegalized", action="store_true", help="the DEF is from global placement")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes, _ = read_lef_sizes(args.lef_dir)
    design = read_def(args.def_path)
    check = Check()
    check_outline(check, design, settings, args.floorplan_report)
    check_macros(check, design, settings, sizes, not args.unlegalized)
    check_pins(check, design)
    check_layers(check, design, settings)
    if args.chains:
        check_scan(check, design, settings, args.chains)
    else:
        print("note: no chain list given, so the scan rules were not checked")

    passed = sorted(set(p.split(":")[0] for p in check.passes) - set(f.split(":")[0] for f in check.failures))
    for line in check.failures[:40]:
        print(f"FAIL {line}")
    print(f"pass: {' | '.join(passed)}")
    print(f"{len(passed)} passed, {len(set(f.split(':')[0] for f in check.failures))} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
