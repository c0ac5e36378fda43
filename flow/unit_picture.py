# Picture of the placed standard cells, coloured by the RTL unit they belong to
import collections
import os
import sys
import time

import numpy as np

from routed_picture import (BACKGROUND, DIE, LEF_FILES, MACRO_MASTERS, OUTLINE, TEXT, Design, Frame, Label, color,
                            edge_labels, legend, macro_label, pin_marks, read_lef, render, text_plate)

# Colour groups and the instances of the top level that they hold
UNITS = [
    ("header input", ("u_hdr_in",), "#17c3d4"),
    ("sequencer and decode", ("u_sequencer", "u_decode"), "#a37bf5"),
    ("execute", ("u_execute",), "#ff5a5f"),
    ("realign", ("u_realign",), "#ffb000"),
    ("header output", ("u_hdr_out",), "#3ccf6e"),
    ("payload stages", ("u_payload",), "#4e9af1"),
    ("register port", ("u_reg_port",), "#ff8fd0"),
    ("bundle memory", ("u_bundle_mem",), "#c8e650"),
    ("action memory", ("u_action_mem",), "#c27c4a"),
    ("template memory", ("u_template_mem",), "#f2e6b8"),
]
GREY = "#6f747c"
UNASSIGNED = "#ffffff"
SPARE = "#00ff66"
USED_SPARE = "#ff00ff"

# Cells added by the layout flow, known by the prefixes of their names
CLOCK_TREE = ("clkbuf_",)
REPAIR = ("hold", "rebuffer", "load_slew", "input", "output")
OTHER = ("scan_in", "scan_lockup", "u_core_reset_sync.", "u_mgmt_reset_sync.")
SPARES = ("spare_",)

PORTS = {"hdr_in_": "u_hdr_in", "hdr_out_": "u_hdr_out", "pay_in_": "u_payload", "pay_out_": "u_payload",
         "reg_": "u_reg_port"}
SKIPPED_PINS = {"CLK", "clk", "GCLK", "SE", "SI", "VDD", "VSS"}
UNASSIGNED_LIMIT = 0.02


def instance_of(name):
    for _, instances, _ in UNITS:
        for instance in instances:
            if name.startswith(instance + "."):
                return instance
    return None


def category(name):
    if name.startswith(SPARES):
        return "spare"
    if name.startswith(CLOCK_TREE):
        return "clock tree"
    if name.startswith(REPAIR):
        return "repair"
    if name.startswith(OTHER):
        return "other"
    return None


def assign(design, pins):
    """Unit of each cell.

    1. A cell whose name begins with the instance name of a unit belongs to
       it. These are the registers, clock gates and macros, which keep their
       RTL path. The scan flops have only an inverted output, so an inverter
       on a register's QN gives the register's value and belongs to it too.
    2. Any other cell takes the unit that most of its loads have, counting
       each load pin once and each port for the unit that owns it. This goes
       in rounds, and each round sees only the units known before it, so a
       gate takes the unit of the nearest registers that it feeds. Most
       units register their outputs, so that is mostly the unit of the RTL.
       Where an output is not registered (the done vector of execute, the
       read addresses of the sequencer), its last gates may be counted with
       the unit that they feed.
    3. A cell whose outputs reach no unit takes the unit that most of its
       drivers have, in rounds as well.

    Clock, scan and supply pins and clock nets take no part. The cells of
    the scan and reset paths form a group of their own, and repair buffers
    take part like any other gate, so that the logic behind them reaches
    the registers they feed. Both are drawn grey.
    """
    units = {name: instance_of(name) for name in design.components if instance_of(name)}
    units.update({name: "other" for name in design.components if category(name) == "other"})
    for pin in design.pins:
        for prefix, instance in PORTS.items():
            if pin["name"].startswith(prefix):
                units["PIN " + pin["name"]] = instance

    loads = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    directions = {pin["name"]: pin["direction"] for pin in design.pins}
    for net in design.nets:
        if net["use"] != "SIGNAL":
            continue
        sources, sinks, registers = [], [], []
        for instance, pin in net["pins"]:
            if instance == "PIN":
                (sources if directions.get(pin) == "INPUT" else sinks).append("PIN " + pin)
                continue
            instance = instance.replace("\\", "")
            if pin in SKIPPED_PINS:
                continue
            master = design.components[instance][0]
            output = pins.get(master, {}).get(pin, {}).get("direction") == "OUTPUT"
            (sources if output else sinks).append(instance)
            if pin == "QN" and instance_of(instance):
                registers.append(instance)
        for sink in sinks:
            if registers and sink not in units and design.components.get(sink, ("",))[0].startswith("INV"):
                units[sink] = units[registers[0]]
        for source in sources:
            loads[source] += sinks
        for sink in sinks:
            drivers[sink] += sources

    pending = {name for name, (master, _, _, _) in design.components.items()
               if name not in units and category(name) not in ("clock tree", "other", "spare")
               and master in pins and not master.startswith(("FILLER", "TAPCELL"))}
    rounds = []
    for neighbours, reverse in ((loads, drivers), (drivers, loads)):
        candidates = set(pending)
        count = 0
        while candidates:
            found = {}
            for name in candidates:
                votes = collections.Counter(units[node] for node in neighbours[name] if node in units)
                if votes:
                    found[name] = votes.most_common(1)[0][0]
            units.update(found)
            pending -= set(found)
            candidates = {node for name in found for node in reverse[name] if node in pending}
            count += 1
        rounds.append(count)
    return units, rounds


