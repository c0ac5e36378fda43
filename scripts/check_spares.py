#!/usr/bin/env python3
"""Holds the spare-cell groups of a placed DEF to the spare list, the scan chains and the reach target."""

import argparse
import glob
import math
import os
import re
import sys

CONTENTS = {
    "nand2": "NAND2x1_ASAP7_75t_L",
    "nor2": "NOR2x1_ASAP7_75t_L",
    "inv": "INVx1_ASAP7_75t_L",
    "buf2": "BUFx2_ASAP7_75t_L",
    "buf4": "BUFx4_ASAP7_75t_L",
    "xor2": "XOR2x2_ASAP7_75t_L",
    "xnor2": "XNOR2x2_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "ao22": "AO22x1_ASAP7_75t_L",
    "ao21": "AO21x1_ASAP7_75t_L",
    "flop": "SDFHx1_ASAP7_75t_L",
    "hold": "INVx1_ASAP7_75t_L",
}
TIES = {"tiehi": ("TIEHIx1_ASAP7_75t_L", "H"), "tielo": ("TIELOx1_ASAP7_75t_L", "L")}
TIED_LOW = ("nand2", "inv", "buf2", "buf4", "xor2", "xnor2", "ao22", "ao21")
TIED_HIGH = ("nor2", "aoi22", "oai22")
MEMBERS = {f"{kind}_{index}": master for kind, master in CONTENTS.items() for index in (0, 1)}
MEMBERS.update({kind: master for kind, (master, _) in TIES.items()})

SPARE = re.compile(r"^spare_(g\d+)_(\w+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^fakeram")
NORTH_MACRO = "fakeram_256x64"
CLOCK_REPEATER = re.compile(r"^(BUF|CKINV|INV)")
DATA_REPEATER = re.compile(r"^(BUF|HB|CKINV|INV)")
INVERTING = re.compile(r"^(CKINV|INV)")
CLOCKS = ("clk", "mgmt_clk")
STRIP_MARGIN = 2.0
POSITION_TOLERANCE = 0.001
ROTATED = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(lef_dir):
    paths = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not paths:
        raise InputError(f"no LEF files in {lef_dir}")
    sizes, directions, sites = {}, {}, {}
    for path in paths:
        macro = site = pin = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                try:
                    if words[0] == "MACRO" and len(words) >= 2:
                        macro, pin = words[1], None
                        directions.setdefault(macro, {})
                    elif words[0] == "SITE" and macro is None and len(words) == 2:
                        site = words[1]
                    elif words[0] == "SIZE" and pin is None and (macro or site):
                        size = (float(words[1]), float(words[3]))
                        if macro:
                            sizes[macro] = size
                        else:
                            sites[site] = size
                    elif words[0] == "PIN" and macro and len(words) >= 2:
                        pin = words[1]
                    elif words[0] == "DIRECTION" and macro and pin:
                        directions[macro][pin] = words[1]
                    elif words[0] == "END" and len(words) == 2:
                        if words[1] == pin:
                            pin = None
                        elif words[1] == macro:
                            macro = None
                        elif words[1] == site:
                            site = None
                except (IndexError, ValueError):
                    raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
    return sizes, directions, sites


