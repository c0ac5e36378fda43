#!/usr/bin/env python3
"""Outline and pin shapes of two abstract LEF views of the block."""
import argparse
import re
import sys


def fail(message):
    print(f"lef compare: FAIL: {message}")
    sys.exit(1)


def read_view(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(words[1:5])))
            elif words[0] in ("DIRECTION", "USE", "SHAPE"):
                shapes.append((words[0], tuple(words[1:2])))
        pins[name] = sorted(shapes)
    if not pins:
        fail(f"{path}: no pins")
    return size.groups(), origin.groups() if origin else None, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="LEF of the released block")
    parser.add_argument("candidate", help="LEF of the new release")
    args = parser.parse_args()

    size_a, origin_a, pins_a = read_view(args.reference)
    size_b, origin_b, pins_b = read_view(args.candidate)
    problems = []
    if size_a != size_b or origin_a != origin_b:
        problems.append(f"outline {size_a} at {origin_a} became {size_b} at {origin_b}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if name not in pins_b:
            problems.append(f"pin {name} is missing")
        elif name not in pins_a:
            problems.append(f"pin {name} is new")
        elif pins_a[name] != pins_b[name]:
            problems.append(f"pin {name} changed")
    for problem in problems[:20]:
        print(f"lef compare: {problem}")
    if problems:
        fail(f"{len(problems)} differences between {args.reference} and {args.candidate}")
    print(f"lef compare: pass (outline {size_a[0]} x {size_a[1]} um and {len(pins_a)} pins equal)")


if __name__ == "__main__":
    main()