def coverage(frame, cells, count):
    """Area of the cells of each of count layers in each pixel, as a share of the pixel."""
    layer = np.array([number for number, _ in cells])
    boxes = np.array([box for _, box in cells])
    left, right = frame.column(boxes[:, 0]), frame.column(boxes[:, 2])
    bottom, top = frame.row(boxes[:, 1]), frame.row(boxes[:, 3])
    area = np.zeros((count, frame.height, frame.width))
    for step_x in range(int(np.ceil((right - left).max())) + 1):
        column = left.astype(int) + step_x
        overlap_x = np.clip(np.minimum(right, column + 1) - np.maximum(left, column), 0.0, None)
        for step_y in range(int(np.ceil((top - bottom).max())) + 1):
            row = bottom.astype(int) + step_y
            overlap = overlap_x * np.clip(np.minimum(top, row + 1) - np.maximum(bottom, row), 0.0, None)
            keep = overlap > 0
            np.add.at(area, (layer[keep], row[keep], column[keep]), overlap[keep])
    return area


def main():
    start = time.time()
    sizes, pins, _ = read_lef(LEF_FILES)
    design = Design(os.environ["FLOW_DEF"], connections=True)
    units, rounds = assign(design, pins)

    # An ECO's used spare cells, drawn apart and framed by group
    used = set()
    if os.environ.get("FLOW_USED_SPARES"):
        with open(os.environ["FLOW_USED_SPARES"]) as handle:
            used = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        missing = sorted(used - set(design.components))
        if not used or missing:
            sys.exit("unit picture: FAIL, used spare cells not in the DEF: %s" % (" ".join(missing) or "none listed"))
    used_boxes = collections.defaultdict(list)

    group = {instance: number for number, (_, instances, _) in enumerate(UNITS) for instance in instances}
    grey, unassigned, spare, used_spare = len(UNITS), len(UNITS) + 1, len(UNITS) + 2, len(UNITS) + 3
    counts = collections.Counter()
    named = collections.Counter()
    served = collections.Counter()
    cells = []
    for name, (master, x, y, orient) in design.components.items():
        if master.startswith(("FILLER", "TAPCELL")) or master in MACRO_MASTERS:
            continue
        unit = units.get(name)
        kind = category(name) or ("other" if unit == "other" else None)
        if kind == "spare" and name in used:
            counts["used spare"] += 1
            layer = used_spare
        elif kind == "spare":
            counts[kind] += 1
            layer = spare
        elif kind:
            counts[kind] += 1
            served[unit] += kind == "repair"
            layer = grey
        elif unit:
            counts[unit] += 1
            named[unit] += instance_of(name) == unit
            layer = group[unit]
        else:
            counts["unassigned"] += 1
            layer = unassigned
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cells.append((layer, (x, y, x + width, y + height)))
        if layer == used_spare:
            used_boxes[name.split("_")[1]].append((x, y, x + width, y + height))

    flow_cells = counts["clock tree"] + counts["repair"] + counts["other"] + counts["spare"] + counts["used spare"]
    logic = len(cells) - flow_cells
    share = counts["unassigned"] / max(logic, 1)
    print("unit picture: %d cells without fill and taps, %d of them outside the clock tree, repair, "
          "spares and scan and reset paths" % (len(cells), logic))
    print("unit picture: rule settled in %d rounds by loads and %d by drivers" % tuple(rounds))
    print("unit picture: %-18s %7s %7s %7s %7s" % ("unit", "cells", "by name", "by rule", "repair"))
    for _, instances, _ in UNITS:
        for instance in instances:
            print("unit picture: %-18s %7d %7d %7d %7d" % (instance, counts[instance], named[instance],
                                                          counts[instance] - named[instance], served[instance]))
    for kind in ("clock tree", "repair", "other", "spare", "used spare", "unassigned"):
        print("unit picture: %-18s %7d" % (kind, counts[kind]))
    print("unit picture: %d cells unassigned, %.2f%% of those outside the clock tree, repair and scan and "
          "reset paths" % (counts["unassigned"], 100.0 * share))

    # A DEF whose names have lost their RTL paths would give a grey picture.
    if not sum(named.values()) or share > UNASSIGNED_LIMIT:
        sys.exit("unit picture: FAIL, %.2f%% of the cells unassigned, limit %.0f%%" % (
            100.0 * share, 100.0 * UNASSIGNED_LIMIT))

    # Each pixel mixes the colours of the cells over it by their area. The
    # cells cover only about 29% of the die outside the macros, so a pixel
    # is drawn at full strength once they cover a third of it.
    frame = Frame(design.die, legend_height=37.0)
    area = coverage(frame, cells, len(UNITS) + 4)
    palette = np.array([color(fill) for _, _, fill in UNITS]
                       + [color(GREY), color(UNASSIGNED), color(SPARE), color(USED_SPARE)])
    total = area.sum(axis=0)
    mixed = np.einsum("khw,kc->hwc", area, palette) / np.maximum(total, 1e-9)[:, :, None]
    image = np.empty((frame.height, frame.width, 3))
    image[:] = color(BACKGROUND)
    image[frame.box_mask(design.die)] = color(DIE)
    strength = np.clip(total * 3.0, 0.0, 1.0)[:, :, None]
    image = image * (1 - strength) + mixed * strength

    macros = list(design.macros(sizes))
    labels = [macro_label(name, box) for name, box in macros]
    for label in labels:
        text_plate(frame, image, label)

    entries = []
    for label, instances, fill in UNITS:
        entries.append((fill, "%s %s" % (label, format(sum(counts[instance] for instance in instances), ","))))
    entries.append((GREY, "clock tree, repair, other %s" % format(
        flow_cells - counts["spare"] - counts["used spare"], ",")))
    entries.append((UNASSIGNED, "unassigned %s" % format(counts["unassigned"], ",")))
    entries.append((SPARE, "spare cells %s" % format(counts["spare"], ",")))
    if used:
        entries.append((USED_SPARE, "spare cells used by the ECO %d, framed by group" % counts["used spare"]))
    swatches, legend_labels = legend(frame, entries, 4, 70.0)
    legend_labels.append(Label("Registers and clock gates keep the unit of their RTL path, and other logic "
                               "takes the unit of the registers it feeds.", frame.die[0], frame.legend_top - 28.0,
                               2.4, False, "left"))

    shapes = swatches + [("fill", "#dee2e6", pin_marks(design)), ("frame", OUTLINE, [design.die])]
    for name, box in macros:
        shapes.append(("frame", UNITS[group[instance_of(name)]][2], [box]))
    # Used cells are a few pixels each, so each group gets a frame 3 um
    # outside its used cells and its name.
    for spare_group, boxes in sorted(used_boxes.items()):
        frame_box = (min(b[0] for b in boxes) - 3.0, min(b[1] for b in boxes) - 3.0,
                     max(b[2] for b in boxes) + 3.0, max(b[3] for b in boxes) + 3.0)
        shapes.append(("frame", USED_SPARE, [frame_box]))
        labels.append(Label(spare_group, frame_box[0], frame_box[3] + 1.0, 3.0, False, "left"))
        print("unit picture: %s has %d used spare cells" % (spare_group, len(boxes)))
    shapes.append(("text", TEXT, labels + edge_labels(design) + legend_labels))
    render(frame, image, shapes, os.environ["FLOW_PICTURE"], 64)
    print("unit picture: %d by %d pixels, %.1f s" % (frame.width, frame.height, time.time() - start))


if __name__ == "__main__":
    main()
