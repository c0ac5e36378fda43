#!/usr/bin/env python3
"""Liberty timing views of the block against the port budgets of the specification."""

import argparse
import json
import gzip
import re
import sys
from bisect import bisect_right
from pathlib import Path

# Port groups: budget outside the block (ps), driver and load as the
# constraints set them. Header and payload run on clk, the register port on
# mgmt_clk; each clock's period is design.json's.
GROUPS = [
    # name, direction, pattern, clock, budget, driver, load
    ("header in", "input", r"hdr_in_.*|hdr_out_tready", "clk", 445, "BUFx4_ASAP7_75t_R", None),
    ("header out", "output", r"hdr_out_.*|hdr_in_tready", "clk", 500, None, 4.0),
    ("payload in", "input", r"pay_in_.*", "clk", 610, "BUFx2_ASAP7_75t_R", None),
    ("payload out", "output", r"pay_out_.*", "clk", 500, None, 4.0),
    ("register in", "input", r"reg_.*", "mgmt_clk", 1600, "BUFx2_ASAP7_75t_R", None),
    ("register out", "output", r"reg_.*", "mgmt_clk", 1600, None, 10.0),
]


def clock_periods(design_json):
    """Each clock port's period in ps, as design.json states it."""
    design = json.loads(design_json.read_text())
    return {clock["port"]: round(clock["period_ns"] * 1000.0, 3) for clock in design["clocks"]}
CLOCK_DRIVER = "BUFx8_ASAP7_75t_R"
DRIVER_LIBRARY = "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"


# Liberty reading
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,\n]')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    words = tokens(text)
    root = Group("root", [])
    stack = [root]
    at = 0
    while at < len(words):
        word = words[at]
        if word == "}":
            stack.pop()
            at += 1
        elif word == "\n":
            at += 1
        elif words[at + 1] == ":":
            # A simple attribute ends at its semicolon or, where the kit
            # leaves that out, at the end of its line.
            end = at + 2
            while words[end] not in (";", "\n"):
                end += 1
            stack[-1].attrs[word] = unquote(" ".join(words[at + 2:end]))
            at = end + 1
        elif words[at + 1] == "(":
            end = words.index(")", at)
            args = [unquote(value) for value in words[at + 2:end] if value not in (",", "\n")]
            at = end + 1
            while at < len(words) and words[at] == "\n":
                at += 1
            if at < len(words) and words[at] == "{":
                group = Group(word, args)
                stack[-1].groups.append(group)
                stack.append(group)
                at += 1
            else:
                stack[-1].complex[word] = args
                if at < len(words) and words[at] == ";":
                    at += 1
        else:
            at += 1
    return root.groups[0]