def records(text, section, path, head_only=False):
    match = re.search(rf"^{section} (\d+) ;(.*?)^END {section}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {section} section")
    chunks = match.group(2).split(";")
    if chunks[-1].strip():
        raise InputError(f"{path}: unterminated {section} record {chunks[-1].split()[:6]}")
    found = []
    for chunk in chunks[:-1]:
        # Routed nets carry their wires after the first option, and only
        # the connections ahead of it are needed.
        if head_only:
            chunk = re.split(r"\s\+\s", chunk, maxsplit=1)[0]
        record = chunk.split()
        if len(record) < 2 or record[0] != "-":
            raise InputError(f"{path}: cannot read {section} record {' '.join(record[:6])!r}")
        found.append(record)
    if len(found) != int(match.group(1)):
        raise InputError(f"{path}: {section} declares {match.group(1)} records and holds {len(found)}")
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise InputError(f"{path}: no UNITS statement")
    units = float(units.group(1))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW statements")

    components = {}
    for record in records(text, "COMPONENTS", path):
        name, master = plain(record[1]), record[2]
        location = None
        for index, token in enumerate(record):
            if token in ("PLACED", "FIXED", "FIRM", "COVER") and record[index - 1] == "+":
                try:
                    if record[index + 1] != "(" or record[index + 4] != ")":
                        raise ValueError
                    x, y = int(record[index + 2]) / units, int(record[index + 3]) / units
                    location = (x, y, record[index + 5], token)
                except (IndexError, ValueError):
                    raise InputError(f"{path}: cannot read the placement of {name}")
        components[name] = (master, location)

    ports = {}
    for record in records(text, "PINS", path):
        direction = record[record.index("DIRECTION") + 1] if "DIRECTION" in record[:-1] else None
        ports[plain(record[1])] = direction

    nets, pin_net = {}, {}
    for record in records(text, "NETS", path, head_only=True):
        name = plain(record[1])
        connections = []
        index = 2
        while index < len(record):
            if record[index] != "(" or index + 3 >= len(record) or record[index + 3] != ")":
                raise InputError(f"{path}: cannot read the connections of net {name}")
            connection = (plain(record[index + 1]), plain(record[index + 2]))
            connections.append(connection)
            pin_net[connection] = name
            index += 4
        nets[name] = connections

    return {"units": units, "rows": rows, "components": components, "ports": ports, "nets": nets, "pin_net": pin_net}


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            try:
                if len(words) != 4:
                    raise ValueError
                chain, order, inverted = int(words[0]), int(words[1]), int(words[3])
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
            chains.setdefault(chain, []).append((order, plain(words[2]), inverted))
    if not chains:
        raise InputError(f"{path}: no chain elements")
    return {chain: sorted(elements) for chain, elements in chains.items()}


def read_spare_list(path):
    entries = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            try:
                if len(words) != 6:
                    raise ValueError
                name, cell, x, y, group, clock = words[0], words[1], float(words[2]), float(words[3]), words[4], words[5]
            except ValueError:
                raise InputError(f"{path} line {number}: cannot read {line.strip()!r}")
            if name in entries:
                raise InputError(f"{path} line {number}: {name} listed twice")
            entries[name] = (cell, x, y, group, clock)
    if not entries:
        raise InputError(f"{path}: no spare cells listed")
    return entries


class Report:
    def __init__(self):
        self.results = []

    def expect(self, name, problems, detail, counted=None):
        if problems:
            counted = counted or ("problem" if len(problems) == 1 else "problems")
            shown = "; ".join(problems[:4])
            more = ", and more" if len(problems) > 4 else ""
            self.results.append(("FAIL", name, f"{len(problems)} {counted}: {shown}{more}"))
        else:
            self.results.append(("PASS", name, detail))


