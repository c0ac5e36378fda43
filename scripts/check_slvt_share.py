#!/usr/bin/env python3
"""Share of SLVT standard cells in a placed or routed DEF."""

import argparse
import glob
import os
import re
import sys

LIMIT_PERCENT = 25.0
SLVT_SUFFIX = "_SL"

# LEF classes that count as standard cells; fill, decaps (CORE SPACER in
# this kit), taps and macros do not.
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}


def read_lef_classes(lef_dir):
    classes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = " ".join(words[1:])
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return classes


def read_components(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no COMPONENTS section")
    masters = []
    for record in section.group(2).split(";"):
        if not record.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", record)
        if not match:
            raise ValueError(f"{path}: cannot parse component '{record.strip()[:80]}'")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise ValueError(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--limit", type=float, default=LIMIT_PERCENT, help="percent of standard cells")
    args = parser.parse_args()

    try:
        classes = read_lef_classes(args.lef_dir)
        masters = read_components(args.def_file)
    except (OSError, ValueError) as error:
        print(f"slvt share: {error}")
        return 1
    if not classes:
        print(f"slvt share: no LEF macros in {args.lef_dir}")
        return 1

    cells = 0
    slvt = 0
    excluded = {}
    for master in masters:
        if master not in classes:
            print(f"slvt share: {master} is in no LEF of {args.lef_dir}")
            return 1
        if classes[master] not in LOGIC_CLASSES:
            excluded[classes[master]] = excluded.get(classes[master], 0) + 1
            continue
        cells += 1
        if master.endswith(SLVT_SUFFIX):
            slvt += 1
    if cells == 0:
        print("slvt share: no standard cells")
        return 1

    share = 100.0 * slvt / cells
    others = ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items()))
    print(f"slvt share: {slvt} of {cells} standard cells, {share:.2f}% (limit {args.limit:g}%); not counted: {others or 'none'}")
    if share > args.limit:
        print("slvt share: FAIL")
        return 1
    print("slvt share: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