def read_library(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return parse(handle.read())


# Tables
def numbers(text):
    return [float(value) for value in text.split(",")]


class OutOfRange(Exception):
    """A lookup outside the points a table holds: the check fails instead of
    extrapolating."""


class Table:
    def __init__(self, group, templates, where=""):
        template = templates.get(group.args[0] if group.args else "", {})
        self.where = where or group.kind
        self.variables = [template.get(f"variable_{n}") for n in (1, 2)]
        self.indices = []
        for n in (1, 2):
            key = f"index_{n}"
            source = group.complex.get(key) or template.get(key)
            if source:
                self.indices.append(numbers(source[0]))
        self.values = [numbers(row) for row in group.complex["values"]]
        if not self.indices or len(self.values) != (len(self.indices[0]) if len(self.indices) == 2 else 1) \
                or any(len(row) != len(self.indices[-1]) for row in self.values):
            raise OutOfRange(f"{self.where}: table of {len(self.values)} rows does not match its indices")

    def span(self, variable):
        index = self.indices[self.variables.index(variable)]
        return index[0], index[-1]

    def at(self, **point):
        def locate(variable, index, value):
            # Within the table's first and last point only; the check never
            # extrapolates (a value a rounding step outside is taken at the end).
            slack = 1e-6 * max(1.0, abs(index[-1]))
            if not index[0] - slack <= value <= index[-1] + slack:
                raise OutOfRange(f"{self.where}: {variable} {value:.4g} outside the table's "
                                 f"{index[0]:g} .. {index[-1]:g}")
            if len(index) == 1:
                return 0, 0, 0.0
            value = min(max(value, index[0]), index[-1])
            low = min(bisect_right(index, value) - 1, len(index) - 2)
            return low, low + 1, (value - index[low]) / (index[low + 1] - index[low])

        if len(self.indices) == 1:
            low, high, share = locate(self.variables[0], self.indices[0], point[self.variables[0]])
            row = self.values[0]
            return row[low] + share * (row[high] - row[low])
        row_low, row_high, row_share = locate(self.variables[0], self.indices[0], point[self.variables[0]])
        column_low, column_high, column_share = locate(self.variables[1], self.indices[1], point[self.variables[1]])

        def along(row):
            return self.values[row][column_low] + column_share * (
                self.values[row][column_high] - self.values[row][column_low])

        return along(row_low) + row_share * (along(row_high) - along(row_low))

    def extreme(self, pick, **spans):
        """The largest (pick=max) or smallest (pick=min) value over a box of
        points, each variable a value or a (low, high) span. Between its
        points the table is bilinear, so the extremes lie at the box's corners
        or on the table's own points inside it."""
        axes = []
        for variable, index in zip(self.variables, self.indices):
            value = spans[variable]
            low, high = value if isinstance(value, tuple) else (value, value)
            axes.append([low, high] + [point for point in index if low < point < high])
        if len(axes) == 1:
            return pick(self.at(**{self.variables[0]: x}) for x in axes[0])
        return pick(self.at(**{self.variables[0]: x, self.variables[1]: y}) for x in axes[0] for y in axes[1])


def templates_of(library):
    found = {}
    for group in library.find("lu_table_template"):
        entry = dict(group.attrs)
        entry.update({key: value for key, value in group.complex.items()})
        found[group.args[0]] = entry
    return found


def pins_of(cell):
    for group in cell.groups:
        if group.kind == "pin":
            yield group.args[0], group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                yield pin.args[0], pin


def driver_slews(library, cell_name, load):
    """The driving cell's output slew, rise and fall, as a (low, high) span.

    The constraints give each driving cell an ideal input edge (0 ps), which
    the kit's tables do not hold: they start at 5 ps. The check reads the
    driver at 5 ps, the sharpest edge the kit describes, and does not
    extrapolate to 0 ps. Some ports load their driver less than the kit's
    smallest load (1.44 fF for BUFx2, 2.88 fF for BUFx4): the slew grows with the load
    (checked on the table, or the check fails), so it lies between 0 and the
    slew at the smallest load, and the check takes the worst over that span.
    A load above the table fails the check.
    """
    templates = templates_of(library)
    cell = next(cell for cell in library.find("cell") if cell.args[0] == cell_name)
    pin = next(group for name, group in pins_of(cell) if name == "Y")
    timing = pin.find("timing")[0]
    slews = {}
    for edge in ("rise", "fall"):
        table = Table(timing.find(f"{edge}_transition")[0], templates, f"{cell_name} {edge}_transition")
        edge_in = table.span("input_net_transition")[0]
        if table.variables != ["input_net_transition", "total_output_net_capacitance"]:
            raise OutOfRange(f"{table.where}: axes {table.variables}, not input slew and load")
        if any(b <= a for a, b in zip(table.values[0], table.values[0][1:])):
            raise OutOfRange(f"{table.where}: the slew does not grow with the load")
        smallest = table.span("total_output_net_capacitance")[0]
        high = table.at(input_net_transition=edge_in, total_output_net_capacitance=max(load, smallest))
        slews[edge] = (high, high) if load >= smallest else (0.0, high)
    return slews


def worst_of(members, clock, corner, load, driver, kit, templates, clock_slew, worst):
    """The worst setup and hold requirement, or latest and earliest
    clock-to-output, of a port group, with the port that has it."""
    for pin_name, pin in members:
        data_slews = (driver_slews(kit, driver, float(pin.attrs["capacitance"]))
                      if driver else None)
        for timing in pin.find("timing"):
            if unquote(timing.attrs.get("related_pin", "")) != clock:
                continue
            kind = timing.attrs["timing_type"]
            early = "sdf_cond" in timing.attrs
            for table_group in timing.groups:
                edge = table_group.kind.split("_")[0]
                where = f"{corner} {pin_name} {kind} {table_group.kind}"
                if kind in ("setup_rising", "hold_rising") and table_group.kind.endswith("_constraint"):
                    # The largest requirement over the clock's and the
                    # data's slew spans.
                    value = Table(table_group, templates, where).extreme(
                        max, related_pin_transition=clock_slew,
                        constrained_pin_transition=data_slews[edge])
                    key = kind.split("_")[0]
                elif kind == "rising_edge" and table_group.kind.startswith("cell_"):
                    # A timer loads the output with the port's own net,
                    # the pin's capacitance, plus the constraints' load.
                    key = "min clock-to-output" if early else "clock-to-output"
                    value = Table(table_group, templates, where).extreme(
                        min if early else max, input_net_transition=clock_slew,
                        total_output_net_capacitance=float(pin.attrs["capacitance"]) + load)
                else:
                    continue
                smallest = key == "min clock-to-output"
                if key not in worst or (value < worst[key][0] if smallest else value > worst[key][0]):
                    worst[key] = (value, pin_name)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, required=True, help="folder of the kit's NLDM libraries")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design.json, for the clock periods")
    parser.add_argument("--arrivals", type=Path, required=True,
                        help="mean clock arrival at the registers, clock corner mean_ps on each line")
    parser.add_argument("views", nargs="+", type=Path, help="mansoura_ae_CORNER.lib")
    args = parser.parse_args()
    periods = clock_periods(args.design)

    # The budgets count from the mean clock arrival at our registers, and the
    # views from the clock pin, so each figure is moved by that arrival.
    arrivals = {}
    for line in args.arrivals.read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            clock, corner, mean = line.split()
            arrivals[(clock, corner)] = float(mean)

    rows = []
    misses = []
    for view in args.views:
        corner = re.search(r"_([A-Z]+)\.lib$", view.name).group(1)
        library = read_library(view)
        kit = read_library(args.kit / DRIVER_LIBRARY.format(corner=corner))
        templates = templates_of(library)
        cell = library.find("cell")[0]
        pins = dict(pins_of(cell))

        try:
            clock_slews = {name: driver_slews(kit, CLOCK_DRIVER, float(pins[name].attrs["capacitance"]))["rise"]
                           for name in ("clk", "mgmt_clk")}
        except OutOfRange as error:
            misses.append(f"{corner} clock drivers: {error}")
            continue
        for name, direction, pattern, clock, budget, driver, load in GROUPS:
            period = periods[clock]
            members = [(pin_name, pin) for pin_name, pin in pins.items()
                       if re.fullmatch(pattern, pin_name) and pin.attrs.get("direction") == direction]
            if not members:
                misses.append(f"{corner} {name}: no port in {view}")
                continue
            clock_slew = clock_slews[clock]
            worst = {}
            try:
                worst_of(members, clock, corner, load, driver, kit, templates, clock_slew, worst)
            except OutOfRange as error:
                misses.append(f"{corner} {name}: lookup outside a table: {error}")
                continue
            needed = ("setup", "hold") if direction == "input" else ("clock-to-output", "min clock-to-output")
            if any(key not in worst for key in needed):
                misses.append(f"{corner} {name}: no {' or '.join(k for k in needed if k not in worst)} arc to {clock}")
                continue
            if (clock, corner) not in arrivals:
                misses.append(f"{corner} {name}: no mean arrival of {clock} in {args.arrivals}")
                continue
            mean = arrivals[(clock, corner)]
            # Hold: the neighbour's earliest data may come right at the mean
            # arrival (a minimum delay of 0), so an input's hold requirement and
            # an output's earliest change are held against it.
            if direction == "input":
                figure, port = worst["setup"]
                left = period - figure - mean
                early, early_port = worst["hold"]
                hold_margin = mean - early
                other = f"hold {early:7.1f} at {early_port}"
            else:
                figure, port = worst["clock-to-output"]
                left = period + mean - figure
                early, early_port = worst["min clock-to-output"]
                hold_margin = early - mean
                other = f"min clock-to-output {early:7.1f} at {early_port}"
            verdict = "ok" if left >= budget and hold_margin >= 0 else "MISS"
            rows.append((corner, name, clock, figure, mean, port, left, budget, hold_margin, verdict, other))
            if left < budget:
                misses.append(f"{corner} {name}: {port} leaves {left:.1f} ps of {period} for a budget of {budget}")
            if hold_margin < 0:
                misses.append(f"{corner} {name}: {early_port} misses hold at the mean arrival by {-hold_margin:.1f} ps")

    print(f"{'corner':6} {'ports':13} {'clock':8} {'setup or clk-to-out':>19} {'mean':>6} {'left':>7} "
          f"{'budget':>6} {'hold':>6}  {'verdict':7} worst port, other figure")
    for corner, name, clock, figure, mean, port, left, budget, hold_margin, verdict, other in rows:
        print(f"{corner:6} {name:13} {clock:8} {figure:19.1f} {mean:6.1f} {left:7.1f} {budget:6d} "
              f"{hold_margin:6.1f}  {verdict:7} {port}, {other}")
    for miss in misses:
        print(f"miss {miss}")
    if misses:
        print(f"lib budgets: FAIL, {len(misses)} misses, {len(rows)} groups read")
        return 1
    print(f"lib budgets: PASS, {len(rows)} groups within their budgets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