class Layout:
    def __init__(self, design, sizes, directions, sites):
        self.design = design
        self.sizes = sizes
        self.directions = directions
        self.sites = sites
        self.components = design["components"]
        self.nets = design["nets"]
        self.pin_net = design["pin_net"]
        unknown = sorted({master for master, _ in self.components.values() if master not in sizes})
        if unknown:
            raise InputError(f"{len(unknown)} masters of the DEF are not in the LEF files, first {unknown[0]}")

    def master(self, instance):
        return self.components.get(instance, (None, None))[0]

    def net(self, instance, pin):
        return self.pin_net.get((instance, pin))

    def pins(self, master, direction):
        return sorted(pin for pin, way in self.directions.get(master, {}).items() if way == direction)

    def box(self, instance):
        master, location = self.components[instance]
        if location is None:
            return None
        width, height = self.sizes[master]
        if location[2] in ROTATED:
            width, height = height, width
        return (location[0], location[1], location[0] + width, location[1] + height)

    def centre(self, instance):
        box = self.box(instance)
        return None if box is None else ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

    def sources(self, net):
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.design["ports"].get(pin) == "INPUT":
                    found.append((instance, pin))
            elif self.directions.get(self.master(instance), {}).get(pin) == "OUTPUT":
                found.append((instance, pin))
        return found

    def trace(self, net, repeaters):
        """Walks back from a net to its first driver that is not a repeater."""
        if net is None:
            return None, 0, "not connected"
        inversions = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            sources = self.sources(net)
            if len(sources) != 1:
                return None, inversions, f"net {net} has {len(sources)} drivers"
            instance, pin = sources[0]
            master = self.master(instance)
            if instance == "PIN" or not repeaters.match(master):
                return sources[0], inversions, None
            inversions += bool(INVERTING.match(master))
            net = self.net(instance, "A")
        if net is None:
            return None, inversions, "a repeater input is open"
        return None, inversions, f"net {net} is in a loop"


def group_members(layout):
    groups = {}
    for name, (master, _) in layout.components.items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = name
    return groups


def span_text(groups):
    numbers = sorted(int(group[1:]) for group in groups)
    spans = []
    for number in numbers:
        if spans and number == spans[-1][1] + 1:
            spans[-1][1] = number
        else:
            spans.append([number, number])
    return " ".join(f"g{a:02d}" if a == b else f"g{a:02d}-g{b:02d}" for a, b in spans)


def check_contents(report, layout, groups):
    problems = []
    for group, members in sorted(groups.items()):
        missing = sorted(set(MEMBERS) - set(members))
        extra = sorted(set(members) - set(MEMBERS))
        if missing:
            problems.append(f"{group} lacks {' '.join(missing)}")
        if extra:
            problems.append(f"{group} has unexpected {' '.join(f'spare_{group}_{cell}' for cell in extra)}")
        for cell, name in sorted(members.items()):
            master, location = layout.components[name]
            if cell in MEMBERS and master != MEMBERS[cell]:
                problems.append(f"{name} is {master}, not {MEMBERS[cell]}")
            if location is None:
                problems.append(f"{name} is not placed")
    numbers = sorted(int(group[1:]) for group in groups)
    if not groups:
        problems.append("no spare cells in the DEF")
    elif numbers != list(range(len(numbers))):
        problems.append(f"groups are not numbered from g00 without gaps ({span_text(groups)})")
    report.expect("group contents", problems, f"{len(groups)} groups ({span_text(groups)}), each with its {len(MEMBERS)} cells")


def check_list(report, layout, groups, entries):
    problems = []
    in_def = {name for members in groups.values() for name in members.values()}
    for name in sorted(in_def - set(entries)):
        problems.append(f"{name} is in the DEF and not in the list")
    for name in sorted(set(entries) - in_def):
        problems.append(f"{name} is in the list and not in the DEF")
    for name in sorted(in_def & set(entries)):
        cell, x, y, group, clock = entries[name]
        master, location = layout.components[name]
        match = SPARE.match(name)
        if cell != master:
            problems.append(f"{name} is {master} in the DEF and {cell} in the list")
        if location is None:
            problems.append(f"{name} has no placement in the DEF")
        elif abs(location[0] - x) > POSITION_TOLERANCE or abs(location[1] - y) > POSITION_TOLERANCE:
            problems.append(f"{name} is at ({location[0]:.3f}, {location[1]:.3f}) in the DEF and ({x:.3f}, {y:.3f}) in the list")
        if group != match.group(1):
            problems.append(f"{name} is listed in group {group}")
        is_flop = match.group(2).startswith("flop_")
        if (is_flop and clock not in CLOCKS) or (not is_flop and clock != "-"):
            problems.append(f"{name} is listed with clock {clock}")
    report.expect("spare list", problems, f"{len(entries)} cells listed, the same instances, cells and positions as the DEF")


def check_ties(report, layout, groups, used):
    problems = []
    checked = 0
    for group, members in sorted(groups.items()):
        tie_nets = {}
        for kind, (_, pin) in TIES.items():
            instance = members.get(kind)
            tie_nets[kind] = layout.net(instance, pin) if instance else None
            if instance and tie_nets[kind] is None:
                problems.append(f"{instance}/{pin} drives no net")
        for kinds, tie in ((TIED_LOW, "tielo"), (TIED_HIGH, "tiehi")):
            for kind in kinds:
                for index in (0, 1):
                    instance = members.get(f"{kind}_{index}")
                    if instance is None or instance in used:
                        continue
                    for pin in layout.pins(CONTENTS[kind], "INPUT"):
                        checked += 1
                        net = layout.net(instance, pin)
                        if net is None:
                            problems.append(f"{instance}/{pin} is not connected")
                        elif net != tie_nets[tie] or tie_nets[tie] is None:
                            problems.append(f"{instance}/{pin} is on {net}, not on the {tie} net of {group}")
    report.expect("ties", problems, f"{checked} gate inputs on their own group's tie nets")


def check_outputs(report, layout, groups, used):
    problems = []
    checked = 0
    for group, members in sorted(groups.items()):
        for kind in TIED_LOW + TIED_HIGH:
            for index in (0, 1):
                instance = members.get(f"{kind}_{index}")
                if instance is None or instance in used:
                    continue
                for pin in layout.pins(CONTENTS[kind], "OUTPUT"):
                    checked += 1
                    net = layout.net(instance, pin)
                    others = [c for c in layout.nets.get(net, []) if c != (instance, pin)]
                    if others:
                        problems.append(f"{instance}/{pin} drives {' '.join('/'.join(c) for c in others[:3])}")
    report.expect("open outputs", problems, f"{checked} gate outputs open")


def check_holds(report, layout, groups, used):
    problems = []
    for group, members in sorted(groups.items()):
        for index in (0, 1):
            flop, hold = members.get(f"flop_{index}"), members.get(f"hold_{index}")
            if flop is None or hold is None:
                continue
            output, data = layout.net(flop, "QN"), layout.net(flop, "D")
            if output is None or layout.net(hold, "A") != output:
                problems.append(f"{hold}/A is not on {flop}/QN")
            if flop in used:
                pass
            elif data is None or layout.net(hold, "Y") != data:
                problems.append(f"{flop}/D is not driven by {hold}/Y")
            elif sorted(layout.nets[data]) != sorted([(hold, "Y"), (flop, "D")]):
                problems.append(f"net {data} of {flop}/D has other pins")
            if output is not None:
                problems += [f"{flop}/QN reaches {load}" for load in functional_loads(layout, output, {(hold, "A")})]
    report.expect("hold loops", problems, "every unused spare flop holds its value through its own inverter, "
                  "and every spare flop reaches only that inverter and the scan path")


def check_used(report, layout, groups, used):
    """Each cell that an ECO lists as used is a spare and does work: a gate's
    output drives a load, and a flop's D no longer comes from its hold
    inverter alone."""
    problems = []
    spares = {name: (group, cell) for group, members in groups.items() for cell, name in members.items()}
    for name in sorted(used):
        if name not in spares:
            problems.append(f"{name} is listed as used and is no spare cell")
            continue
        group, cell = spares[name]
        master = layout.master(name)
        if cell.startswith("flop_"):
            hold = groups[group].get(cell.replace("flop", "hold"))
            data = layout.net(name, "D")
            if data is None or (hold and layout.net(hold, "Y") == data):
                problems.append(f"{name} is listed as used and still holds its value through {hold}")
            continue
        outputs = [layout.net(name, pin) for pin in layout.pins(master, "OUTPUT")]
        if not any(len([c for c in layout.nets.get(net, []) if c != (name, pin)]) > 0
                   for net, pin in zip(outputs, layout.pins(master, "OUTPUT")) if net):
            problems.append(f"{name} is listed as used and drives nothing")
    detail = f"{len(used)} used: {' '.join(sorted(used))}" if used else "none used"
    report.expect("used spares", problems, detail)


def functional_loads(layout, net, allowed):
    """Loads of a spare flop's output beyond its hold inverter and the scan path.

    Sign-off's equivalence holds the spare flops' D, which is sound only while
    their outputs reach nothing but scan inputs, the lockup latch, scan_out
    ports and the buffers between them."""
    found = []
    stack, seen = [net], set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, pin in layout.nets.get(net, []):
            if (instance, pin) in allowed:
                continue
            if instance == "PIN":
                if not pin.startswith("scan_out"):
                    found.append(f"port {pin}")
                continue
            master = layout.master(instance)
            if layout.directions.get(master, {}).get(pin) == "OUTPUT":
                continue
            if pin == "SI" or (instance == "scan_lockup" and pin == "D"):
                continue
            if DATA_REPEATER.match(master or ""):
                stack += [layout.net(instance, out) for out in layout.pins(master, "OUTPUT")]
                continue
            found.append(f"{instance}/{pin}")
    return sorted(found)


def flops_of(groups):
    return [(group, index, members[f"flop_{index}"]) for group, members in sorted(groups.items())
            for index in (0, 1) if f"flop_{index}" in members]


def check_scan_enable(report, layout, groups):
    problems = []
    for _, _, flop in flops_of(groups):
        source, inversions, reason = layout.trace(layout.net(flop, "SE"), DATA_REPEATER)
        if reason:
            problems.append(f"{flop}/SE: {reason}")
        elif source != ("PIN", "scan_en"):
            problems.append(f"{flop}/SE comes from {'/'.join(source)}")
        elif inversions % 2:
            problems.append(f"{flop}/SE is scan_en through an odd number of inverters")
    report.expect("scan enable", problems, f"{len(flops_of(groups))} spare flops on scan_en")


def traced_clocks(layout, groups):
    clocks = {}
    for _, _, flop in flops_of(groups):
        source, inversions, reason = layout.trace(layout.net(flop, "CLK"), CLOCK_REPEATER)
        if reason:
            clocks[flop] = (None, reason)
        elif source[0] == "PIN":
            if inversions % 2:
                clocks[flop] = (None, f"{source[1]} through an odd number of inverters")
            else:
                clocks[flop] = (source[1], None)
        elif layout.master(source[0]).startswith("ICG"):
            clocks[flop] = (None, f"gated by {source[0]}")
        else:
            clocks[flop] = (None, f"driven by {source[0]} ({layout.master(source[0])})")
    return clocks


def check_clocks(report, layout, groups, entries, clocks):
    problems = []
    for group, index, flop in flops_of(groups):
        clock, reason = clocks[flop]
        listed = entries.get(flop, (None,) * 5)[4]
        if reason:
            problems.append(f"{flop}/CLK is {reason}")
        elif clock not in CLOCKS:
            problems.append(f"{flop}/CLK comes from port {clock}")
        elif clock != listed:
            problems.append(f"{flop}/CLK reaches {clock} and the list says {listed}")
        elif index == 1 and clock != "clk":
            problems.append(f"{flop} is on {clock}, and every flop_1 must be on clk")
    report.expect("flop clocks", problems, f"{len(clocks)} spare flops on an ungated leaf of the clock the list gives")


def check_strip(report, layout, groups, entries):
    problems = []
    north = [layout.box(name) for name, (master, _) in layout.components.items() if master == NORTH_MACRO]
    if not north or None in north:
        report.expect("management strip", [f"no placed {NORTH_MACRO} macros to bound the strip"], "")
        return
    site_rows = layout.design["rows"]
    units = layout.design["units"]
    missing_sites = sorted({row[0] for row in site_rows if row[0] not in layout.sites})
    if missing_sites:
        raise InputError(f"row site {missing_sites[0]} is not in the LEF files")
    core_west = min(int(row[1]) / units for row in site_rows)
    core_north = max(int(row[2]) / units + int(row[4]) * layout.sites[row[0]][1] for row in site_rows)
    east = min(box[0] for box in north)
    south = min(box[1] for box in north) - STRIP_MARGIN
    strip = (core_west, south, east, core_north)

    def inside(instance):
        box = layout.box(instance)
        return box is not None and box[0] >= strip[0] - 1e-6 and box[2] <= strip[2] + 1e-6 \
            and box[1] >= strip[1] - 1e-6 and box[3] <= strip[3] + 1e-6

    management = []
    for group, members in sorted(groups.items()):
        flop = members.get("flop_0")
        listed = entries.get(flop, (None,) * 5)[4] if flop else None
        # A group counts as in the strip when its first flop or most of its cells are.
        share = sum(inside(name) for name in members.values()) / len(members)
        in_strip = (flop is not None and inside(flop)) or share > 0.5
        if listed == "mgmt_clk":
            management.append(group)
            if not inside(flop):
                problems.append(f"{flop} is on mgmt_clk and lies outside the strip")
        elif in_strip:
            problems.append(f"{group} lies in the strip and its flop_0 is on {listed}")
    detail = (f"strip x {strip[0]:.3f} to {strip[2]:.3f} um, y {strip[1]:.3f} to {strip[3]:.3f} um, "
              f"management groups {' '.join(management) if management else 'none'}")
    report.expect("management strip", problems, detail)


def check_chains(report, layout, groups, chains):
    problems = []
    places = {}
    for chain, elements in chains.items():
        for position, (order, instance, _) in enumerate(elements):
            places.setdefault(instance, []).append((chain, position))
    for _, _, flop in flops_of(groups):
        source, _, reason = layout.trace(layout.net(flop, "SI"), DATA_REPEATER)
        if reason:
            problems.append(f"{flop}/SI: {reason}")
        elif source[0] != "PIN" and layout.master(source[0]).startswith(("TIEHI", "TIELO")):
            problems.append(f"{flop}/SI is tied by {'/'.join(source)}")
            reason = "tied"
        if flop not in places:
            problems.append(f"{flop} is on no chain")
            continue
        if len(places[flop]) > 1:
            problems.append(f"{flop} is on {len(places[flop])} chain places")
            continue
        chain, position = places[flop][0]
        if position == 0:
            expected = ("PIN", f"scan_in[{chain}]")
        else:
            previous = chains[chain][position - 1][1]
            if layout.master(previous) is None:
                problems.append(f"{flop} follows {previous}, which is not in the DEF")
                continue
            outputs = layout.pins(layout.master(previous), "OUTPUT")
            if len(outputs) != 1:
                problems.append(f"{flop} follows {previous}, a {layout.master(previous)} with {len(outputs)} outputs")
                continue
            expected = (previous, outputs[0])
        if not reason and source != expected:
            problems.append(f"{flop}/SI comes from {'/'.join(source)}, chain {chain} puts {'/'.join(expected)} before it")
    report.expect("scan chains", problems, f"{len(flops_of(groups))} spare flops in place on {len(chains)} chains")


def check_reach(report, layout, groups, reach):
    spares = [name for members in groups.values() for name in members.values()]
    bins = {}
    for name in spares:
        centre = layout.centre(name)
        if centre:
            bins.setdefault((math.floor(centre[0] / reach), math.floor(centre[1] / reach)), []).append((centre, name))
    everything = [item for items in bins.values() for item in items]
    spare_set = set(spares)

    problems = []
    worst = (-1.0, None, None)
    beyond = []
    cells = 0
    for name, (master, location) in layout.components.items():
        if name in spare_set or MACRO.match(master) or PHYSICAL.match(master):
            continue
        if location is None:
            problems.append(f"{name} is not placed")
            continue
        cells += 1
        x, y = layout.centre(name)
        column, row = math.floor(x / reach), math.floor(y / reach)
        nearby = [item for dx in (-1, 0, 1) for dy in (-1, 0, 1) for item in bins.get((column + dx, row + dy), [])]
        distance, nearest = min(((math.hypot(x - c[0], y - c[1]), spare) for c, spare in nearby), default=(math.inf, None))
        # Any spare within reach is in the nine bins, so a longer distance is
        # measured again against every spare cell.
        if distance > reach:
            distance, nearest = min(((math.hypot(x - c[0], y - c[1]), spare) for c, spare in everything), default=(math.inf, None))
            beyond.append((distance, name, nearest))
        if distance > worst[0]:
            worst = (distance, name, nearest)
    if not everything:
        problems.append("no placed spare cells")
    for distance, name, nearest in sorted(beyond, reverse=True):
        x, y = layout.centre(name)
        problems.append(f"{name} ({layout.master(name)}) at ({x:.2f}, {y:.2f}) is {distance:.2f} um from {nearest}")
    detail = (f"{cells} cells within {reach:g} um of a spare cell, worst {worst[0]:.2f} um from {worst[1]} "
              f"({layout.master(worst[1])}) to {worst[2]}") if worst[1] else "no cells"
    report.expect("reach", problems, detail, f"of {cells} cells beyond {reach:g} um or unplaced, worst first")


def figures(layout, groups, entries):
    counts = {}
    for group, members in groups.items():
        counts.setdefault(len(members), []).append(group)
    print("cells per group: " + "; ".join(f"{count} in {span_text(names)}" for count, names in sorted(counts.items())))
    management = sorted({entry[3] for entry in entries.values() if entry[4] == "mgmt_clk"})
    print(f"groups: {len(groups)}, of them {len(management)} on mgmt_clk ({' '.join(management) or 'none'})")

    spare_area = sum(math.prod(layout.sizes[master]) for members in groups.values()
                     for master, _ in (layout.components[name] for name in members.values()))
    cell_area = sum(math.prod(layout.sizes[master]) for master, _ in layout.components.values()
                    if not MACRO.match(master) and not PHYSICAL.match(master))
    share = 100 * spare_area / cell_area if cell_area else 0.0
    print(f"spare area: {spare_area:.1f} um2 in {sum(len(m) for m in groups.values())} cells, "
          f"{share:.2f}% of {cell_area:.1f} um2 of standard cells (taps, fillers and decaps left out)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--reach", type=float, default=20.0, help="um from every cell to the nearest spare cell")
    parser.add_argument("--used", help="list of the spare cells that an ECO uses, one name a line")
    args = parser.parse_args()

    try:
        sizes, directions, sites = read_lef(args.lef_dir)
        layout = Layout(read_def(args.def_path), sizes, directions, sites)
        chains = read_chains(args.chains)
        entries = read_spare_list(args.spares)
        groups = group_members(layout)
        used = set()
        if args.used:
            with open(args.used) as handle:
                used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
            if not used:
                raise InputError(f"no spare cells in {args.used}")
        report = Report()
        check_list(report, layout, groups, entries)
        check_contents(report, layout, groups)
        check_ties(report, layout, groups, used)
        check_outputs(report, layout, groups, used)
        check_holds(report, layout, groups, used)
        if args.used:
            check_used(report, layout, groups, used)
        check_scan_enable(report, layout, groups)
        check_clocks(report, layout, groups, entries, traced_clocks(layout, groups))
        check_strip(report, layout, groups, entries)
        check_chains(report, layout, groups, chains)
        check_reach(report, layout, groups, args.reach)
    except (OSError, InputError) as error:
        print(f"FAIL input: {error}")
        print("spare check: FAIL, an input could not be read")
        return 1

    figures(layout, groups, entries)
    for verdict, name, detail in report.results:
        print(f"{verdict} {name}: {detail}")
    failed = sum(verdict == "FAIL" for verdict, _, _ in report.results)
    print(f"spare check: {'FAIL' if failed else 'PASS'}, {len(report.results) - failed} of {len(report.results)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
